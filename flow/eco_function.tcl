# Change of function on the spare cells

# Check the change's script
# ECO_CHANGE names the change's own steps, sourced after the survey below. They take spares with
# the procedures here and rewire the logic; release 1.3's steps are in tag v1.3's copy of this file.
if {![info exists ::env(ECO_CHANGE)] || ![file isfile $::env(ECO_CHANGE)]} {
  utl::error FLW 989 "eco_function: no change script, ECO_CHANGE=[expr {[info exists ::env(ECO_CHANGE)] ? $::env(ECO_CHANGE) : {}}]"
}

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco_used [dict create]
set ::eco_nets [dict create]

proc eco_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    utl::error FLW 990 "eco_function: no net $name"
  }
  return $net
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_note {net reason} {
  dict lappend ::eco_nets [$net getName] $reason
}

# Clock port above a clock pin, through clock buffers and clock gates
proc eco_clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source [$other getInst]
      }
    }
    if {$source eq "NULL"} break
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Logic cells, registers by clock and spares by kind, as centres
# The spare check measures from these same cells, so a spare whose use would leave one of them
# farther than ECO_SPARE_KEEP from a free spare of its kind can be told apart before it is taken.
proc eco_survey {} {
  set ::eco_cells {}
  array set ::eco_registers {}
  set ::eco_spares [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_[0-9]+_(.+)_[0-9]+$} $name -> kind]} {
      dict lappend ::eco_spares $kind [list $name {*}[eco_centre $inst]]
      continue
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set centre [eco_centre $inst]
    lappend ::eco_cells $centre
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        lappend ::eco_registers([eco_clock_port $clock]) $centre
      }
    }
  }
}

# Whether every cell near a spare keeps another free spare of its kind within reach
proc eco_keeps {name kind} {
  set keep [expr {$::env(ECO_SPARE_KEEP) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set others {}
  set here {}
  foreach spare [dict get $::eco_spares $kind] {
    lassign $spare other x y
    if {$other eq $name} {
      set here [list $x $y]
    } elseif {![dict exists $::eco_used $other]} {
      lappend others [list $x $y]
    }
  }
  lassign $here spare_x spare_y
  if {[regexp {^flop_(.+)$} $kind -> clock]} {
    set cells [expr {[info exists ::eco_registers($clock)] ? $::eco_registers($clock) : {}}]
  } else {
    set cells $::eco_cells
  }
  foreach cell $cells {
    lassign $cell x y
    if {abs($x - $spare_x) + abs($y - $spare_y) > $keep} continue
    set covered 0
    foreach other $others {
      lassign $other other_x other_y
      if {abs($x - $other_x) + abs($y - $other_y) <= $keep} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# Take the nearest free spare of the kinds whose use keeps every cell near it within reach of
# another spare of its kind; past ECO_SPARE_REACH, the nearest one
proc eco_take {kinds near} {
  lassign $near x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_([join $kinds |])_\[0-9\]+\$" $name -> kind] || [dict exists $::eco_used $name]} continue
    lassign [eco_centre $inst] inst_x inst_y
    lappend candidates [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $inst $kind]
  }
  if {$candidates eq {}} {
    utl::error FLW 991 "eco_function: no free spare of [join $kinds {, }]"
  }
  set candidates [lsort -integer -index 0 $candidates]
  lassign [lindex $candidates 0] best_distance best
  set keeps 0
  foreach candidate $candidates {
    lassign $candidate distance inst kind
    if {$distance > $::env(ECO_SPARE_REACH) * $dbu} break
    if {[eco_keeps [$inst getName] $kind]} {
      set best $inst
      set best_distance $distance
      set keeps 1
      break
    }
  }
  if {!$keeps} {
    puts "eco_function: no spare of [join $kinds {, }] within $::env(ECO_SPARE_REACH) um keeps its neighbours covered"
  }
  regexp "^spare_\[0-9\]+_([join $kinds |])_\[0-9\]+\$" [$best getName] -> kind
  dict set ::eco_used [$best getName] $kind
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[string match spare_*_tielo_*_net [$net getName]]} {
      eco_note $net "lost the input [[$iterm getMTerm] getName] of [$best getName]"
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
    }
  }
  puts [format "eco_function: %s taken as %s, %.1f um from its logic" [$best getName] $kind \
    [expr {double($best_distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return $best
}

# Wire the nearest spare of the given kinds: its pins to nets, its output to a new net
# Each kind comes with its own pins, so an OAI22 or AOI22 with a tied-high input in each pair
# can stand in for a NOR2.
proc eco_gate {choices near output} {
  set inst [eco_take [dict keys $choices] $near]
  set pins [dict get $choices [dict get $::eco_used [$inst getName]]]
  dict for {pin net} $pins {
    if {$net eq "high" || $net eq "low"} {
      set net [eco_tie $net $inst]
      $net setDoNotTouch 0
      [$inst findITerm $pin] connect $net
      $net setDoNotTouch 1
    } else {
      [$inst findITerm $pin] connect $net
    }
    eco_note $net "drives [$inst getName]/$pin"
  }
  set net [odb::dbNet_create [ord::get_db_block] "eco_$output"]
  [$inst findITerm Y] connect $net
  eco_note $net "new net from [$inst getName]/Y"
  set ::eco_out($output) $net
  return $net
}

# The cluster's tie net of a level
proc eco_tie {level inst} {
  regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster
  set kind [expr {$level eq "high" ? "tiehi" : "tielo"}]
  set net [[ord::get_db_block] findNet "${cluster}_${kind}_0_net"]
  if {$net eq "NULL"} {
    utl::error FLW 992 "eco_function: no $kind net in $cluster"
  }
  return $net
}

proc eco_nor2 {near output a b} {
  return [eco_gate [list nor2 [list A $a B $b] oai22 [list A1 $a A2 $b B1 high B2 high] \
    aoi22 [list A1 $a A2 high B1 $b B2 high]] $near $output]
}

proc eco_and3 {near output a b c} {
  return [eco_gate [list oa211 [list A1 $a A2 $a B $b C $c]] $near $output]
}

# Survey the cells and spares once
eco_survey
puts "eco_function: [llength $eco_cells] logic cells, [dict size $eco_spares] spare kinds"

# Make the change
puts "eco_function: change from $::env(ECO_CHANGE)"
source $::env(ECO_CHANGE)
if {[dict size $eco_nets] == 0} {
  utl::error FLW 993 "eco_function: $::env(ECO_CHANGE) changed no net"
}

# Keep the used spares out of later repair
foreach name [dict keys $eco_used] {
  [$block findInst $name] setDoNotTouch 1
}

# Report the spares used and the nets to route
puts "eco_function: [dict size $eco_used] spares used: [join [lsort [dict keys $eco_used]] {, }]"
set out [open $::env(ECO_USED) w]
foreach name [lsort [dict keys $eco_used]] {
  puts $out "$name\t[dict get $eco_used $name]"
}
close $out
set out [open $::env(ECO_NETS) w]
dict for {name reasons} $eco_nets {
  puts $out "$name\t[join [lsort -unique $reasons] {; }]"
}
close $out
puts "eco_function: [dict size $eco_nets] nets to route, listed in $::env(ECO_NETS)"
write_db $::env(ECO_PATCHED_DB)
