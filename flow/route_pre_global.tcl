# Fanout repair before global route
# Run 05's sign-off read 331 ps of slew at FF (limit 320) on the loads of a 107-load net whose
# wire alone added 110 ps after detailed routing, so nets are held to 40 loads here.
set_max_fanout 40 [current_design]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Split the nets of many loads into trees
# repair_design splits such a net into a chain, each BUFx2 driving 40 loads and the next BUFx2:
# run 07 had four in series (about 320 ps) on the select from record_valid to the batch buffer's
# write data. Here the loads of a net of more than 40 are cut along the longer side of their
# spread into groups of at most 32, each on a buffer of its own at its centre, and a group of
# more than 32 loads is cut again below its buffer. The buffers start small, and repair_design
# sizes them for their loads.
set ::split_loads 32
set ::split_buffers 0
set split_nets 0
proc load_location {pin} {
  lassign [sta::pin_location $pin] x y
  return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
}

proc split_net {net pins} {
  set count [llength $pins]
  if {$count <= $::split_loads} {
    return
  }

  # Sort the loads along the longer side
  set xs {}
  set ys {}
  set located {}
  foreach pin $pins {
    lassign [load_location $pin] x y
    lappend xs $x
    lappend ys $y
    lappend located [list $x $y $pin]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set located [lsort -real -index [expr {$width >= $height ? 0 : 1}] $located]

  # Cut them into equal groups, each behind a buffer sized for its loads
  set groups [expr {min($::split_loads, ($count + $::split_loads - 1) / $::split_loads)}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    set members [lrange $located $first $last]
    set size [llength $members]
    set group_pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member x y pin
      lappend group_pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set cell [expr {$size > $::split_loads ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    insert_buffer -buffer_cell $cell -net $net -load_pins $group_pins \
      -location [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]] \
      -buffer_name split_ -net_name split_net_
    incr ::split_buffers
    split_net [get_nets -of_objects [lindex $group_pins 0]] $group_pins
  }
}

foreach db_net [[ord::get_db_block] getNets] {
  if {[$db_net getSigType] in {POWER GROUND CLOCK} || [llength [$db_net getITerms]] <= 41} continue
  set net [get_nets [string map {[ \\[ ] \\]} [$db_net getName]]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] <= 40} continue
  split_net $net $loads
  incr split_nets
}
puts "route_pre_global: $split_nets nets split into trees with $::split_buffers buffers"

# Repair the slew and load of the new nets
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Legalize the new buffers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
puts "route_pre_global: nets held to 40 loads before global route"
