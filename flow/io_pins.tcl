# Pin sides

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Find each lane's span from its SRAMs
foreach lane {0 1} {
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![string match "u_lane$lane/*" [$inst getName]]} continue
    lappend west [[$inst getBBox] xMin]
    lappend east [[$inst getBBox] xMax]
  }
  if {![llength $west]} {
    utl::error FLW 930 "io_pins: no SRAM found for lane $lane"
  }
  set span($lane) [format "%.3f-%.3f" [expr {[tcl::mathfunc::min {*}$west] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}$east] / double($dbu)}]]
}

# Postcards on the north edge over their own lane
foreach lane {0 1} {
  set_io_pin_constraint -region top:$span($lane) -pin_names [port_names "postcard${lane}_*"]
  puts "io_pins: postcard$lane on the north edge, x $span($lane) um"
}

# Export on the south edge over the middle 60%
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set export_span [format "%.3f-%.3f" [expr {0.2 * $width}] [expr {0.8 * $width}]]
set_io_pin_constraint -region bottom:$export_span -pin_names [port_names {export_t*}]
puts "io_pins: export on the south edge, x $export_span um"

# Core clock at the middle of the west edge
# The tree starts at the middle of the block, so its trunk from the pin is shortest there.
set height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set clock_span [format "%.3f-%.3f" [expr {0.45 * $height}] [expr {0.55 * $height}]]
set_io_pin_constraint -region left:$clock_span -pin_names [port_names clk]
puts "io_pins: clk on the west edge, y $clock_span um"

# Resets, register port and scan on the west edge
set_io_pin_constraint -region left:* -pin_names [port_names {rst_n reg_* scan_*}]
puts "io_pins: resets, register port and scan on the west edge"

# Keep signal pins off the supply pins
# The M7 strap ends at the north and south edges are the supply pins. place_pins does not see
# them, so each one is excluded with the wide-metal spacing and half a minimum wire either side.
set keep_off [expr {round(0.104 * $dbu)}]
set excluded {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} {
        set edge top
      } elseif {[$box yMin] == [$die yMin]} {
        set edge bottom
      } else {
        continue
      }
      lappend excluded -exclude [format "%s:%.3f-%.3f" $edge [expr {([$box xMin] - $keep_off) / double($dbu)}] \
        [expr {([$box xMax] + $keep_off) / double($dbu)}]]
    }
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excluded]
puts "io_pins: [expr {[llength $excluded] / 2}] supply pin spans kept free on the north and south edges"
