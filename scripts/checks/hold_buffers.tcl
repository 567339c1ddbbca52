# Hold buffers by the endpoint they delay

set root [file normalize [file join [file dirname [info script]] .. ..]]

proc fail {message} {
  puts "hold_buffers: FAIL $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set known {HOLD_DB HOLD_LIB_DIR HOLD_MACRO_LIB HOLD_SPEF HOLD_SDC HOLD_CHAINS HOLD_OUT}
foreach name [array names ::env HOLD_*] {
  if {$name ni $known} {
    fail "unknown setting $name; the settings are [join $known {, }]"
  }
}
set database [setting HOLD_DB $root/build/final/correlator.odb]
set lib_dir [setting HOLD_LIB_DIR $root/build/platform/asap7/lib/NLDM]
set macro_lib [setting HOLD_MACRO_LIB $root/build/platform/macros/fakeregfile_128x64.lib]
set spef [setting HOLD_SPEF $root/build/final/correlator.spef]
set sdc [setting HOLD_SDC $root/constraints/func.sdc]
set chains_file [setting HOLD_CHAINS $root/build/scan/chains.txt]
set out [setting HOLD_OUT $root/build/timing]
foreach file [concat [list $database $macro_lib $spef $chains_file] $sdc] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "can't read $file"
  }
}

# Read the scan chains: each flip-flop's successor
set handle [open $chains_file]
set successor {}
set chain_count 0
set previous ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) inverting ([01])$} $line]} {
    incr chain_count
    set previous ""
    continue
  }
  if {![regexp {^  (\S+)$} $line -> name] || $chain_count == 0} {
    fail "unparsed line in $chains_file: $line"
  }
  set name [plain $name]
  if {$previous ne ""} {
    dict set successor $previous $name
  }
  set previous $name
}
close $handle
if {$chain_count == 0} {
  fail "no chains in $chains_file"
}
puts "hold_buffers: $chain_count chains in $chains_file"

# Pick the FF corner's 15 standard-cell files as the clock tree check does
set libraries {}
foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach flavour {LVT RVT SLVT} {
    set file $lib_dir/asap7sc7p5t_${family}_${flavour}_FF_nldm_$date
    if {[file isfile $file] && [file readable $file]} {
      lappend libraries $file
    }
  }
}
if {[llength $libraries] != 15} {
  fail "found [llength $libraries] of the 15 FF Liberty files in $lib_dir"
}

puts "hold_buffers: reading $database"
if {[catch {read_db $database} message]} {
  fail "can't read $database: $message"
}
foreach library [concat $libraries [list $macro_lib]] {
  if {[catch {read_liberty $library} message]} {
    fail "can't read $library: $message"
  }
}
puts "hold_buffers: reading parasitics $spef"
if {[catch {read_spef $spef} message]} {
  fail "can't read $spef: $message"
}
set ::clock_tree_built 1
foreach file $sdc {
  if {[catch {source $file} message]} {
    fail "can't read $file: $message"
  }
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Buffers and inverters repeat a signal; an SDFH has only QN, so inverters follow many flip-flops.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_sram {inst} {
  return [[$inst getMaster] isBlock]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The pins that a net reaches through buffers: {kind name instance} each
proc sinks {net} {
  if {[info exists ::sink_memo($net)]} {
    return $::sink_memo($net)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list output_port [$bterm getName] NULL]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name "[plain [$inst getName]]/$pin"
    if {[is_repeater $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[sinks $next]
      }
      continue
    }
    set master [[$inst getMaster] getName]
    if {[is_sram $inst]} {
      lappend found [list sram $name $inst]
    } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list scan_in $name $inst]
    } elseif {[[$inst getMaster] isSequential] && [string match ICG* $master]} {
      lappend found [list clock_gate_$pin $name $inst]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend found [list flop_$pin $name $inst]
    } else {
      lappend found [list logic $name $inst]
    }
  }
  set ::sink_memo($net) $found
  return $found
}

# What drives a net, back through buffers: {kind name inst}
proc origin {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list input_port [$bterm getName] NULL]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName] NULL]
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set pin [[$driver getMTerm] getName]
    set name "[plain [$inst getName]]/$pin"
    if {[is_scan_flop $inst] && $pin eq "QN"} {
      return [list flop_QN $name $inst]
    }
    if {[is_sram $inst]} {
      return [list sram $name $inst]
    }
    return [list logic $name $inst]
  }
  return [list none "" NULL]
}

proc leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    return ""
  }
  return [plain [[$driver getInst] getName]]
}

