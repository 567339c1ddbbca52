# Hold delay needed behind the hold buffers

set root [file normalize [file join [file dirname [info script]] .. ..]]
set script [file normalize [info script]]

proc fail {message} {
  puts "hold_need: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Refuse a misspelt setting rather than run on a default
set known {HOLD_NEED_DB HOLD_NEED_SPEF HOLD_NEED_CTS_DB HOLD_NEED_GRT_DB HOLD_NEED_LIB_DIR HOLD_NEED_MACRO_LIB
  HOLD_NEED_PLATFORM HOLD_NEED_CLOCK_RC HOLD_NEED_FUNC_SDC HOLD_NEED_SHIFT_SDC HOLD_NEED_BUFFERS HOLD_NEED_OUT
  HOLD_NEED_TARGET HOLD_NEED_MARGIN HOLD_NEED_NEAR HOLD_NEED_JOBS HOLD_NEED_PART}
foreach name [array names ::env HOLD_NEED_*] {
  if {$name ni $known} {
    fail "unknown setting $name; the settings are [join $known {, }]"
  }
}
set backend $root/build/flow/results/asap7/correlator/backend
set databases [dict create \
  final [setting HOLD_NEED_DB $root/build/final/correlator.odb] \
  grt [setting HOLD_NEED_GRT_DB $backend/5_1_grt.odb] \
  cts [setting HOLD_NEED_CTS_DB $backend/4_cts.odb]]
set spef [setting HOLD_NEED_SPEF $root/build/final/correlator.spef]
set lib_dir [setting HOLD_NEED_LIB_DIR $root/build/platform/asap7/lib/NLDM]
set macro_lib [setting HOLD_NEED_MACRO_LIB $root/build/platform/macros/fakeregfile_128x64.lib]
set platform [setting HOLD_NEED_PLATFORM $root/build/platform/asap7]
set clock_rc [setting HOLD_NEED_CLOCK_RC $root/flow/cts_wire_rc.tcl]
set sdc_files [dict create \
  func [setting HOLD_NEED_FUNC_SDC $root/constraints/func.sdc] \
  shift [setting HOLD_NEED_SHIFT_SDC $root/constraints/shift.sdc]]
set buffers_file [setting HOLD_NEED_BUFFERS $root/build/timing/hold_buffers.tsv]
set out [setting HOLD_NEED_OUT $root/build/timing/hold_need]
set target [setting HOLD_NEED_TARGET 10]
set margin [setting HOLD_NEED_MARGIN 20]
set near [setting HOLD_NEED_NEAR 30]
set jobs [setting HOLD_NEED_JOBS 3]
set part [setting HOLD_NEED_PART ""]
foreach {name value} [list HOLD_NEED_TARGET $target HOLD_NEED_MARGIN $margin HOLD_NEED_NEAR $near] {
  if {![string is double -strict $value]} {
    fail "unparsed $name '$value', expected picoseconds"
  }
}
if {![string is integer -strict $jobs] || $jobs < 1 || $jobs > 4} {
  fail "unparsed HOLD_NEED_JOBS '$jobs', expected 1 to 4"
}
set inputs [concat [list $spef] [dict values $databases] [list $macro_lib $platform/setRC.tcl $clock_rc $buffers_file] \
  [join [dict values $sdc_files]]]
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    fail "can't read $file"
  }
}

# Pick the FF corner's 15 standard-cell files as the clock tree check does
proc fast_libraries {lib_dir} {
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
  return $libraries
}

proc read_mode_sdc {tag files} {
  set ::clock_tree_built 1
  foreach file $files {
    if {[catch {read_sdc $file} message]} {
      fail "$tag: can't read $file: $message"
    }
  }
  set_propagated_clock [all_clocks]
}

proc write_rows {file header rows} {
  set handle [open $file w]
  puts $handle [join $header "\t"]
  foreach row $rows {
    puts $handle [join $row "\t"]
  }
  close $handle
}

proc leaf_of {clock_pin} {
  if {$clock_pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return [get_full_name $net]
  }
  return [get_full_name [get_cells -of_objects [lindex $driver 0]]]
}

