# Worst path of each timing group

set root [file normalize [file join [file dirname [info script]] .. ..]]

proc fail {message} {
  puts "timing_groups: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# Refuse a misspelt setting rather than run on a default
set known {TIMING_MODE TIMING_CORNER TIMING_DB TIMING_LIB_DIR TIMING_MACRO_LIB TIMING_SPEF TIMING_SDC
  TIMING_GROUPS TIMING_REPORT}
foreach name [array names ::env TIMING_*] {
  if {$name ni $known} {
    fail "unknown setting $name; the settings are [join $known {, }]"
  }
}

set mode [setting TIMING_MODE ""]
if {![regexp {^[A-Za-z0-9_]+$} $mode]} {
  fail "unparsed TIMING_MODE '$mode'"
}
set corner [setting TIMING_CORNER ""]
switch -- $corner {
  slow { set process SS; set check setup; set delay max }
  fast { set process FF; set check hold; set delay min }
  default { fail "unparsed TIMING_CORNER '$corner', expected slow or fast" }
}
set tag "$mode/$corner $check"
set database [setting TIMING_DB $root/build/final/correlator.odb]
set lib_dir [setting TIMING_LIB_DIR $root/build/platform/asap7/lib/NLDM]
set macro_lib [setting TIMING_MACRO_LIB $root/build/platform/macros/fakeregfile_128x64.lib]
set spef [setting TIMING_SPEF $root/build/final/correlator.spef]
set sdc [setting TIMING_SDC $root/constraints/$mode.sdc]
set report [setting TIMING_REPORT $root/build/timing/$mode.$corner.paths.log]

# Groups of the correlator
# The P4 forward loop runs from the write register W (way and entry) through the
# forward select, way choice and update back to the data pins of W, not its scan
# links. The SRAM read leaves the flow table SRAMs on their read data for the P3
# compare and capture. The SRAM write and read address groups end at the input pins
# of all 20 SRAMs. The register port holds the reg_clk domain and its ports, the
# reset reg_rst_n among them. Hold between clk and reg_clk is false in the SDC, so
# the crossings have setup only.
set groups {
  {p4_forward_loop setup,hold -from cells {u_lane*/u_table/w_way* u_lane*/u_table/w_entry*}
    -to pins {u_lane*/u_table/w_way*/D u_lane*/u_table/w_entry*/D}}
  {sram_read setup,hold -from cells {u_lane*/u_table/*u_sram*/u_macro}
    -through pins {u_lane*/u_table/*u_sram*/u_macro/rdata_out*}}
  {sram_write setup,hold -to pins {*/u_macro/wdata_in* */u_macro/waddr_in* */u_macro/wen_in}}
  {sram_read_address setup,hold -to pins {*/u_macro/raddr_in* */u_macro/ren_in}}
  {postcard_inputs setup,hold -from ports {postcard0_* postcard1_*}}
  {export setup,hold -to ports {export_tvalid export_tdata* export_tkeep* export_tlast}}
  {export setup,hold -from ports {export_tready}}
  {register_port setup,hold -from clocks {reg_clk} -to clocks {reg_clk}}
  {register_port setup,hold -from ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n}}
  {register_port setup,hold -to ports {reg_ack reg_rdata*}}
  {crossings setup -from clocks {clk} -to clocks {reg_clk}}
  {crossings setup -from clocks {reg_clk} -to clocks {clk}}
}
if {[info exists ::env(TIMING_GROUPS)] && $::env(TIMING_GROUPS) ne ""} {
  set file $::env(TIMING_GROUPS)
  if {![file isfile $file] || [catch {open $file} handle]} {
    fail "can't read the group settings $file"
  }
  set groups {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend groups $line
  }
  close $handle
  puts "timing_groups: $tag: groups from $file"
}

# Parse the group lines before the long reads
set names {}
set queries {}
foreach line $groups {
  if {[catch {llength $line} count] || $count < 5 || ($count - 2) % 3 != 0} {
    fail "unparsed group line: $line"
  }
  set name [lindex $line 0]
  set checks [split [lindex $line 1] ,]
  if {![regexp {^[A-Za-z0-9_]+$} $name] || [llength $checks] == 0} {
    fail "unparsed group line: $line"
  }
  foreach item $checks {
    if {$item ni {setup hold}} {
      fail "unparsed check '$item' in group line: $line"
    }
  }
  set triples {}
  foreach {option kind patterns} [lrange $line 2 end] {
    if {$option ni {-from -through -to} || $kind ni {pins ports cells clocks} || [llength $patterns] == 0} {
      fail "unparsed '$option $kind $patterns' in group line: $line"
    }
    lappend triples [list $option $kind $patterns]
  }
  if {$name ni $names} {
    lappend names $name
    dict set checked $name $checks
  } elseif {[dict get $checked $name] ne $checks} {
    fail "group $name has lines with different checks"
  }
  dict lappend queries $name $triples
}
if {[llength $names] == 0} {
  fail "no groups"
}

# Check the files
foreach file [concat [list $database $macro_lib $spef] $sdc] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "can't read $file"
  }
}