# Find the hold buffers, and the other cells whose name speaks of hold
set buffers {}
set others {}
set delay_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  # hold<N> from repair_timing, hold_pin_* from the route stage's cells at pins that it left short
  # (hold_pin_<round>_<n>) or passed by (hold_pin_<round>_passed_<n>)
  if {[regexp {(^|/)hold[0-9]+$} $name] || [regexp {(^|/)hold_pin_[0-9]+_(passed_)?[0-9]+$} $name]} {
    if {![is_buffer $inst]} {
      fail "$name is a $master, not a buffer"
    }
    lappend buffers $inst
  } elseif {[string match -nocase *hold* $name]} {
    dict incr others $master
  } elseif {[regexp {^(HB|DLY)} $master]} {
    dict incr delay_cells $master
  }
}
if {[llength $buffers] == 0} {
  fail "no instance named hold<N> in $database"
}
set masters {}
set prefixed 0
foreach inst $buffers {
  dict incr masters [[$inst getMaster] getName]
  if {[string first / [$inst getName]] >= 0} {
    incr prefixed
  }
}
puts "hold_buffers: [llength $buffers] hold buffers ([expr {[llength $buffers] - $prefixed}] named hold<N> or hold_pin_*,\
  $prefixed with a hierarchy prefix): [join [lmap {key value} $masters {string cat $value " " $key}] {, }]"
if {[dict size $others]} {
  puts "hold_buffers: other cells with hold in their name, not counted:\
    [join [lmap {key value} $others {string cat $value " " $key}] {, }]"
}
if {[dict size $delay_cells]} {
  puts "hold_buffers: delay cells not named hold<N>: [join [lmap {key value} $delay_cells {string cat $value " " $key}] {, }]"
} else {
  puts "hold_buffers: no delay cells (HB*, DLY*) outside the hold buffers"
}

# Clock arrival at every register clock pin: the midpoint of early and late rise
set arrival {}
foreach pin [all_registers -clock_pins] {
  set low [get_property $pin arrival_min_rise]
  set high [get_property $pin arrival_max_rise]
  if {[string is double -strict $low] && [string is double -strict $high] && abs($high) < 1e6} {
    dict set arrival [get_full_name $pin] [list [expr {($low + $high) / 2.0}] $low $high]
  }
}
puts "hold_buffers: clock arrivals at FF on [dict size $arrival] register clock pins"

# Classify each hold buffer
set counts {port_input 0 scan_shift 0 sram_input 0 functional 0 shared 0}
set details {}
set links {}
set shared_links {}
set flops {}
file mkdir $out
set tsv [open $out/hold_buffers.tsv w]
puts $tsv [join {buffer master class detail origin_kind origin sinks sink_kinds launch capture} "\t"]
foreach inst $buffers {
  set name [plain [$inst getName]]
  set net [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $input eq "NULL"} {
    fail "$name is not connected"
  }
  set reached [lsort -unique [sinks $net]]
  if {[llength $reached] == 0} {
    fail "$name reaches no pin"
  }
  lassign [origin $input] origin_kind origin_name origin_inst
  set kinds [lsort -unique [lmap sink $reached {lindex $sink 0}]]
  set launch ""
  set capture ""
  if {$origin_kind eq "input_port"} {
    set class port_input
    set detail [regsub {\[\d+\]$} $origin_name {}]
  } elseif {"scan_in" in $kinds && $origin_kind eq "flop_QN"} {
    set class [expr {$kinds eq "scan_in" ? "scan_shift" : "shared"}]
    set detail [join $kinds +]
    set launch [plain [$origin_inst getName]]
    dict set flops $launch $origin_inst
    foreach sink $reached {
      if {[lindex $sink 0] ne "scan_in"} {
        continue
      }
      set capture [file dirname [lindex $sink 1]]
      dict set flops $capture [lindex $sink 2]
      dict incr [expr {$class eq "scan_shift" ? "links" : "shared_links"}] [list $launch $capture]
    }
  } elseif {"sram" in $kinds} {
    set class sram_input
    set pins [lsort -unique [lmap sink $reached {
      if {[lindex $sink 0] ne "sram"} continue
      regsub {\[\d+\]$} [file tail [lindex $sink 1]] {}
    }]]
    set detail [join $pins +]
  } else {
    set class functional
    set detail [join $kinds +]
  }
  dict incr counts $class
  dict incr details "$class $detail"
  set shown [lmap sink [lrange $reached 0 3] {lindex $sink 1}]
  if {[llength $reached] > 4} {
    lappend shown "and [expr {[llength $reached] - 4}] more"
  }
  puts $tsv [join [list $name [[$inst getMaster] getName] $class $detail $origin_kind $origin_name \
    [join $shown ,] [join $kinds ,] $launch $capture] "\t"]
}
close $tsv

puts "hold_buffers: class counts"
set total 0
foreach {class letter} {scan_shift a port_input b sram_input c functional d shared a+d} {
  set count [dict get $counts $class]
  incr total $count
  puts [format "hold_buffers:   %-5s %-11s %6d  %5.1f%%" ($letter) $class $count [expr {100.0 * $count / [llength $buffers]}]]
}
puts [format "hold_buffers:   %-5s %-11s %6d" "" total $total]
if {$total != [llength $buffers]} {
  fail "classified $total of [llength $buffers] hold buffers"
}
puts "hold_buffers: by class and detail"
foreach key [lsort [dict keys $details]] {
  puts [format "hold_buffers:   %-11s %-40s %6d" [lindex $key 0] [lindex $key 1] [dict get $details $key]]
}