# One stage in one mode: the worst min path through the hold buffers to each endpoint
proc measure {stage mode} {
  set tag "$stage $mode"
  set database [dict get $::databases $stage]
  set sdc [dict get $::sdc_files $mode]
  foreach library [concat [fast_libraries $::lib_dir] [list $::macro_lib]] {
    if {[catch {read_liberty $library} message]} {
      fail "$tag: can't read $library: $message"
    }
  }
  puts "hold_need: $tag: reading $database"
  if {[catch {read_db $database} message]} {
    fail "$tag: can't read $database: $message"
  }

  # Read the final layout's extraction, or estimate an earlier stage's wires
  # The port budgets follow the mean clock arrival, so after an estimate the SDC is read again on
  # wires, as the flow's clock tree stage does. Read once before wires, the budgets moved the
  # clock tree stage's worst hold slack from 19.4 to 16.5 ps.
  if {$stage eq "final"} {
    puts "hold_need: $tag: reading parasitics $::spef"
    if {[catch {read_spef $::spef} message]} {
      fail "$tag: can't read $::spef: $message"
    }
    read_mode_sdc $tag $sdc
    set parasitics "SPEF"
  } else {
    set ::env(PLATFORM_DIR) $::platform
    if {[catch {source $::clock_rc} message]} {
      fail "$tag: can't read $::clock_rc: $message"
    }
    read_mode_sdc $tag $sdc
    set guided 0
    if {$stage eq "grt"} {
      foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]]} {
          incr guided
        }
      }
    }
    if {$guided} {
      estimate_parasitics -global_routing
      set parasitics "global route guides on $guided nets"
    } else {
      if {$stage eq "grt"} {
        puts "hold_need: $tag: $database holds no route guides, so the wires are estimated from placement"
      }
      estimate_parasitics -placement
      set parasitics "placement estimate"
    }
    read_mode_sdc $tag $sdc
  }
  puts "hold_need: $tag: parasitics from $parasitics"

  # Find the hold buffers' outputs
  set hold_cells {}
  foreach cell [get_cells *] {
    if {[regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]} {
      lappend hold_cells $cell
    }
  }
  if {[llength $hold_cells] == 0} {
    fail "$tag: no instance named hold<N> in $database"
  }
  set outputs [get_pins -of_objects $hold_cells -filter "direction == output"]
  puts "hold_need: $tag: [llength $hold_cells] hold buffers"
  set names [lmap cell $hold_cells {plain [get_full_name $cell]}]
  write_rows $::out/parts/$stage.$mode.buffers.tsv {buffer} [lmap name $names {list $name}]

  # Copy out each path before the next search frees it
  # Shift keeps the scan links alone. Func keeps them too, because with SE held at 1 the clock
  # gates pass no clock in OpenSTA, and the links behind them are timed in func only.
  set records {}
  set ends [find_timing_paths -through $outputs -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set pin [$end pin]
    set name [plain [get_full_name $pin]]
    if {$mode eq "shift" && ![regexp {/SI$} $name]} {
      continue
    }
    set points [get_property $end points]
    set pins {}
    set arrivals {}
    foreach point $points {
      lappend pins [plain [get_full_name [get_property $point pin]]]
      lappend arrivals [get_property $point arrival]
    }
    set path_pins [[$end path] pins]
    set launch_clock_pin ""
    if {[llength $path_pins] > [llength $points]} {
      set launch_clock_pin [lindex $path_pins [llength $points]]
    }
    set start_clock ""
    catch {set start_clock [get_name [get_property $end startpoint_clock]]}
    lappend records [dict create endpoint $name pin $pin slack [ps [$end slack]] hold [ps [$end margin]] \
      capture_late [ps [$end target_clk_delay]] required [ps [$end data_required_time]] \
      pins $pins arrivals $arrivals launch_clock_pin $launch_clock_pin start_clock $start_clock \
      capture_clock_pin [get_property $end endpoint_clock_pin] \
      end_clock [get_name [get_property $end endpoint_clock]]]
  }
  if {[llength $records] == 0} {
    fail "$tag: no endpoint behind the hold buffers"
  }
  puts "hold_need: $tag: [llength $records] endpoints behind the hold buffers"

  # Read the clock uncertainty from one full report
  set first [lindex $records 0]
  sta::redirect_string_begin
  report_checks -to [dict get $first pin] -path_delay min -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
    fail "$tag: no clock uncertainty in the report to [dict get $first endpoint]"
  }

  # Find the reference pins of the port budgets
  set references {}
  foreach key [array names ::clock_arrival::chosen] {
    dict set references [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
  }

  # Split each path into launch, logic, hold buffers, skew and checks
  set rows {}
  set means {}
  foreach record $records {
    dict with record {}
    # A port's launch runs to its first pin, a register's to its output
    set last [expr {[llength $arrivals] - 1}]
    set launch_end [expr {$launch_clock_pin eq "" ? 1 : 0}]
    set buffer_ps 0.0
    set buffers {}
    for {set index 2} {$index <= $last} {incr index} {
      set here [lindex $pins $index]
      if {[regexp {^(.*(?:^|/)hold[0-9]+)/Y$} $here -> inst] && [lindex $pins $index-1] eq "$inst/A"} {
        set from [expr {max($index - 2, $launch_end)}]
        set buffer_ps [expr {$buffer_ps + [lindex $arrivals $index] - [lindex $arrivals $from]}]
        lappend buffers $inst
      }
    }
    set startpoint [lindex $pins 0]
    if {$launch_clock_pin eq ""} {
      if {![dict exists $references $start_clock]} {
        fail "$tag: $startpoint starts a path to $endpoint without a port budget reference on '$start_clock'"
      }
      set start_kind port
      set launch_clock [get_property [dict get $references $start_clock] arrival_min_rise]
    } else {
      set start_kind [expr {[get_property $launch_clock_pin lib_pin_name] in {rclk wclk} ? "sram" : "register"}]
      set launch_clock [get_property $launch_clock_pin arrival_min_rise]
    }
    set launch [expr {[lindex $arrivals $launch_end] - $launch_clock}]
    set logic [expr {[lindex $arrivals $last] - [lindex $arrivals $launch_end] - $buffer_ps}]
    set crpr [expr {$capture_late + $uncertainty + $hold - $required}]
    set skew [expr {$capture_late - $crpr - $launch_clock}]
    set unbuffered [expr {$slack - $buffer_ps}]
    set residual [expr {$launch + $logic - $skew - $hold - $uncertainty - $unbuffered}]
    if {abs($residual) > 0.05} {
      fail [format "%s: the parts of %s's slack miss it by %.3f ps" $tag $endpoint $residual]
    }
    if {![dict exists $means $end_clock]} {
      dict set means $end_clock [mean_clock_arrival $end_clock]
    }
    set capture_mid [expr {([get_property $capture_clock_pin arrival_min_rise] + \
      [get_property $capture_clock_pin arrival_max_rise]) / 2.0}]
    set launch_leaf [leaf_of $launch_clock_pin]
    set capture_leaf [leaf_of $capture_clock_pin]
    set same_leaf [expr {$launch_leaf eq "" ? "" : ($launch_leaf eq $capture_leaf ? "yes" : "no")}]
    lappend rows [concat [list $endpoint $mode [join $buffers ,]] [lmap value [list $buffer_ps $slack $unbuffered] {
      format %.2f $value}] [list $start_kind $startpoint] [lmap value [list $launch $logic $skew $crpr $hold \
      $uncertainty $capture_late $capture_mid [dict get $means $end_clock]] {format %.2f $value}] \
      [list $same_leaf]]
  }
  write_rows $::out/parts/$stage.$mode.paths.tsv {endpoint mode buffers buffer_ps slack_ps unbuffered_ps start_kind
    startpoint launch_ps logic_ps skew_ps crpr_ps hold_ps uncertainty_ps capture_late_ps capture_mid_ps mean_ps
    same_leaf} $rows

  # Take every endpoint's worst hold slack, for the other stages to compare
  set slacks {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
    lappend slacks [list [plain [get_full_name [$end pin]]] [format %.2f [ps [$end slack]]]]
  }
  write_rows $::out/parts/$stage.$mode.slacks.tsv {endpoint slack_ps} $slacks
  puts [format "hold_need: %s: hold WNS %.2f ps over %d endpoints; wrote %s" $tag [sta::worst_slack -min] \
    [llength $slacks] $::out/parts/$stage.$mode.paths.tsv]
  exit 0
}

