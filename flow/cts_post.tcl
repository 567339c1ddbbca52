# Clock tree completion and timing repair

set block [ord::get_db_block]

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|CKINVDC|INV)} [[$inst getMaster] getName]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk a clock's tree through buffers, stopping at clock gates
# Returns the nets that drive only buffers or gates (trunk) and those that reach registers (leaves).
proc clock_tree_nets {root} {
  set trunk {}
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    } else {
      lappend trunk $net
    }
  }
  return [list $trunk $leaves]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock port at the root of a clock net, through buffers and clock gates
proc root_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} break
  }
  utl::error FLW 963 "cts_post: no clock port above a net of [llength [$net getITerms]] pins"
}

# Drive each SRAM from a buffer beside its clock pins, fed by a branch of its own
# The two clock pins of an SRAM load their driver with 50 fF at the end of a long wire from the
# logic. Run 04 shared one branch buffer among the SRAMs near a tree driver, and that branch
# drove long wires to every buffer, which clocked the SRAMs up to 30 ps after the flip-flops.
# Here each SRAM gets a buffer at its pins and a branch of its own on the input of the driver
# above its nearest leaf buffer, so the two stand in for that driver and the leaf.
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sram_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set sram_pins [dict create]
foreach item $::sram_clock_pins {
  lassign $item inst_name pin net_name
  dict lappend sram_pins $inst_name [list $pin $net_name]
}
# Supply feeds of the SRAM clock cells
# A rail in a channel between two SRAMs stops at the SRAM halos, so it is fed only where an M7
# strap of its net has a stack outside the halos, at one end of the rail at most. The SRAM clock
# buffers and branches are the largest loads there: at a rail's far end they set the worst static
# drop of release 1.3 (specification, Static IR drop). Each is therefore put between a VDD and a
# VSS strap that both have a stack at its row, at the pair nearest to where it would stand.
proc strap_centres {net_name} {
  set centres {}
  set die [[ord::get_db_block] getDieArea]
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box yMax] - [$box yMin] < [$die dy] / 2} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}
set ::supply_straps [list [strap_centres VSS] [strap_centres VDD]]
if {[llength [lindex $::supply_straps 0]] == 0 || [llength [lindex $::supply_straps 1]] == 0} {
  utl::error FLW 965 "cts_post: no M7 supply straps found"
}
# A strap feeds the rails of a row where the row runs under the whole strap: rows stop at the SRAM
# halos, and so do their rails and stacks.
set ::strap_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::strap_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
proc strap_fed {x y} {
  set half 272
  foreach row $::strap_rows {
    lassign $row y0 y1 x0 x1
    if {$y >= $y0 && $y < $y1 && $x - $half >= $x0 && $x + $half <= $x1} {
      return 1
    }
  }
  return 0
}
proc place_at_stacks {inst x y} {
  set best ""
  set best_distance 0
  foreach vss [lindex $::supply_straps 0] {
    if {![strap_fed $vss $y]} continue
    foreach vdd [lindex $::supply_straps 1] {
      if {abs($vdd - $vss) > 3000 || ![strap_fed $vdd $y]} continue
      set middle [expr {($vss + $vdd) / 2}]
      if {$best eq "" || abs($middle - $x) < $best_distance} {
        set best $middle
        set best_distance [expr {abs($middle - $x)}]
      }
    }
  }
  # A pair further than SRAM_STACK_REACH um leaves the cell where it would stand: two SRAMs whose
  # clock pins face a 1.5 um gap took buffers 25 um away, whose wire put their clock pins at
  # 209.6 and 207.6 ps at FF, over the 200 ps insertion limit (run 25).
  if {$best eq "" || $best_distance > $::env(SRAM_STACK_REACH) * 1000} {
    $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] $y
    return 0.0
  }
  $inst setLocation [expr {$best - [[$inst getMaster] getWidth] / 2}] $y
  return [expr {$best_distance / 1000.0}]
}
set stack_moves {}

