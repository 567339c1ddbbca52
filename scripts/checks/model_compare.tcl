# Block against its timing model

set here [file dirname [file normalize [info script]]]

proc fail {message} {
  puts "model_compare: FAIL $::tag: $message"
  exit 1
}

proc say {message} {
  puts "model_compare: $::tag: $message"
}

set tag start
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {file} {
  if {![file isfile $file] || ![file readable $file]} {
    fail "can't read $file"
  }
  return $file
}

set side [setting COMPARE_SIDE]
set corner [setting COMPARE_CORNER]
if {$side ni {block model} || $corner ni {slow fast}} {
  fail "unparsed COMPARE_SIDE '$side' or COMPARE_CORNER '$corner'"
}
set tag "$side/$corner"
set out [setting COMPARE_OUT]
set libraries [setting COMPARE_LIBS]
foreach library $libraries {
  readable $library
}
set block_results $out/block.$corner.txt
set results $out/$side.$corner.txt
file delete $results

# Drivers of the data inputs and loads of the outputs (fF)
set input_drivers [setting COMPARE_DRIVERS]
set output_loads [setting COMPARE_LOADS]
set clock_drivers [expr {[info exists ::env(COMPARE_CLOCK_DRIVERS)] ? $::env(COMPARE_CLOCK_DRIVERS) : ""}]
foreach load $output_loads {
  if {![string is double -strict $load] || $load <= 0} {
    fail "unparsed load '$load' in COMPARE_LOADS"
  }
}

# Port groups
# Inputs get setup and hold, outputs max and min. scan_en, held at 0, has no path of its own.
set groups {
  {postcard_inputs input {postcard0_* postcard1_*}}
  {export_tready input {export_tready}}
  {register_inputs input {reg_req reg_write reg_addr* reg_wdata*}}
  {scan_inputs input {scan_en scan_in*}}
  {export_outputs output {export_tvalid export_tdata* export_tkeep* export_tlast}}
  {register_outputs output {reg_ack reg_rdata*}}
  {scan_outputs output {scan_out*}}
}

proc group_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      fail "port pattern '$pattern' matches no port"
    }
    lappend found {*}$matched
  }
  return $found
}

# Time the input groups with each driver, then the output groups at each load
# No input reaches an output without a register, so the drivers leave the outputs as they are and
# the loads the inputs. The clock pins keep the SDC's driver, because the chip's clock tree and
# not a data driver sets their slew.
proc condition_slacks {} {
  set lines {}
  foreach driver $::input_drivers {
    if {[llength [get_lib_cells -quiet */$driver]] == 0} {
      fail "driver $driver is in none of the Liberty files read"
    }
    set_driving_cell -lib_cell $driver -pin Y [all_inputs -no_clocks]
    say "$driver on [llength [all_inputs -no_clocks]] data inputs"
    lappend lines {*}[group_slacks input $driver]
  }
  foreach load $::output_loads {
    set_load $load [all_outputs]
    reread_parasitics
    say "$load fF on [llength [all_outputs]] outputs"
    lappend lines {*}[group_slacks output ${load}fF]
  }
  lappend lines {*}[clock_slacks]
  return $lines
}

# Time every group with each driver on the clock pins, the other ports as in the SDC
# The budgets count from a register's clock arrival, which moves with the clock pins' driver, so
# the block gives the top its reference arrivals under each driver.
proc clock_slacks {} {
  set lines {}
  if {[llength $::clock_drivers] == 0} {
    return $lines
  }
  if {$::side eq "block"} {
    read_block_constraints
    reread_parasitics
  }
  foreach driver $::clock_drivers {
    if {[llength [get_lib_cells -quiet */$driver]] == 0} {
      fail "driver $driver is in none of the Liberty files read"
    }
    if {$::side eq "model"} {
      foreach clock {clk reg_clk} {
        if {![info exists ::clock_references($driver,$clock)]} {
          fail "$::block_results has no $clock reference with $driver on the clock pins"
        }
        lassign $::clock_references($driver,$clock) ::late($clock) ::early($clock)
      }
      read_top_constraints
    }
    set_driving_cell -lib_cell $driver -pin Y [get_ports {clk reg_clk}]
    say "$driver on the clock pins"
    if {$::side eq "block"} {
      foreach clock {clk reg_clk} {
        lassign [reference_arrivals $clock $::reference_pins($clock)] late early
        lappend lines [format "clock_reference %s %s %.3f %.3f" $driver $clock $late $early]
        say [format "%s reference with %s on the clock pins, late %.1f ps, early %.1f ps" $clock $driver $late $early]
      }
    }
    lappend lines {*}[group_slacks input clock_$driver] {*}[group_slacks output clock_$driver]
  }
  return $lines
}

