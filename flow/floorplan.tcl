# Fixed outline against the synthesized area

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the fixed outline
# The outline is frozen in flow/config.mk, so that added cells never move the pins or the abstract.
foreach name {DIE_AREA CORE_AREA} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 901 "floorplan: $name is not set; the outline is fixed in flow/config.mk"
  }
  set numbers 0
  foreach value $::env($name) {
    if {[string is double -strict $value]} {
      incr numbers
    }
  }
  if {[llength $::env($name)] != 4 || $numbers != 4} {
    utl::error FLW 902 "floorplan: $name is '$::env($name)', not four numbers"
  }
}
lassign $::env(CORE_AREA) core_west core_south core_east core_north
set core_width [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]
puts [format "floorplan: fixed die %s, core %s (%.3f x %.3f um)" \
  $::env(DIE_AREA) $::env(CORE_AREA) $core_width $core_height]

# Sum cells and macros, each flip-flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
set flops 0
set srams 0
set sram_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq "fakeregfile_128x64"} {
      incr srams
      set sram_width [expr {[$master getWidth] / double($dbu)}]
    }
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavour]} {
    set twin [$db findMaster SDFH$size$flavour]
    if {$twin ne "NULL"} {
      set master $twin
      incr flops
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Compare the area with the utilization target
# Up to two points over the target is a warning, the floorplan check's band; past it the outline
# must grow, which changes the pins and the abstract, so that is left to a change of DIE_AREA and
# CORE_AREA by hand.
set target $::env(FLOORPLAN_UTILIZATION)
set limit [expr {$target + 2.0}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set room [expr {$target / 100.0 * $core_width * $core_height - $cell_area - $macro_area}]
puts [format "floorplan: cells %.1f um2 (%d flip-flops at scan area), macros %.1f um2" $cell_area $flops $macro_area]
puts [format "floorplan: utilization %.1f%% of the fixed core, %.1f um2 left below the target of %s%%" \
  $utilization $room $target]
if {$utilization > $limit} {
  utl::error FLW 903 [format "floorplan: the cells need %.1f%% of the fixed core, over the limit of %.1f%%" \
    $utilization $limit]
} elseif {$utilization > $target} {
  utl::warn FLW 905 [format "floorplan: the cells need %.1f%% of the fixed core, over the target of %s%%" \
    $utilization $target]
}

# Check that the SRAM row and the west strip fit the core width
set pairs [expr {$srams / 2}]
set row_width [expr {$pairs * (2 * $sram_width + $::env(SRAM_CHANNEL)) + ($pairs - 1) * $::env(SRAM_GAP)}]
puts [format "floorplan: SRAM row %.2f um and west strip %.2f um in a core %.3f um wide" \
  $row_width $::env(WEST_STRIP) $core_width]
if {$row_width + $::env(WEST_STRIP) > $core_width} {
  utl::error FLW 904 [format "floorplan: the SRAM row (%.2f um) and the west strip (%.2f um) are wider than the core (%.3f um)" \
    $row_width $::env(WEST_STRIP) $core_width]
}