set joined 0
set branches 0
set ::sram_buffers {}
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  if {![info exists tree_of($net_name)]} {
    set tree_of($net_name) [clock_tree_nets [$block findNet $net_name]]
  }
  set first [$inst findITerm [lindex $pins 0 0]]
  lassign [centre [$first getBBox]] x y

  # Find the nearest leaf buffer and the driver above it
  set best NULL
  set best_distance 0
  foreach leaf [lindex $tree_of($net_name) 1] {
    foreach candidate [$leaf getITerms] {
      if {![$candidate isOutputSignal]} continue
      lassign [centre [[$candidate getInst] getBBox]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best [$candidate getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 961 "cts_post: no leaf of $net_name near $inst_name"
  }
  set feed_driver [driver_of [[$best findITerm A] getNet]]
  if {$feed_driver eq "NULL" || ![is_clock_buffer $feed_driver]} {
    utl::error FLW 964 "cts_post: the feed of $inst_name has no clock buffer above it"
  }

  # Place the buffer outside the macro, level with its clock pins
  set box [$inst getBBox]
  set buffer_name "sram_clock_buffer_$joined"
  set buffer [odb::dbInst_create $block $sram_master $buffer_name]
  set net [odb::dbNet_create $block "sram_clock_$joined"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - [[$buffer getMaster] getWidth] - 1000}]
  } else {
    set buffer_x [expr {[$box xMax] + 1000}]
  }
  set buffer_y [expr {$y - 2000}]
  lappend stack_moves [place_at_stacks $buffer [expr {$buffer_x + [[$buffer getMaster] getWidth] / 2}] $buffer_y]
  $buffer setPlacementStatus PLACED

  # Put the branch on that driver's input, halfway to the buffer
  # The wire from the tree to an SRAM runs 50 to 100 um, so the branch splits it in two.
  set branch [odb::dbInst_create $block $branch_master "sram_clock_branch_$branches"]
  set branch_net [odb::dbNet_create $block "sram_clock_feed_$branches"]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect [[$feed_driver findITerm A] getNet]
  [$branch findITerm Y] connect $branch_net
  [$buffer findITerm A] connect $branch_net
  lassign [centre [$feed_driver getBBox]] driver_x driver_y
  lappend stack_moves [place_at_stacks $branch [expr {($driver_x + $buffer_x) / 2}] [expr {($driver_y + $buffer_y) / 2}]]
  $branch setPlacementStatus PLACED
  incr branches
  set pin_names {}
  foreach item $pins {
    [$inst findITerm [lindex $item 0]] connect $net
    lappend pin_names [lindex $item 0]
  }
  lappend ::sram_buffers [list $buffer_name $inst_name $pin_names [root_port $net]]
  incr joined
}
puts "cts_post: $branches SRAM clock branches"
puts "cts_post: $joined SRAM clock buffers hung on the register tree"
puts "cts_post: [llength $stack_moves] SRAM clock cells put between fed VDD and VSS straps, at most [format %.2f [tcl::mathfunc::max {*}$stack_moves]] um from where they would stand"
detailed_placement