# Pick the corner's 15 standard-cell files as the clock tree check does
set libraries {}
foreach family {AO INVBUF OA SIMPLE SEQ} {
  set date [dict get {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} $family]
  foreach flavour {LVT RVT SLVT} {
    set file $lib_dir/asap7sc7p5t_${family}_${flavour}_${process}_nldm_$date
    if {[file isfile $file] && [file readable $file]} {
      lappend libraries $file
    }
  }
}
if {[llength $libraries] != 15} {
  fail "found [llength $libraries] of the 15 $process Liberty files in $lib_dir"
}

# Mend the clock gates
# A gate whose enable is held at 1, as scan_en is in shift, passes no rising edge in
# OpenSTA: the condition of its falling arc then disables the default arc, and every
# register behind it has no clock. The copies drop that condition.
set mended_dir [file rootname $report].liberty
file mkdir $mended_dir
set mended 0
set read {}
foreach library $libraries {
  if {[file extension $library] ne ".lib"} {
    lappend read $library
    continue
  }
  set handle [open $library]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    lappend read $library
    continue
  }
  set copy $mended_dir/[file tail $library]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  lappend read $copy
  incr mended $count
}
puts "timing_groups: $tag: $mended clock gate arcs mended in copies under $mended_dir"

# Read the layout, the corner's Liberty and the parasitics
puts "timing_groups: $tag: reading $database"
if {[catch {read_db $database} message]} {
  fail "can't read $database: $message"
}
foreach library [concat $read [list $macro_lib]] {
  if {[catch {read_liberty $library} message]} {
    fail "can't read $library: $message"
  }
}
puts "timing_groups: $tag: [llength $libraries] $process Liberty files and $macro_lib"
puts "timing_groups: $tag: reading parasitics $spef"
if {[catch {read_spef $spef} message]} {
  fail "can't read $spef: $message"
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
foreach file $sdc {
  puts "timing_groups: $tag: reading $file"
  if {[catch {source $file} message]} {
    fail "can't read $file: $message"
  }
}
set_propagated_clock [all_clocks]

# Check that a clock reaches every register
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "$tag: [llength $unclocked] register clock pins have no clock: [join [lrange $unclocked 0 4] {, }]"
}
puts "timing_groups: $tag: a clock reaches every register"

# Check that the parasitics belong to this layout
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "unparsed parasitic annotation report: [string range $annotation 0 200]"
}
set drivers [llength [get_nets *]]
puts "timing_groups: $tag: $unannotated drivers without parasitics, of $drivers nets"
if {$unannotated > $drivers / 20} {
  fail "$unannotated drivers of $drivers nets have no parasitics in $spef"
}

# Turn a triple into find_timing_paths arguments, each pattern matching something
proc objects {kind patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_$kind -quiet $pattern]
    if {[llength $matched] == 0} {
      fail "pattern '$pattern' matches no $kind"
    }
    lappend found {*}$matched
  }
  return $found
}

sta::set_report_path_format full
sta::set_report_path_digits 1
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "# Worst path of each group, $tag, $process"
close $handle

# Find the worst path of each group
# A path found earlier does not outlive the next search, so each search keeps only text.
# The report holds the worst path of every line of a group, the group's worst first.
set misses 0
foreach name $names {
  set worst ""
  set lines {}
  set unchecked [expr {$check ni [dict get $checked $name]}]
  foreach triples [dict get $queries $name] {
    set arguments {}
    set words {}
    foreach triple $triples {
      lassign $triple option kind patterns
      lappend arguments $option [objects $kind $patterns]
      lappend words "$option $kind {$patterns}"
    }
    set best ""
    foreach path [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e9} {
        fail "$tag: $name: path with no slack ($slack)"
      }
      if {$best eq "" || $slack < $best_slack} {
        set best $path
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      lappend lines [list "" "# $name, [join $words { }]: no path"]
      continue
    }
    sta::redirect_string_begin
    sta::report_path_end $best
    set text [sta::redirect_string_end]
    lappend lines [list $best_slack "# $name, [join $words { }]: slack [format %.1f $best_slack] ps\n$text"]
    if {$worst eq "" || $best_slack < [lindex $worst 0]} {
      set worst [list $best_slack [get_full_name [get_property $best startpoint]] \
        [get_full_name [get_property $best endpoint]]]
    }
  }
  set handle [open $report a]
  foreach item [lsort -real -index 0 [lsearch -all -inline -not -index 0 -exact $lines ""]] {
    puts $handle "\n[lindex $item 1]"
  }
  foreach item [lsearch -all -inline -index 0 -exact $lines ""] {
    puts $handle "\n[lindex $item 1]"
  }
  close $handle
  if {$worst eq ""} {
    if {$unchecked} {
      puts "timing_groups: $tag $name no path, as the group has [dict get $checked $name] only"
      continue
    }
    puts "timing_groups: FAIL $tag $name finds no path"
    incr misses
    continue
  }
  lassign $worst slack start end
  puts [format "timing_groups: %s %s slack %.1f from %s to %s" $tag $name $slack $start $end]
}
puts "timing_groups: $tag: paths in $report"
if {$misses} {
  puts "timing_groups: $tag: FAIL, $misses groups without a path"
  exit 1
}
puts "timing_groups: $tag: [llength $names] groups"
exit 0
