# ECO on the routed database

# The grid script leaves every supply stack complete and the tree script names its cells and
# nets apart, so on a fresh run this stage finds nothing to mend. It checks both, fails where
# it finds a fault, and is the place for the last scripted fixes on the routed database.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pdn_eco: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

read_db [setting PDN_ECO_IN]
set block [ord::get_db_block]
set faults 0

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

proc m4_extent {box} {
  lassign [$box getViaXY] x y
  foreach shape [[via_of $box] getBoxes] {
    if {[[$shape getTechLayer] getName] eq "M4"} {
      return [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]
    }
  }
  return {}
}

# Check the V5 cuts of the rail stacks
# Every V4 landing outside the SRAMs whose VIA56 fits inside an M6 shape of the net carries
# one, and no other V5 cut stands outside the SRAMs.
set margin 23
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set landings [dict create]
  set cuts [dict create]
  set m4_pieces [dict create]
  set m4_bars [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M4"} {
          dict lappend m4_bars [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
        continue
      }
      lassign [$box getViaXY] x y
      if {[inside_macro $x $y]} continue
      set via [via_of $box]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {$bottom eq "M4"} {
        dict set landings $y $x 1
      } elseif {$bottom eq "M5"} {
        dict set cuts $x,$y [$via getName]
      }
      if {$bottom eq "M4" || $top eq "M4"} {
        set extent [m4_extent $box]
        if {$extent ne ""} {
          dict lappend m4_pieces $y $extent
        }
      }
    }
  }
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
  set missing 0
  foreach place [dict keys $wanted] {
    if {![dict exists $cuts $place] || [dict get $cuts $place] ne "VIA56"} {
      incr missing
    }
  }
  set stray 0
  foreach place [dict keys $cuts] {
    if {![dict exists $wanted $place]} {
      incr stray
    }
  }

  # Check that no M4 gap of 40 nm or less is left between the pieces of a stack
  set gaps 0
  foreach y [dict keys $m4_pieces] {
    set bars [expr {[dict exists $m4_bars $y] ? [dict get $m4_bars $y] : {}}]
    set sorted [lsort -integer -index 0 [dict get $m4_pieces $y]]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set left [lindex $sorted [expr {$index - 1}] 1]
      set right [lindex $sorted $index 0]
      if {$right <= $left || $right - $left > 40} continue
      set bridged 0
      foreach bar $bars {
        if {[lindex $bar 0] <= $left && [lindex $bar 1] >= $right} {
          set bridged 1
          break
        }
      }
      if {!$bridged} {
        incr gaps
      }
    }
  }
  puts "pdn_eco: $net_name [dict size $wanted] V4 landings under M6 want a VIA56: $missing without one, $stray other V5 cuts, $gaps open M4 gaps"
  incr faults [expr {$missing + $stray + $gaps}]
}

# Check that no net shares its name with an instance
# A Verilog netlist cannot hold a cell and a signal of one name.
set shared 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "pdn_eco: net [$net getName] has the name of an instance"
    incr shared
  }
}
puts "pdn_eco: $shared nets share a name with an instance"
incr faults $shared

if {$faults} {
  puts "pdn_eco: FAIL $faults faults on the routed database"
  exit 1
}
write_db [setting PDN_ECO_OUT]
puts "pdn_eco: wrote [setting PDN_ECO_OUT]"
