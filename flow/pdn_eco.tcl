# Supply-via ECO on the routed database: a V5 cut on every V4 landing of the rail stacks
#
# pdngen puts the single V5 cut of a rail stack at the middle of the stack. With the V4 cuts
# split on every other M5 track, the middle need not be on a V4 landing: the V5 then stands on
# an M5 island, and where the stack is narrow it gets no V5 at all. Between two SRAMs, rails
# were so cut off from the grid (PSM-0069 in run 04). The generated V5 also encloses its cut by
# 11 nm on M5, which bends the 24 nm M5 pad under it (M5.AUX.3).
#
# Here every V5 cut of a rail stack outside the SRAMs stands on a V4 landing whose M5 pad lies
# under an M6 shape of the same net, and uses the kit's VIA56, whose M5 is the pad's width and
# whose M5 and M6 lie inside the pad and the M6 shape. A cut off every landing is removed. Last,
# the M4 of each stack is joined into one bar. No new metal reaches beyond the existing supply
# shapes of a stack, so signal wiring is not touched.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pdn_eco: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

read_db [setting PDN_ECO_IN]
set block [ord::get_db_block]
set via56 [[ord::get_db_tech] findVia VIA56]
if {$via56 eq "NULL"} {
  puts "pdn_eco: FAIL the technology has no VIA56"
  exit 1
}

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

# A V5 cut is 24 nm wide and VIA56 takes 23 nm of M6 either side of its centre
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
  puts "pdn_eco: $net_name $placed VIA56 cuts on $stacks V4 landings; of the [llength $v5] generated V5 cuts, $replaced stood on a landing and $removed did not"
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
  puts "pdn_eco: $net_name $bars M4 bars over the rail stacks"
}

# Give each net that shares its name with an instance a name of its own
# The clock tree script of run 04 named each SRAM clock branch buffer and its output net alike,
# which a Verilog netlist cannot hold (Yosys: a cell with the name of a signal).
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "pdn_eco: $renamed nets renamed apart from instances of the same name"

write_db [setting PDN_ECO_OUT]
puts "pdn_eco: wrote [setting PDN_ECO_OUT]"