# Late and early clock arrival at a reference pin
# OpenSTA takes the late arrival for max and the early one for min.
proc reference_arrivals {clock pin} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach bound {max min} {
    set arrival ""
    set paths [$vertex path_iterator rise $bound]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || ($bound eq "max" ? $time > $arrival : $time < $arrival)} {
        set arrival $time
      }
    }
    $paths finish
    if {$arrival eq ""} {
      fail "no $bound arrival of $clock at [get_full_name $pin]"
    }
    lappend found $arrival
  }
  return $found
}

# Read the block's func constraints on the built tree, as the views are written
proc read_block_constraints {} {
  say "reading $::sdc"
  if {[catch {uplevel #0 {source $sdc}} message]} {
    fail "can't read $::sdc: $message"
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
}

# Read the top's constraints with the block's reference arrivals at hand
proc read_top_constraints {} {
  say "reading $::sdc"
  if {[catch {uplevel #0 {source $sdc}} message]} {
    fail "can't read $::sdc: $message"
  }
}

# Read the block's parasitics again after a load change
# OpenSTA keeps the port nets' reduced parasitics with the load at hand when they were made,
# so a later set_load is not seen without it.
proc reread_parasitics {} {
  if {$::side eq "block"} {
    if {[catch {read_spef $::spef} message]} {
      fail "can't read $::spef: $message"
    }
  }
}

# Worst slack of each group of one direction under one condition, as lines for the results file
proc group_slacks {wanted condition} {
  set lines {}
  foreach group $::groups {
    lassign $group name direction patterns
    if {$direction ne $wanted} {
      continue
    }
    set ports [group_ports $patterns]
    if {$direction eq "input"} {
      set checks {setup max hold min}
      set option -from
    } else {
      set checks {max max min min}
      set option -to
    }
    foreach {check delay} $checks {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay $option $ports -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
          fail "$name $check: path with no slack ($slack)"
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
      if {$worst eq ""} {
        say "$name $check $condition has no path"
        lappend lines "group $name $check $condition none"
        continue
      }
      lassign $worst slack start end
      say [format "%s %s %s slack %.1f ps from %s to %s" $name $check $condition $slack $start $end]
      lappend lines [format "group %s %s %s %.3f %s %s" $name $check $condition $slack $start $end]
    }
  }
  return $lines
}

proc write_results {file lines} {
  set handle [open $file.partial w]
  puts $handle [join $lines "\n"]
  puts $handle "end"
  close $handle
  file rename -force $file.partial $file
  say "results in $file"
}

if {$side eq "block"} {
  set database [readable [setting COMPARE_DB]]
  set spef [readable [setting COMPARE_SPEF]]
  set sdc [readable [setting COMPARE_SDC]]

  # Read the layout, the corner's Liberty and the parasitics
  say "reading $database"
  if {[catch {read_db $database} message]} {
    fail "can't read $database: $message"
  }
  foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
      fail "can't read $library: $message"
    }
  }
  say "[llength $libraries] Liberty files"
  say "reading parasitics $spef"
  if {[catch {read_spef $spef} message]} {
    fail "can't read $spef: $message"
  }

  set ::clock_tree_built 1
  read_block_constraints

  # Check that a clock reaches every register
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins have no clock: [join [lrange $unclocked 0 4] {, }]"
  }

  # Check that the parasitics belong to this layout
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "unparsed parasitic annotation report: [string range $annotation 0 200]"
  }
  set drivers [llength [get_nets *]]
  say "$unannotated drivers without parasitics, of $drivers nets"
  if {$unannotated > $drivers / 20} {
    fail "$unannotated drivers of $drivers nets have no parasitics in $spef"
  }

  set lines [list "# correlator block timing at $corner, $database"]

  # Record each clock's reference register and its arrival there
  # The budgets count from the register that at_mean_arrival picks.
  foreach clock {clk reg_clk} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      fail "at_mean_arrival $clock gave no reference pin: $words"
    }
    set pin [lindex $words 3]
    set reference_pins($clock) $pin
    lassign [reference_arrivals $clock $pin] late early
    say [format "%s reference %s, late %.1f ps, early %.1f ps" $clock [get_full_name $pin] $late $early]
    lappend lines [format "reference %s %.3f %.3f %s" $clock $late $early [get_full_name $pin]]
  }

  foreach clock {clk reg_clk} {
    lappend lines [format "period %s %.3f" $clock [get_property [get_clocks $clock] period]]
  }
  foreach port [get_ports *] {
    lappend lines "port [get_property $port direction] [get_full_name $port]"
  }

  lappend lines {*}[condition_slacks]
  write_results $results $lines
  exit 0
}

# Model pair in a small top
set model [readable [setting COMPARE_MODEL]]
set early_model [readable [setting COMPARE_MODEL_EARLY]]