if {$part ne ""} {
  lassign $part stage mode
  if {[llength $part] != 2 || ![dict exists $databases $stage] || ![dict exists $sdc_files $mode]} {
    fail "unparsed HOLD_NEED_PART '$part', expected a stage (final, grt, cts) and a mode (func, shift)"
  }
  measure $stage $mode
}

# Read the class of each hold buffer from the hold buffer check
set handle [open $buffers_file]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
if {[lrange [split [lindex $lines 0] "\t"] 0 2] ne {buffer master class}} {
  fail "unparsed header in $buffers_file: [lindex $lines 0]"
}
set classes {port_input scan_shift sram_input functional shared}
set class_of {}
set class_buffers {}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  if {[llength $fields] != 10 || [lindex $fields 2] ni $classes} {
    fail "unparsed line in $buffers_file: $line"
  }
  dict set class_of [lindex $fields 0] [lindex $fields 2]
  dict incr class_buffers [lindex $fields 2]
}
puts "hold_need: [dict size $class_of] hold buffers in $buffers_file"

# Run each stage and mode in an OpenROAD of its own
file mkdir $out/parts
set pending {}
foreach stage {final grt cts} {
  foreach mode {func shift} {
    file delete {*}[lmap suffix {rc paths.tsv slacks.tsv buffers.tsv} {string cat $out/parts/$stage.$mode. $suffix}]
    lappend pending [list $stage $mode]
  }
}
set openroad [info nameofexecutable]
if {[file tail $openroad] eq "openroad.bin"} {
  set openroad [file join [file dirname $openroad] openroad]
}
set running {}
set started [clock seconds]
while {[llength $pending] || [llength $running]} {
  while {[llength $pending] && [llength $running] < $jobs} {
    set pending [lassign $pending item]
    lassign $item stage mode
    set stem $out/parts/$stage.$mode
    exec sh -c {HOLD_NEED_PART="$1" "$2" -no_init -exit -threads 1 "$3" > "$4.log" 2>&1; echo $? > "$4.rc"} \
      sh $item $openroad $script $stem &
    dict set running $item [clock seconds]
    puts "hold_need: started $stage $mode, log $stem.log"
  }
  after 5000
  dict for {item began} $running {
    lassign $item stage mode
    set stem $out/parts/$stage.$mode
    if {![file exists $stem.rc]} {
      continue
    }
    after 200
    set handle [open $stem.rc]
    set code [string trim [read $handle]]
    close $handle
    set handle [open $stem.log]
    set log [read $handle]
    close $handle
    foreach line [split $log "\n"] {
      if {[string match "hold_need: *" $line]} {
        puts $line
      }
    }
    if {$code ne "0" || ![regexp -line "^hold_need: $stage $mode: hold WNS .* wrote " $log]} {
      foreach line [lrange [lsearch -all -inline -regexp [split $log "\n"] {^\[ERROR|^Error}] 0 4] {
        puts $line
      }
      fail "$stage $mode stopped with code $code, see $stem.log"
    }
    puts "hold_need: finished $stage $mode in [expr {[clock seconds] - $began}] s"
    dict unset running $item
  }
}

proc read_table {file} {
  if {![file isfile $file]} {
    fail "missing $file"
  }
  set handle [open $file]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set header [split [lindex $lines 0] "\t"]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} {
      fail "unparsed line in $file: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

# Gather the stages
set stage_slack {}
set stage_buffers {}
foreach stage {final grt cts} {
  foreach mode {func shift} {
    foreach row [read_table $out/parts/$stage.$mode.slacks.tsv] {
      dict set stage_slack $stage $mode [dict get $row endpoint] [dict get $row slack_ps]
    }
  }
  set handle [open $out/parts/$stage.func.buffers.tsv]
  foreach name [lrange [split [string trimright [read $handle] "\n"] "\n"] 1 end] {
    dict set stage_buffers $stage $name 1
  }
  close $handle
}

proc percentile {sorted fraction} {
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

proc positive {values} {
  set count 0
  foreach value $values {
    if {$value > 0} {
      incr count
    }
  }
  return $count
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# Need, parts and stage slacks of each endpoint
set rows {}
set columns {endpoint mode class classes buffers buffer_ps slack_ps unbuffered_ps need_0_ps need_target_ps start_kind
  startpoint launch_ps logic_ps skew_ps crpr_ps hold_ps uncertainty_ps capture_late_ps capture_mid_ps mean_ps
  capture_vs_mean_ps same_leaf slack_cts_ps slack_grt_ps buffers_since_cts buffers_since_grt}
set by_class {}
set final_rows {}
foreach row [read_table $out/parts/final.func.paths.tsv] {
  dict set final_rows [dict get $row endpoint] $row
}
set shift_links 0
foreach row [read_table $out/parts/final.shift.paths.tsv] {
  dict set final_rows [dict get $row endpoint] $row
  incr shift_links
}
set func_links 0
dict for {endpoint row} $final_rows {
  if {[regexp {/SI$} $endpoint] && [dict get $row mode] eq "func"} {
    incr func_links
  }
}
puts "hold_need: scan links timed in shift $shift_links, in func $func_links (no clock through the clock gates in shift)"
dict for {key row} $final_rows {
  dict with row {}
  set path_buffers [split $buffers ,]
  set path_classes {}
  foreach buffer $path_buffers {
    if {![dict exists $class_of $buffer]} {
      fail "$buffer on the path to $endpoint has no class in $buffers_file"
    }
    lappend path_classes [dict get $class_of $buffer]
  }
  if {[llength $path_classes] == 0} {
    fail "no hold buffer found on the path to $endpoint"
  }
  set class [lindex $path_classes 0]
  set need_0 [expr {max(0.0, -$unbuffered_ps)}]
  set need_target [expr {max(0.0, $target - $unbuffered_ps)}]
  set capture_vs_mean [expr {$capture_mid_ps - $mean_ps}]
  set later {}
  foreach stage {cts grt} {
    if {![dict exists $stage_slack $stage $mode $endpoint]} {
      fail "$endpoint has no hold slack in $mode at the $stage stage"
    }
    set count 0
    foreach buffer $path_buffers {
      if {![dict exists $stage_buffers $stage $buffer]} {
        incr count
      }
    }
    dict set later $stage $count
  }
  set record [list $endpoint $mode $class [join [lsort -unique $path_classes] ,] [llength $path_buffers] \
    $buffer_ps $slack_ps $unbuffered_ps [format %.2f $need_0] [format %.2f $need_target] $start_kind \
    $startpoint $launch_ps $logic_ps $skew_ps $crpr_ps $hold_ps $uncertainty_ps $capture_late_ps \
    $capture_mid_ps $mean_ps [format %.2f $capture_vs_mean] $same_leaf \
    [dict get $stage_slack cts $mode $endpoint] [dict get $stage_slack grt $mode $endpoint] \
    [dict get $later cts] [dict get $later grt]]
  lappend rows $record
  set item {}
  foreach key $columns value $record {
    dict set item $key $value
  }
  dict lappend by_class $class $item
}
write_rows $out/hold_need.tsv $columns $rows
foreach class $classes {
  if {![dict exists $by_class $class]} {
    fail "no endpoint behind the $class hold buffers"
  }
}

# Summarize by class
set report {}
proc say {line} {
  lappend ::report $line
  puts "hold_need: $line"
}
say [format "target +%.0f ps, repair margin +%.0f ps; %d endpoints behind %d hold buffers; ps" $target $margin \
  [llength $rows] [dict size $class_of]]
say ""
say [format "need                 endpoints  buffers  need>0 at 0  mean   max  need>0 at +%-3.0f mean   max  need>0 at +%.0f" \
  $target $margin]
foreach class $classes {
  set items [dict get $by_class $class]
  set zero [lmap item $items {dict get $item need_0_ps}]
  set plus [lmap item $items {dict get $item need_target_ps}]
  set repair [lmap item $items {expr {$margin - [dict get $item unbuffered_ps]}}]
  say [format "%-20s %9d %8d %12d %5.1f %5.1f %14d %5.1f %5.1f %14d" $class [llength $items] \
    [dict get $class_buffers $class] [positive $zero] [mean $zero] [tcl::mathfunc::max {*}$zero] \
    [positive $plus] [mean $plus] [tcl::mathfunc::max {*}$plus] [positive $repair]]
}
say ""
say "parts (mean)         slack  buffers unbuffered  launch  logic   skew   crpr   hold  uncert  capture-mean"
foreach class $classes {
  set items [dict get $by_class $class]
  set values {}
  foreach key {slack_ps buffer_ps unbuffered_ps launch_ps logic_ps skew_ps crpr_ps hold_ps uncertainty_ps
      capture_vs_mean_ps} {
    lappend values [mean [lmap item $items {dict get $item $key}]]
  }
  say [format "%-20s %6.1f %8.1f %10.1f %7.1f %6.1f %6.1f %6.1f %6.1f %7.1f %13.1f" $class {*}$values]
}

# Compare the stages near the repair target, on the endpoints whose hold buffers were all there
# Far from it the worst path of an endpoint can change with the stage, and no repair looks there.
say ""
say [format "final minus stage, endpoints under +%.0f ps at the stage" $near]
say "stage deltas         stage  endpoints     mean     p5    p95  worst  margin95  margin_all"
foreach class [concat $classes all] {
  set items [expr {$class eq "all" ? [join [dict values $by_class]] : [dict get $by_class $class]}]
  foreach stage {cts grt} {
    set deltas {}
    foreach item $items {
      if {[dict get $item buffers_since_$stage] == 0 && [dict get $item slack_${stage}_ps] < $near} {
        lappend deltas [expr {[dict get $item slack_ps] - [dict get $item slack_${stage}_ps]}]
      }
    }
    if {[llength $deltas] == 0} {
      say [format "%-20s %-6s %9d" $class $stage 0]
      continue
    }
    set sorted [lsort -real $deltas]
    set low [percentile $sorted 0.05]
    set worst [lindex $sorted 0]
    say [format "%-20s %-6s %9d %8.1f %6.1f %6.1f %6.1f %9.1f %11.1f" $class $stage [llength $deltas] [mean $deltas] \
      $low [percentile $sorted 0.95] $worst [expr {$target - $low}] [expr {$target - $worst}]]
  }
}

# Scan links by leaf, and the postcard inputs
say ""
foreach class {scan_shift shared} {
  foreach leaf {yes no} {
    set items [lmap item [dict get $by_class $class] {
      if {[dict get $item same_leaf] ne $leaf || ![regexp {/SI$} [dict get $item endpoint]]} continue
      set item
    }]
    set where [expr {$leaf eq "yes" ? "one leaf" : "two leaves"}]
    if {[llength $items] == 0} {
      say "$class, scan links on $where: none"
      continue
    }
    set values {}
    foreach key {unbuffered_ps launch_ps logic_ps skew_ps hold_ps uncertainty_ps} {
      lappend values [mean [lmap item $items {dict get $item $key}]]
    }
    set plus [lmap item $items {dict get $item need_target_ps}]
    say [format "%s, scan links on %s: %d; unbuffered slack %.1f = clock to Q %.1f + wire %.1f - skew %.1f\
      - hold %.1f - uncertainty %.1f; %d need delay at +%.0f, mean %.1f, max %.1f" $class $where [llength $items] \
      {*}$values [positive $plus] $target [mean $plus] [tcl::mathfunc::max {*}$plus]]
  }
}
set items [lmap item [dict get $by_class port_input] {
  if {![string match postcard* [dict get $item startpoint]]} continue
  set item
}]
if {[llength $items]} {
  set late [mean [lmap item $items {expr {[dict get $item capture_late_ps] - [dict get $item capture_mid_ps]}}]]
  set place [mean [lmap item $items {dict get $item capture_vs_mean_ps}]]
  set skew [mean [lmap item $items {dict get $item skew_ps}]]
  set reference [expr {$skew - $late - $place}]
  say [format "postcard inputs: %d endpoints; capture late minus the reference's early arrival %.1f = capture\
    late over its midpoint %.1f + capture midpoint over the mean %.1f + mean over the reference's early arrival\
    and CRPR %.1f" [llength $items] $skew $late $place $reference]
}
set handle [open $out/hold_need.txt w]
puts $handle [join $report "\n"]
close $handle
puts "hold_need: wrote $out/hold_need.tsv and $out/hold_need.txt in [expr {[clock seconds] - $started}] s"
exit 0
