# Hold repair of a metal-only change from spare hold cells

read_db $::env(ECO_HOLD_DB)
set block [ord::get_db_block]
foreach lib $::env(ECO_HOLD_LIBS) {
  read_liberty $lib
}
read_spef $::env(ECO_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_HOLD_SDC)
set_propagated_clock [all_clocks]
# The kit's Liberty and the SDC give times in ps
set target $::env(ECO_HOLD_TARGET)

proc hold_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the endpoints under the target
set short {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  if {[get_property $pin is_register_clock]} continue
  set slack [get_property $pin slack_min]
  if {$slack ne "INF" && $slack < $target} {
    lappend short [list $slack [get_full_name $pin]]
  }
}
set short [lsort -real -index 0 $short]
puts [format "eco_hold: %d endpoints under %.1f ps at the fast corner" [llength $short] $::env(ECO_HOLD_TARGET)]

# Put the nearest free spare hold cell ahead of each
# The spare's input leaves its tie net, and the endpoint's pin moves to the spare's output.
set used {}
set nets [dict create]
foreach item $short {
  lassign $item slack pin_name
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    utl::error FLW 996 "eco_hold: no pin $pin_name in the database"
  }
  lassign [hold_centre [$iterm getInst]] x y
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_[0-9]+_hold_[0-9]+$} $name] || $name in $used} continue
    if {![string match spare_*_tielo_*_net [[[$inst findITerm A] getNet] getName]]} continue
    lassign [hold_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 997 "eco_hold: no free spare hold cell for $pin_name"
  }
  lappend used [$best getName]
  set net [$iterm getNet]
  set input [$best findITerm A]
  set tie [$input getNet]
  $best setDoNotTouch 0
  $tie setDoNotTouch 0
  $input disconnect
  $tie setDoNotTouch 1
  dict lappend nets [$tie getName] "lost the input A of [$best getName]"
  $input connect $net
  set delayed [odb::dbNet_create $block "eco_hold_[llength $used]"]
  [$best findITerm Y] connect $delayed
  $best setDoNotTouch 1
  $iterm disconnect
  $iterm connect $delayed
  dict lappend nets [$net getName] "drives [$best getName]/A in place of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  dict lappend nets [$delayed getName] "new net from [$best getName]/Y to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "eco_hold: %s (%.1f ps) behind %s, %.1f um away" $pin_name $slack [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Add the hold cells to the spares in use
set out [open $::env(ECO_USED) a]
foreach name $used {
  puts $out "$name\thold"
}
close $out

# Write the nets to route and the database
set out [open $::env(ECO_HOLD_NETS) w]
dict for {name reasons} $nets {
  puts $out "$name\t[join [lsort -unique $reasons] {; }]"
}
close $out
puts "eco_hold: [llength $used] spare hold cells used, [dict size $nets] nets to route"
write_db $::env(ECO_HOLD_OUT)