# Shorten the delay chain ahead of the free tree
# The tree builder balances the registers on the free clock against those behind the clock
# gates with a chain of delay buffers ahead of the free tree. The SRAM branches then load the
# free tree's upper nets, so its latest registers came 24 ps after the latest gated ones at the
# fast corner, where the insertion limit binds,
# and set the block's insertion delay. Delay buffers leave the chain, last first, while the
# free tree's latest sink stays behind the gated tree's latest by more than half a buffer's
# delay. The fast corner's arrivals are the early ones, the smaller of the two corners.
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
proc latest_arrivals {block} {
  estimate_parasitics -placement
  lassign [clock_tree_nets [[$block findBTerm clk] getNet]] trunk leaves
  set free [dict create]
  foreach net $leaves {
    dict set free [$net getName] 1
  }
  set free_latest 0.0
  set gated_latest 0.0
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} continue
    set arrival [get_property $pin arrival_min_rise]
    if {[dict exists $free [get_full_name [get_nets -of_objects $pin]]]} {
      set free_latest [expr {max($free_latest, $arrival)}]
    } else {
      set gated_latest [expr {max($gated_latest, $arrival)}]
    }
  }
  return [list $free_latest $gated_latest [lindex $leaves 0]]
}
set removed_delays 0
while 1 {
  lassign [latest_arrivals $block] free_latest gated_latest leaf
  puts [format "cts_post: latest free sink %.1f ps, latest gated sink %.1f ps" $free_latest $gated_latest]

  # Find the delay buffer of the free tree nearest its leaves
  set last NULL
  set net $leaf
  while {[set driver [driver_of $net]] ne "NULL" && [is_clock_buffer $driver]} {
    if {[string match delaybuf_* [$driver getName]]} {
      set last $driver
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$last eq "NULL"} break
  set delay [expr {[get_property [get_pins [$last getName]/Y] arrival_min_rise] - \
    [get_property [get_pins [$last getName]/A] arrival_min_rise]}]
  if {$free_latest - $gated_latest < $delay / 2} break

  # Join its output net to its input net
  set input [[$last findITerm A] getNet]
  set output [[$last findITerm Y] getNet]
  puts [format "cts_post: %s (%.1f ps) removed from the free tree's delay chain" [$last getName] $delay]
  odb::dbInst_destroy $last
  foreach iterm [$output getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  incr removed_delays
}
puts "cts_post: $removed_delays delay buffers removed ahead of the free tree"

# Take out the delay buffers that drive clock gates
# The tree builder pads the gated branches to the SRAM clock pins, whose long branch wires the
# placement estimate reads about 15 ps slow. Routed, the padded branches came out the block's
# latest: lane 1's P2 registers at 201.5 ps at the fast corner, behind two delay buffers, where
# the free registers ended at 182.9 ps and the SRAM pins at 193.1 ps.
set gate_delays 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
foreach inst $gates {
  set feed [[$inst findITerm CLK] getNet]
  set driver [driver_of $feed]
  if {$driver eq "NULL" || ![string match *delaybuf_* [$driver getName]]} continue
  set input [[$driver findITerm A] getNet]
  puts "cts_post: [$driver getName] removed ahead of [$inst getName]"
  odb::dbInst_destroy $driver
  foreach iterm [$feed getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $feed
  incr gate_delays
}
puts "cts_post: $gate_delays delay buffers removed ahead of the clock gates"
detailed_placement

# Move stray registers to the nearest leaf of their own tree
# The tree builder left lane 0's postcard_p0[121] on a leaf whose buffer stands 55 um away, while
# the leaf's other registers sit within 13 um of it. Routed, that register set the block's
# insertion delay at the fast corner (201.6 ps in a trial, against the 200 ps limit). A register
# more than CLOCK_STRAY um from its leaf buffer, and more than twice as far as the median of its
# leaf, moves to the leaf of the same tree whose buffer is nearest, where that is under half the
# distance.
set roots {}
foreach port {clk reg_clk} {
  lappend roots [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend roots [[$inst findITerm GCLK] getNet]
  }
}
set stray_limit [expr {$::env(CLOCK_STRAY) * [$block getDbUnitsPerMicron]}]
set strays 0
foreach root $roots {
  set leaf_places {}
  foreach leaf [lindex [clock_tree_nets $root] 1] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![is_clock_buffer $driver] || [string match sram_clock_* [$driver getName]]} continue
    lappend leaf_places [list $leaf [centre [$driver getBBox]]]
  }
  foreach item $leaf_places {
    lassign $item leaf place
    set sinks {}
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [is_clock_buffer $sink] || [[$sink getMaster] isBlock] || \
        [string match ICG* [[$sink getMaster] getName]]} continue
      lassign [centre [$sink getBBox]] x y
      lappend sinks [list [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}] $iterm $x $y]
    }
    if {[llength $sinks] < 2} continue
    set median [lindex [lsort -integer -index 0 $sinks] [expr {[llength $sinks] / 2}] 0]
    foreach sink $sinks {
      lassign $sink distance iterm x y
      if {$distance <= $stray_limit || $distance <= 2 * $median} continue
      set best NULL
      set best_distance [expr {$distance / 2}]
      foreach other $leaf_places {
        lassign $other other_leaf other_place
        set other_distance [expr {abs($x - [lindex $other_place 0]) + abs($y - [lindex $other_place 1])}]
        if {$other_distance < $best_distance} {
          set best $other_leaf
          set best_distance $other_distance
        }
      }
      if {$best eq "NULL"} continue
      $iterm disconnect
      $iterm connect $best
      incr strays
      puts [format "cts_post: %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
        [$leaf getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}] [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    }
  }
}
puts "cts_post: $strays stray registers moved to nearer leaves of their trees"

