# Timing model port slacks

proc fail {message} {
  puts "calibrate_model: FAIL $::tag: $message"
  exit 1
}

proc say {message} {
  puts "calibrate_model: $::tag: $message"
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

proc source_checked {file} {
  say "reading $file"
  if {[catch {uplevel #0 [list source $file]} message]} {
    fail "can't read $file: $message"
  }
}

proc read_libraries {libraries args} {
  foreach library $libraries {
    if {[catch {read_liberty {*}$args [readable $library]} message]} {
      fail "can't read $library: $message"
    }
  }
}

# Supply ports, as lines for the results file
proc supply_ports {} {
  set lines {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {power ground}} {
      lappend lines "supply [get_full_name $port] [get_property $port direction]"
    }
  }
  return $lines
}

# Rise and fall slack of every data port of one direction under one condition
# Unconstrained transitions are written as none. The top also gives the slew at each input.
proc port_slacks {direction condition} {
  set lines {}
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set found [get_property $port direction]
    if {$found in {power ground}} {
      continue
    }
    if {$found ni {input output}} {
      fail "port $name is $found"
    }
    if {$found ne $direction} {
      continue
    }
    set checks [expr {$direction eq "input" ? {setup max hold min} : {max max min min}}]
    foreach {check bound} $checks {
      set values {}
      foreach edge {rise fall} {
        set slack [get_property $port slack_${bound}_$edge]
        if {![string is double -strict $slack]} {
          fail "port $name $check $edge slack '$slack'"
        }
        lappend values [expr {abs($slack) > 1e9 ? "none" : [format %.4f $slack]}]
      }
      lappend lines "port $name $direction $check $condition [join $values { }]"
    }
    if {$direction eq "input" && $::side eq "top"} {
      foreach bound {max min} {
        set values {}
        foreach edge {rise fall} {
          set slew [get_property $port slew_${bound}_$edge]
          if {![string is double -strict $slew]} {
            fail "port $name $bound $edge slew '$slew'"
          }
          lappend values [format %.4f $slew]
        }
        lappend lines "slew $name $bound $condition [join $values { }]"
      }
    }
    incr count
  }
  say "$condition: $count ${direction}s"
  return $lines
}

# Time the outputs at each load, then the inputs with each driver
# No input reaches an output without a register, so the loads leave the inputs as they are
# and the drivers the outputs. The clock pins keep the SDC's driver.
proc condition_slacks {} {
  set lines {}
  foreach load $::output_loads {
    set_load $load [all_outputs]
    reread_parasitics
    lappend lines {*}[port_slacks output ${load}fF]
  }
  foreach driver $::input_drivers {
    if {[llength [get_lib_cells -quiet */$driver]] == 0} {
      fail "driver $driver is in none of the Liberty files read"
    }
    set_driving_cell -lib_cell $driver -pin Y [all_inputs -no_clocks]
    lappend lines {*}[port_slacks input $driver]
  }
  return $lines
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

proc write_results {file lines} {
  set handle [open $file.partial w]
  puts $handle [join $lines "\n"]
  puts $handle "end"
  close $handle
  file rename -force $file.partial $file
  say "slacks in $file"
}

set side [setting CALIBRATE_SIDE]
set corner [setting CALIBRATE_CORNER]
set results [setting CALIBRATE_RESULTS]
set tag "$side/$corner"
file delete $results

# Drivers of the data inputs and loads of the outputs (fF)
set input_drivers [setting CALIBRATE_DRIVERS]
set output_loads [setting CALIBRATE_LOADS]
foreach load $output_loads {
  if {![string is double -strict $load] || $load <= 0} {
    fail "unparsed load '$load' in CALIBRATE_LOADS"
  }
}
say "drivers $input_drivers, loads $output_loads fF"

if {$side eq "block"} {
  set database [readable [setting CALIBRATE_DB]]
  set spef [readable [setting CALIBRATE_SPEF]]

  # Read the routed block at this corner
  say "reading $database"
  if {[catch {read_db $database} message]} {
    fail "can't read $database: $message"
  }
  read_libraries [setting CALIBRATE_LIBS]
  say "reading parasitics $spef"
  if {[catch {read_spef $spef} message]} {
    fail "can't read $spef: $message"
  }

  # Functional mode on the built tree, drivers and loads as signed off
  set ::clock_tree_built 1
  source_checked [setting CALIBRATE_SDC]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]

  # Record each clock's reference register and its arrival there
  # The top budgets add the late arrival for max and the early one for min, as the block's
  # reference pins do.
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set lines [list "# correlator block at $corner, $database"]
  foreach clock {clk reg_clk} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      fail "at_mean_arrival $clock gave no reference pin: $words"
    }
    set pin [lindex $words 3]
    set vertex [lindex [$pin vertices] 0]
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
      set reference($bound) $arrival
    }
    say [format "%s reference %s, late %.1f ps, early %.1f ps" $clock [get_full_name $pin] \
      $reference(max) $reference(min)]
    lappend lines [format "reference %s %.4f %.4f %s" $clock $reference(max) $reference(min) [get_full_name $pin]]
  }

  lappend lines {*}[supply_ports] {*}[condition_slacks]
  write_results $results $lines
  exit 0
}

if {$side ne "top"} {
  fail "unknown CALIBRATE_SIDE '$side'"
}

# Take the clock references from the block
set block_results [readable [setting CALIBRATE_BLOCK]]
set handle [open $block_results]
set text [read $handle]
close $handle
if {![regexp {\nend\n?$} $text]} {
  fail "$block_results is incomplete"
}
foreach {-> clock late_time early_time} [regexp -all -inline -line {^reference (\S+) (\S+) (\S+) } $text] {
  set late($clock) $late_time
  set early($clock) $early_time
}
if {![info exists late(clk)] || ![info exists late(reg_clk)]} {
  fail "$block_results has no reference for clk or reg_clk"
}

# Read the model, the early one for min paths where there is one
# The late model is read first, so the top links to it.
read_libraries [setting CALIBRATE_LIBS]
set model [setting CALIBRATE_MODEL]
set early_model [expr {[info exists ::env(CALIBRATE_MODEL_EARLY)] ? [string trim $::env(CALIBRATE_MODEL_EARLY)] : ""}]
if {$early_model ne ""} {
  read_libraries [list $model] -max
  read_libraries [list $early_model] -min
  say "late model $model, early model $early_model"
} else {
  read_libraries [list $model]
  say "model $model for min and max"
}
set cells [get_lib_cells -quiet */correlator]
set names [lsort -unique [lmap cell $cells {[$cell liberty_library] name}]]
if {[llength $cells] != [llength $names] || [llength $cells] != ($early_model eq "" ? 1 : 2)} {
  fail "expected one cell correlator in each model, found [llength $cells] in [join $names { and }]"
}

# Write the top, every model port wired to a top port of its name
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
set top [file rootname $results].v
set handle [open $top w]
puts $handle "module correlator_top (\n[join $declarations ",\n"]\n);\n"
puts $handle "  correlator u_block (\n[join $connections ",\n"]\n  );\n\nendmodule"
close $handle
read_verilog $top
link_design correlator_top
say "top $top"

source_checked [setting CALIBRATE_SDC]
write_results $results [concat [list "# correlator model at $corner, $model"] [supply_ports] [condition_slacks]]
exit 0
