# Supply pins and extra stacks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_y [lindex [[lindex [$block getRows] 0] getOrigin] 1]

set ::macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macros [$inst getBBox]
  }
}

proc inside_macro {x y} {
  foreach box $::macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Collect the M7 straps, the M6 straps over the logic and the stacks below M6
  set m7 {}
  set m6 {}
  set stacks [dict create]
  set swire [lindex [$net getSWires] 0]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set bottom [[[via_of $box] getBottomLayer] getName]
        if {$bottom in {M1 M2 M3 M4 M5}} {
          lassign [$box getViaXY] x y
          set rail [expr {round(double($y - $row_y) / $row_height)}]
          dict lappend stacks $rail $box
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M7" && [$box getDY] > [$box getDX]} {
        lappend m7 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M6" && [$box getDX] > 20 * [$box getDY] && [$box getDY] <= 160} {
        lappend m6 $box
      }
    }
  }

  # Stack each rail that runs under an M6 strap of its own net
  # pdngen leaves these rails without vias, so the stack of the rail two rows away is copied
  # below each M7 strap, from M1 up to the M6 strap.
  set copied 0
  foreach strap $m6 {
    set centre [expr {([$strap yMin] + [$strap yMax]) / 2}]
    set rail [expr {round(double($centre - $row_y) / $row_height)}]
    if {abs($row_y + $rail * $row_height - $centre) > 8} continue
    set served 0
    if {[dict exists $stacks $rail]} {
      foreach box [dict get $stacks $rail] {
        lassign [$box getViaXY] x y
        if {$x >= [$strap xMin] && $x <= [$strap xMax]} {
          set served 1
          break
        }
      }
    }
    if {$served} continue
    foreach source_rail [list [expr {$rail - 2}] [expr {$rail + 2}]] {
      if {[dict exists $stacks $source_rail]} break
    }
    if {![dict exists $stacks $source_rail]} continue
    set shift [expr {($rail - $source_rail) * $row_height}]
    foreach box [dict get $stacks $source_rail] {
      lassign [$box getViaXY] x y
      if {$x < [$strap xMin] || $x > [$strap xMax]} continue
      odb::dbSBox_create $swire [via_of $box] $x [expr {$y + $shift}] STRIPE
      incr copied
    }
  }
  puts "pdn_finish: $net_name $copied vias copied under [llength $m6] M6 straps"

  # Keep only the strap ends as supply pins
  # pdngen pins the whole length of each M7 strap. The ends in the margins at the north and
  # south edges are the feed points.
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set layer [$tech findLayer M7]
  set pins 0
  foreach strap $m7 {
    lassign $strap x0 y0 x1 y1
    set ends {}
    if {$y0 == [$die yMin]} {
      lappend ends [$die yMin] [$core yMin]
    }
    if {$y1 == [$die yMax]} {
      lappend ends [$core yMax] [$die yMax]
    }
    foreach {bottom top} $ends {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer $x0 $bottom $x1 $top
      $bpin setPlacementStatus FIRM
      incr pins
    }
  }
  puts "pdn_finish: $net_name $pins pins at the M7 strap ends"
}

# Put the V5 cuts of each rail stack on its V4 landings
# pdngen puts the single V5 cut of a rail stack at the middle of the stack. With the V4 cuts
# split on every other M5 track, the middle need not be on a V4 landing: the V5 then stands on
# an M5 island, and where the stack is narrow it gets no V5 at all (rails between two SRAMs
# were cut off the grid in run 04). Its generated via also encloses the cut by 11 nm on M5,
# which bends the 24 nm M5 pad (M5.AUX.3). Each V5 cut outside the SRAMs is replaced by the
# kit's VIA56 on every V4 landing under an M6 shape of the same net.
set via56 [$tech findVia VIA56]
if {$via56 eq "NULL"} {
  utl::error FLW 945 "pdn_finish: the technology has no VIA56"
}

# Take landings whose VIA56 stays inside the M6 shape, 23 nm either side of the cut's centre
set margin 23
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # V4 landings and V5 cuts outside the SRAMs
  set landings [dict create]
  set v5 {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      lassign [$box getViaXY] x y
      if {[inside_macro $x $y]} continue
      set bottom [[[via_of $box] getBottomLayer] getName]
      if {$bottom eq "M4"} {
        dict set landings $y $x 1
      } elseif {$bottom eq "M5"} {
        lappend v5 $box
      }
    }
  }

  # Landings under an M6 shape of the net
  set wanted [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      foreach y [dict keys $landings] {
        if {$y - 16 < [$box yMin] || $y + 16 > [$box yMax]} continue
        foreach x [dict keys [dict get $landings $y]] {
          if {$x - $margin >= [$box xMin] && $x + $margin <= [$box xMax]} {
            dict set wanted $x,$y 1
          }
        }
      }
    }
  }

  # Replace the generated cuts, and put one on every wanted landing
  set removed 0
  set replaced 0
  foreach box $v5 {
    lassign [$box getViaXY] x y
    if {[dict exists $wanted $x,$y]} {
      incr replaced
    } else {
      incr removed
    }
    odb::dbSBox_destroy $box
  }
  set placed 0
  foreach place [dict keys $wanted] {
    lassign [split $place ,] x y
    odb::dbSBox_create $swire $via56 $x $y STRIPE
    incr placed
  }
  set stacks 0
  foreach y [dict keys $landings] {
    incr stacks [dict size [dict get $landings $y]]
  }
  puts "pdn_finish: $net_name $placed VIA56 cuts on $stacks V4 landings; of the [llength $v5] generated V5 cuts, $replaced stood on a landing and $removed did not"
}

# Join the M4 of each rail stack into one bar
# The stacks that pdn_finish.tcl copies under the M6 straps carry no M4 wire of their own, and
# their V3 cuts (every other M3 track, 72 nm) and V4 cuts (every other M5 track, 96 nm) leave
# M4 pieces shorter than 44 nm with gaps under 40 nm between them (M4.W.5, M4.S.2). The bar
# spans the pieces of one stack, so it ends where they end and fills only gaps that no other
# wire can use.
proc m4_extent {box} {
  lassign [$box getViaXY] x y
  foreach shape [[via_of $box] getBoxes] {
    if {[[$shape getTechLayer] getName] eq "M4"} {
      return [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return {}
}
set m4 [[ord::get_db_tech] findLayer M4]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set pieces [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [via_of $box]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$bottom ne "M4" && $top ne "M4"} continue
      lassign [$box getViaXY] x y
      if {[inside_macro $x $y]} continue
      set extent [m4_extent $box]
      if {$extent ne ""} {
        dict lappend pieces $y $extent
      }
    }
  }
  set bars 0
  foreach y [dict keys $pieces] {
    set sorted [lsort -integer -index 0 [dict get $pieces $y]]
    set run {}
    foreach piece [concat $sorted [list {}]] {
      if {$run ne "" && ($piece eq "" || [lindex $piece 0] > [lindex $run 2] + 40)} {
        lassign $run x0 y0 x1 y1
        odb::dbSBox_create $swire $m4 $x0 $y0 $x1 $y1 STRIPE
        incr bars
        set run {}
      }
      if {$piece eq ""} break
      if {$run eq ""} {
        set run $piece
      } else {
        lset run 2 [expr {max([lindex $run 2], [lindex $piece 2])}]
        lset run 1 [expr {min([lindex $run 1], [lindex $piece 1])}]
        lset run 3 [expr {max([lindex $run 3], [lindex $piece 3])}]
      }
    }
  }
  puts "pdn_finish: $net_name $bars M4 bars over the rail stacks"
}