# Hang each spare flip-flop on the leaf of its clock's free tree with room whose leaf buffer is
# nearest the spare
# A leaf has room when its latest sink, plus SPARE_WIRE_DELAY ps for each um from its buffer to the
# spare, is SPARE_CLOCK_ROOM ps or more ahead of the tree's latest at the fast corner, and when it
# drives no more sinks than the fullest leaf of the tree as built. A leaf takes SPARE_LEAF_SPARES
# spares at most, and only leaves whose buffer lies within SPARE_CLOCK_REACH um of the spare are
# taken, the same 30 um that every register keeps to its leaf buffer: run 17 hung spares 100 um
# from their leaves, which broke the 60 ps clock slew limit at TT, and releases 1.2 and 1.3 hung
# four up to 69 um away. Where no leaf in reach has room, the spare takes the one that it reaches
# earliest, if that ends SPARE_CLOCK_MARGIN ps ahead of the tree. Where no free leaf's buffer in
# reach can take it, as for the spares among gated postcard registers far from any ungated
# register, or where every leaf in reach ends too late (run 25's build E), the spare takes a leaf
# buffer of the spares' own within reach with fewer than SPARE_LEAF_SPARES spares, or else gets
# one beside it, fed from the net above the nearest free leaf's buffer, so that it stays a
# sibling of that leaf. The arrivals are then timed again, and a spare within SPARE_CLOCK_MARGIN ps of the tree's
# latest moves to its next leaf, three times at most.
proc clock_sinks {} {
  set ::leaf_latest [dict create]
  set ::leaf_sinks [dict create]
  set ::spare_arrival [dict create]
  set ::tree_latest 0.0
  estimate_parasitics -placement
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} continue
    set net [get_nets -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    set net [get_full_name $net]
    set arrival [get_property $pin arrival_min_rise]
    if {[string match spare_* [get_full_name $pin]]} {
      dict set ::spare_arrival [get_full_name [get_cells -of_objects $pin]] $arrival
      continue
    }
    if {![dict exists $::leaf_latest $net] || [dict get $::leaf_latest $net] < $arrival} {
      dict set ::leaf_latest $net $arrival
    }
    dict incr ::leaf_sinks $net
    set ::tree_latest [expr {max($::tree_latest, $arrival)}]
  }
}

proc free_leaves {clock} {
  if {[info exists ::free_leaves($clock)]} {
    return $::free_leaves($clock)
  }
  set ::free_leaves($clock) {}
  foreach leaf [lindex [clock_tree_nets [[[ord::get_db_block] findBTerm $clock] getNet]] 1] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || [string match sram_clock_* [$driver getName]]} continue
    lappend ::free_leaves($clock) [list $leaf [centre [$driver getBBox]] $driver]
  }
  return $::free_leaves($clock)
}