# Scan links: the leaf of each end, neighbours in the chain file, and the clock arrivals
# Every link of the chain file is measured too, so that the links with hold buffers can be
# set against all of them.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set scan_flops [plain [$inst getName]] $inst
  }
}
set chain_links {}
dict for {launch capture} $successor {
  if {![dict exists $scan_flops $launch] || ![dict exists $scan_flops $capture]} {
    fail "$chains_file names $launch -> $capture, which are not both scan flip-flops of $database"
  }
  dict set chain_links [list $launch $capture] 0
}

proc measure {launch capture} {
  set launch_leaf [leaf [dict get $::scan_flops $launch]]
  set capture_leaf [leaf [dict get $::scan_flops $capture]]
  set kind [expr {$launch_leaf eq $capture_leaf ? "same" : "different"}]
  set neighbour [expr {[dict exists $::successor $launch] && [dict get $::successor $launch] eq $capture ? "yes" : "no"}]
  set times {}
  if {[dict exists $::arrival $launch/CLK] && [dict exists $::arrival $capture/CLK]} {
    set launch_time [lindex [dict get $::arrival $launch/CLK] 0]
    set capture_time [lindex [dict get $::arrival $capture/CLK] 0]
    set times [list $launch_time $capture_time [expr {$capture_time - $launch_time}]]
  }
  return [list $launch_leaf $capture_leaf $kind $neighbour $times]
}

set tsv [open $out/hold_links.tsv w]
puts $tsv [join {set launch capture hold_buffers launch_leaf capture_leaf leaf neighbours launch_ps capture_ps \
  difference_ps} "\t"]
set unmeasured 0
foreach {label set_links} [list scan_shift $links shared $shared_links chain $chain_links] {
  set tally {same 0 different 0}
  set differences {same {} different {}}
  set strangers {}
  set per_link {}
  dict for {link count} $set_links {
    lassign $link launch capture
    if {$label ne "chain"} {
      dict incr per_link $count
    }
    lassign [measure $launch $capture] launch_leaf capture_leaf kind neighbour times
    dict incr tally $kind
    if {$neighbour eq "no"} {
      lappend strangers "$launch -> $capture"
    }
    set row [list $label $launch $capture $count $launch_leaf $capture_leaf $kind $neighbour]
    if {[llength $times]} {
      dict lappend differences $kind [lindex $times 2]
      lappend row {*}[lmap time $times {format %.1f $time}]
    } else {
      incr unmeasured
      lappend row "" "" ""
    }
    puts $tsv [join $row "\t"]
  }
  set total [dict size $set_links]
  if {$label eq "chain"} {
    puts "hold_buffers: all $total links of $chains_file, for comparison"
  } else {
    puts "hold_buffers: $total scan links carry the [dict get $counts $label] $label hold buffers;\
      [expr {$total - [llength $strangers]}] of them join neighbours in the chain file"
    puts "hold_buffers:   hold buffers per link: [join [lmap key [lsort -integer [dict keys $per_link]] {
      format "%d on %d" $key [dict get $per_link $key]}] {, }]"
  }
  if {[llength $strangers]} {
    puts "hold_buffers:   FAIL links that are not neighbours in the chain file: [join [lrange $strangers 0 4] {; }]"
    incr unmeasured
  }
  foreach kind {different same} {
    set values [dict get $differences $kind]
    if {[llength $values] == 0} {
      puts "hold_buffers:   $label, $kind leaf: [dict get $tally $kind] links, none with clock arrivals at both ends"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set size [expr {[tcl::mathop::+ {*}[lmap value $values {expr {abs($value)}}]] / [llength $values]}]
    puts [format "hold_buffers:   %s, %s leaf: %d links; capture minus launch clock arrival at FF mean %+.1f ps,\
      mean size %.1f ps, from %+.1f to %+.1f" $label $kind \
      [dict get $tally $kind] $mean $size [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
close $tsv

# Share of the chain's links with hold buffers, by leaf
set with {same 0 different 0}
set all {same 0 different 0}
dict for {link count} $chain_links {
  set kind [lindex [measure {*}$link] 2]
  dict incr all $kind
  if {[dict exists $links $link] || [dict exists $shared_links $link]} {
    dict incr with $kind
  }
}
foreach kind {different same} {
  set share [expr {[dict get $all $kind] ? 100.0 * [dict get $with $kind] / [dict get $all $kind] : 0.0}]
  puts [format "hold_buffers: %d of %d chain links on %s leaves have hold buffers (%.1f%%)" \
    [dict get $with $kind] [dict get $all $kind] $kind $share]
}
if {$unmeasured} {
  puts "hold_buffers: FAIL $unmeasured links without clock arrivals at both ends or outside the chain file"
  exit 1
}
puts "hold_buffers: wrote $out/hold_buffers.tsv and $out/hold_links.tsv"
exit 0