# Take the references and ports from the block session
set handle [open [readable $block_results]]
set text [read $handle]
close $handle
if {![regexp {\nend\n?$} $text]} {
  fail "$block_results is incomplete"
}
set block_ports {}
foreach line [split $text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    reference {
      lassign $words - clock late_time early_time
      set late($clock) $late_time
      set early($clock) $early_time
    }
    period {
      set period([lindex $words 1]) [lindex $words 2]
    }
    clock_reference {
      lassign $words - driver clock late_time early_time
      set clock_references($driver,$clock) [list $late_time $early_time]
    }
    port {
      dict set block_ports [lindex $words 2] [lindex $words 1]
    }
  }
}
foreach clock {clk reg_clk} {
  if {![info exists late($clock)] || ![info exists period($clock)]} {
    fail "$block_results has no reference or period for $clock"
  }
}

# Read the late model first, so the top links to it, and the early one for min paths
set readings [lmap library $libraries {list $library}]
lappend readings [list $model -max] [list $early_model -min]
foreach reading $readings {
  lassign $reading library option
  if {[catch {read_liberty {*}$option $library} message]} {
    fail "can't read $library: $message"
  }
}
set cells [get_lib_cells -quiet */correlator]
set names [lsort -unique [lmap cell $cells {[$cell liberty_library] name}]]
if {[llength $cells] != 2 || [llength $names] != 2} {
  fail "$model and $early_model must each hold one cell correlator in libraries of their own, found\
    [llength $cells] cells in [join $names { and }]"
}
say "model [join [lmap cell $cells {get_full_name $cell}] { and }] from $model and $early_model"

# Collect the ports of both models, the supply pins among them
foreach cell $cells {
  set cell_ports([get_full_name $cell]) {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    dict set cell_ports([get_full_name $cell]) [$port name] [get_property $port direction]
  }
  $ports finish
}

# Write the top, every model signal port wired to a top port of its name
set declarations {}
set connections {}
set ports [[lindex $cells 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [$port name]
  if {[get_property $port direction] in {power ground}} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set first [[$members next] name]
    set last $first
    while {[$members has_next]} {
      set last [[$members next] name]
    }
    $members finish
    if {![regexp {\[(\d+)\]$} $first -> from] || ![regexp {\[(\d+)\]$} $last -> to]} {
      fail "unparsed bus $name from $first to $last"
    }
    set range "\[$from:$to\] "
  }
  lappend declarations "  [get_property $port direction] $range$name"
  lappend connections "    .$name\($name\)"
}
$ports finish
set top $out/correlator_top.$corner.v
set handle [open $top w]
puts $handle "module correlator_top (\n[join $declarations ",\n"]\n);\n"
puts $handle "  correlator u_block (\n[join $connections ",\n"]\n  );\n\nendmodule"
close $handle
read_verilog $top
link_design correlator_top
say "top $top"

# Compare the ports with the block's
# The supplies are checked in the Liberty text by model_supplies.py, which fails on them. They are
# only reported here, so that the timing is still compared.
set model_ports {}
foreach port [get_ports *] {
  dict set model_ports [get_full_name $port] [get_property $port direction]
}
set mismatches {}
set block_supplies {}
dict for {name direction} $block_ports {
  if {$direction in {power ground}} {
    lappend block_supplies $name
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      set found [expr {[dict exists $cell_ports($cell_name) $name] ? [dict get $cell_ports($cell_name) $name] : "missing"}]
      if {$found ne $direction} {
        say "supply $name is $found in $cell_name, not $direction"
      }
    }
    dict unset model_ports $name
  } elseif {![dict exists $model_ports $name]} {
    lappend mismatches "$name missing"
  } elseif {[dict get $model_ports $name] ne $direction} {
    lappend mismatches "$name [dict get $model_ports $name], not $direction"
  }
}
dict for {name direction} $model_ports {
  if {![dict exists $block_ports $name]} {
    lappend mismatches "$name not in the block"
  }
}
if {[llength $block_supplies] == 0} {
  fail "$block_results lists no supply port of the block"
}
if {[llength $mismatches]} {
  fail "[llength $mismatches] model ports differ from the block's: [join [lrange $mismatches 0 4] {, }]"
}
say "[dict size $model_ports] signal ports as in the block"

# Check that the top leaves the model cell out of the derates, which the models carry already
set sdc $here/model_compare_top.sdc
set handle [open [readable $sdc]]
set text [read $handle]
close $handle
foreach bound {early late} {
  if {![regexp -line "^set_timing_derate -$bound -cell_delay 1.0 \\\[get_lib_cells \\*/correlator\\\]\$" $text]} {
    fail "$sdc does not set the $bound cell derate of the model to 1.0"
  }
}
read_top_constraints

# Check that the top's clocks run as the block's
foreach clock {clk reg_clk} {
  set top_period [get_property [get_clocks $clock] period]
  if {abs($top_period - $period($clock)) > 0.001} {
    fail "$clock has a period of $top_period ps here and $period($clock) ps in the block"
  }
}

write_results $results [concat [list "# correlator model timing at $corner, $model"] [condition_slacks]]
exit 0