set ::own_leaves 0
set ::own_leaf_items {}
proc own_leaf {inst clock} {
  set block [ord::get_db_block]
  lassign [centre [$inst getBBox]] x y
  set best ""
  set best_distance 0
  foreach leaf_item [free_leaves $clock] {
    lassign $leaf_item leaf place driver
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 969 "cts_post: no free leaf of $clock for [$inst getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_spare_$::own_leaves"]
  set net [odb::dbNet_create $block "clknet_spare_$::own_leaves"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set box [$inst getBBox]
  $buffer setLocation [expr {[$box xMin] - [[$buffer getMaster] getWidth] - 500}] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend ::own_leaf_items [list [$net getName] [centre [$buffer getBBox]]]
  incr ::own_leaves
  puts [format "cts_post: %s has no leaf buffer within %g um that can take it, gets %s beside it, fed from %s above %s (%.1f um away)" \
    [$inst getName] $::env(SPARE_CLOCK_REACH) [$buffer getName] [$parent getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  return $net
}

proc hang_spare {inst_name clock} {
  set block [ord::get_db_block]
  set reach [expr {$::env(SPARE_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]
  set inst [$block findInst $inst_name]
  lassign [centre [$inst getBBox]] x y
  set candidates {}
  foreach leaf_item [free_leaves $clock] {
    lassign $leaf_item leaf place driver
    set name [$leaf getName]
    if {![dict exists $::leaf_latest $name]} continue
    if {[dict get $::leaf_sinks $name] > $::fullest} continue
    if {[dict exists $::spare_leaves $name] && [llength [dict get $::spare_leaves $name]] >= $::env(SPARE_LEAF_SPARES)} continue
    if {[dict exists $::spare_tried $inst_name] && $name in [dict get $::spare_tried $inst_name]} continue
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance > $reach} continue
    set arrival [expr {[dict get $::leaf_latest $name] + \
      $::env(SPARE_WIRE_DELAY) * $distance / [$block getDbUnitsPerMicron]}]
    lappend candidates [list $distance $leaf $arrival]
  }
  set roomy [lmap candidate $candidates {
    expr {[lindex $candidate 2] <= $::tree_latest - $::env(SPARE_CLOCK_ROOM) ? $candidate : [continue]}
  }]
  if {[llength $roomy]} {
    lassign [lindex [lsort -integer -index 0 $roomy] 0] distance leaf
  } else {
    set leaf ""
    if {[llength $candidates]} {
      lassign [lindex [lsort -real -index 2 $candidates] 0] distance leaf arrival
      if {$arrival > $::tree_latest - $::env(SPARE_CLOCK_MARGIN)} {
        puts [format "cts_post: %s has no leaf within reach that ends %g ps ahead of the tree (earliest %.1f ps predicted)" \
          $inst_name $::env(SPARE_CLOCK_MARGIN) $arrival]
        set leaf ""
      } else {
        puts [format "cts_post: %s has no leaf with full room within reach, takes the earliest (%.1f ps predicted)" \
          $inst_name $arrival]
      }
    }
    if {$leaf eq ""} {
      # A leaf buffer of the spares' own within reach with room, else a new one beside the spare
      set own ""
      foreach item $::own_leaf_items {
        lassign $item name place
        if {[dict exists $::spare_leaves $name] && [llength [dict get $::spare_leaves $name]] >= $::env(SPARE_LEAF_SPARES)} continue
        if {[dict exists $::spare_tried $inst_name] && $name in [dict get $::spare_tried $inst_name]} continue
        set own_distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$own_distance > $reach} continue
        if {$own eq "" || $own_distance < $distance} {
          set own $name
          set distance $own_distance
        }
      }
      if {$own ne ""} {
        set leaf [$block findNet $own]
      } else {
        set leaf [own_leaf $inst $clock]
        set distance [expr {[[$inst getMaster] getWidth] + 500}]
      }
    }
  }
  [$inst findITerm CLK] connect $leaf
  dict lappend ::spare_leaves [$leaf getName] $inst_name
  dict lappend ::spare_tried $inst_name [$leaf getName]
  puts [format "cts_post: %s hung on %s, %.1f um from its leaf buffer" $inst_name [$leaf getName] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}

clock_sinks
set ::fullest [tcl::mathfunc::max {*}[dict values $::leaf_sinks]]
puts [format "cts_post: tree's latest sink %.1f ps, fullest leaf %d sinks" $::tree_latest $::fullest]
set ::spare_leaves [dict create]
set ::spare_tried [dict create]
foreach item $::spare_clock_pins {
  hang_spare {*}$item
}
for {set pass 1} {$pass <= 3} {incr pass} {
  clock_sinks
  set late {}
  dict for {name arrival} $::spare_arrival {
    if {$arrival > $::tree_latest - $::env(SPARE_CLOCK_MARGIN)} {
      lappend late $name
    }
  }
  puts [format "cts_post: pass %d, latest spare %.1f ps, tree's latest %.1f ps, %d spares late" $pass \
    [tcl::mathfunc::max {*}[dict values $::spare_arrival]] $::tree_latest [llength $late]]
  if {![llength $late]} break
  foreach name $late {
    set iterm [[$block findInst $name] findITerm CLK]
    set leaf [[$iterm getNet] getName]
    dict set ::spare_leaves $leaf [lsearch -all -inline -not -exact [dict get $::spare_leaves $leaf] $name]
    $iterm disconnect
    foreach item $::spare_clock_pins {
      if {[lindex $item 0] eq $name} {
        hang_spare {*}$item
      }
    }
  }
}
if {[llength $late]} {
  utl::error FLW 967 "cts_post: [llength $late] spare flip-flops still within $::env(SPARE_CLOCK_MARGIN) ps of the tree's latest sink"
}
puts "cts_post: [llength $::spare_clock_pins] spare flip-flops hung on [dict size $::spare_leaves] leaves"

# Order the scan chains by leaf
source [file join [file dirname [info script]] scan_restitch.tcl]

# Give the trunk of each tree double spacing
# At double width as well, the router left about 300 Rect Only markers on the trunk's M4 and M5
# jogs that it could not clear, so the width stays at the minimum.
create_ndr -name clock_trunk -spacing {*2}
set trunk_nets 0
foreach port {clk reg_clk} {
  set trunk [lindex [clock_tree_nets [[$block findBTerm $port] getNet]] 0]
  foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts_post: $trunk_nets trunk nets on the double spacing rule"

# Read the SDC again, so port budgets count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report each SRAM's clock arrival against the flip-flops of its clock
proc escaped {name} {
  # Names from the database already carry escaped brackets
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}
proc pin_arrival {name} {
  return [get_property [get_pins [escaped $name]] arrival_max_rise]
}
proc mean_flop_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} continue
    if {[get_property $pin lib_pin_name] in {rclk wclk}} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 962 "cts_post: no flip-flop clock pins on $clock"
  }
  return [expr {$total / $count}]
}
proc sram_arrivals {} {
  set arrivals {}
  foreach item $::sram_buffers {
    lassign $item buffer_name inst_name pins clock
    set latest 0.0
    foreach pin $pins {
      set latest [expr {max($latest, [pin_arrival "$inst_name/$pin"])}]
    }
    lappend arrivals $latest
  }
  return $arrivals
}
foreach item $::sram_buffers {
  set clock [lindex $item 3]
  if {![info exists target($clock)]} {
    set target($clock) [mean_flop_arrival $clock]
    puts [format "cts_post: %s mean flip-flop clock arrival %.1f ps" $clock $target($clock)]
  }
}
foreach item $::sram_buffers arrival [sram_arrivals] {
  lassign $item buffer_name inst_name pins clock
  puts [format "cts_post: %s clocked at %.1f ps, %+.1f ps from the flip-flops' mean" $inst_name $arrival \
    [expr {$arrival - $target($clock)}]]
}

# Report the tree before repair
foreach corner $::env(CORNERS) {
  if {[catch {report_clock_latency -scenes $corner} message]} {
    puts "cts_post: no latency report at $corner: $message"
  }
}

# Repair setup and hold at both corners on the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  puts [format "cts_post: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
