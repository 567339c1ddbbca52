# Trial metal-only change

# The change is for trying the ECO route, and the function of the result means nothing. On a
# layout without spares the new nets start at open inverter outputs, which in release 1.1 are
# the clock tree's dummy loads alone. Cells stay where they are.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_change_demo: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {message} {
  puts "eco_change_demo: FAIL $message"
  exit 1
}

# Read the layout
set input [setting ECO_DEMO_IN]
if {[file extension $input] eq ".odb"} {
  read_db $input
  if {[info exists ::env(ECO_DEMO_BEFORE_DEF)]} {
    write_def $::env(ECO_DEMO_BEFORE_DEF)
  }
} else {
  foreach lef [setting ECO_DEMO_LEFS] {
    read_lef $lef
  }
  read_def $input
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set near [expr {10 * $dbu}]
set far [expr {30 * $dbu}]
set spares [expr {[info exists ::env(ECO_DEMO_SPARES)] ? $::env(ECO_DEMO_SPARES) : 0}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc plain_signal {net} {
  return [expr {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]
    && ![$net isDoNotTouch] && [$net getNonDefaultRule] eq "NULL" && [llength [$net getBTerms]] == 0}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Gather the small gates, the logic cells and the drivers of small plain signal nets
set gates {}
set cells {}
set drivers {}
foreach inst [lsort -command by_name [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
    if {[regexp {^(NAND2x1|NOR2x1|AND2x2|AO21x1|OA211x2|OR3x1|XNOR2x2)_ASAP7_75t_R$} $master]} {
      lappend gates $inst
    }
    if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP|TIE)} $master]} {
      lappend cells $inst
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [plain_signal [$iterm getNet]] && [llength [[$iterm getNet] getITerms]] <= 8} {
      lappend drivers $iterm
    }
  }
}
puts "eco_change_demo: [llength $gates] small gates, [llength $cells] logic cells, [llength $drivers] drivers of small nets"

# Record a net of the change with its reason
set changed [dict create]
set touched [dict create]
proc note {net reason} {
  dict lappend ::changed [$net getName] $reason
}

# Take the input of a gate that can leave its net
proc free_input {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || ![plain_signal $net] || [dict exists $::changed [$net getName]]} continue
    if {[input_loads $net] >= 2} {
      return $iterm
    }
  }
  return NULL
}

# Find a small net that an instance does not touch, its driver near the distance aimed at
proc nearby_net {inst goal} {
  set own {}
  foreach iterm [$inst getITerms] {
    lappend own [$iterm getNet]
  }
  set best ""
  set best_distance 0
  foreach driver $::drivers {
    set net [$driver getNet]
    if {$net in $own || [dict exists $::changed [$net getName]]} continue
    set gap [distance $inst [$driver getInst]]
    if {$gap < $::near || $gap > $::far} continue
    if {$best eq "" || abs($gap - $goal) < abs($best_distance - $goal)} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    fail "no net within reach of [$inst getName]"
  }
  return [list $best $best_distance]
}

# Move an input to another net
# The database refuses to disconnect a pin of a dont_touch cell or net: a spare taken into the
# logic loses the mark, and a tie net keeps it once its pin is off.
proc move {input net gap} {
  set inst [$input getInst]
  set old [$input getNet]
  set pin "[$inst getName]/[[$input getMTerm] getName]"
  set held [$old isDoNotTouch]
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $input disconnect
  $old setDoNotTouch $held
  $input connect $net
  note $old "loses $pin"
  note $net "gains $pin"
  dict set ::touched [$inst getName] 1
  puts [format "eco_change_demo: %s moved from %s to %s, driver %.1f um away" $pin [$old getName] [$net getName] \
    [expr {double($gap) / $::dbu}]]
}

# Give an output a new net to the free input of the nearest cell 5 um away or more
proc new_net {output name} {
  set inst [$output getInst]
  set sink ""
  set sink_distance 0
  foreach cell $::cells {
    if {[dict exists $::touched [$cell getName]]} continue
    set gap [distance $inst $cell]
    if {$gap < $::near / 2 || $gap > $::far || ($sink ne "" && $gap >= $sink_distance)} continue
    if {[free_input $cell] ne "NULL"} {
      set sink $cell
      set sink_distance $gap
    }
  }
  if {$sink eq ""} {
    return 0
  }
  set input [free_input $sink]
  set old [$input getNet]
  set net [odb::dbNet_create [$inst getBlock] $name]
  $output connect $net
  set pin "[$sink getName]/[[$input getMTerm] getName]"
  $input disconnect
  $input connect $net
  note $old "loses $pin"
  note $net "new from [$inst getName]/[[$output getMTerm] getName] to $pin"
  dict set ::touched [$sink getName] 1
  puts "eco_change_demo: new net $name from [$inst getName]/[[$output getMTerm] getName] to $pin, old net [$old getName]"
  return 1
}

set die [$block getDieArea]
set core [$block getCoreArea]
if {$spares > 0} {

  # Pick spare gates in clusters spread over the die, one a cluster
  # Each input leaves its tie net for a logic net whose driver stands 10 to 30 um away, and the
  # output drives a new net to a cell nearby.
  set candidates {}
  foreach inst [lsort -command by_name [$block getInsts]] {
    if {[regexp {^spare_(\d+)_(nand2|nor2|ao21|inv)_\d+$} [$inst getName] -> cluster kind]} {
      lassign [centre $inst] x y
      lappend candidates [list $x $cluster $kind $inst]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  set kinds {nand2 nor2 ao21 inv}
  set taken {}
  for {set i 0} {$i < $spares} {incr i} {
    set x [expr {[$die xMin] + (2 * $i + 1) * [$die dx] / (2 * $spares)}]
    set kind [lindex $kinds [expr {$i % [llength $kinds]}]]
    set best ""
    foreach candidate $candidates {
      lassign $candidate cx cluster candidate_kind inst
      if {$candidate_kind ne $kind || $cluster in $taken} continue
      if {$best eq "" || abs($cx - $x) < abs([lindex $best 0] - $x)} {
        set best $candidate
      }
    }
    if {$best eq ""} {
      fail "no spare $kind for the place $i"
    }
    lassign $best cx cluster kind spare
    lappend taken $cluster

    # Move each input from its tie net to a logic net
    set inputs {}
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set step 0
    foreach input $inputs {
      set goal [expr {$near + ($far - $near) * $step / max(1, [llength $inputs] - 1)}]
      lassign [nearby_net $spare $goal] net gap
      move $input $net $gap
      incr step
    }

    # Drive a new net from the output
    set output ""
    foreach iterm [$spare getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] ne "NULL"} {
      fail "spare [$spare getName] has no open output"
    }
    if {![new_net $output eco_spare_net_[expr {$i + 1}]]} {
      fail "no gate near spare [$spare getName] takes its output"
    }
  }
} else {

  # Pick one gate in each column of the die, nearest the column's middle
  # One input of each moves to a net whose driver stands 10 to 30 um away; the distance aimed at
  # grows from column to column, so the new wires have several lengths.
  set gate_count [setting ECO_DEMO_GATES]
  set width [expr {[$die dx] / $gate_count}]
  for {set column 0} {$column < $gate_count} {incr column} {
    set x [expr {[$die xMin] + $column * $width + $width / 2}]
    set y [expr {[$core yMin] + ($column % 2 ? 3 : 1) * [$core dy] / 8}]
    set best ""
    set best_distance 0
    foreach inst $gates {
      if {[dict exists $touched [$inst getName]]} continue
      lassign [centre $inst] gx gy
      set gap [expr {abs($gx - $x) + abs($gy - $y)}]
      if {($best eq "" || $gap < $best_distance) && [free_input $inst] ne "NULL"} {
        set best $inst
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      fail "no gate near column $column"
    }
    set goal [expr {$near + ($far - $near) * $column / max(1, $gate_count - 1)}]
    lassign [nearby_net $best $goal] net gap
    move [free_input $best] $net $gap
  }

  # Give open inverter outputs new nets, a quarter of the die apart
  set new_net_count [setting ECO_DEMO_NEW_NETS]
  set made 0
  set last_x [expr {-[$die dx]}]
  foreach inst [lsort -command by_name [$block getInsts]] {
    if {$made == $new_net_count} break
    if {[[$inst getMaster] getName] ne "INVx1_ASAP7_75t_R" || [[$inst findITerm Y] getNet] ne "NULL"} continue
    lassign [centre $inst] ix iy
    if {abs($ix - $last_x) < [$die dx] / 4} continue
    if {[new_net [$inst findITerm Y] eco_demo_net_[expr {$made + 1}]]} {
      incr made
      set last_x $ix
    }
  }
  if {$made < $new_net_count} {
    fail "only $made new nets of $new_net_count"
  }
}

# Write the changed layout and the list of its nets
set output [setting ECO_DEMO_OUT]
if {[file extension $output] eq ".odb"} {
  write_db $output
} else {
  write_def $output
}
set handle [open [setting ECO_DEMO_NETS] w]
dict for {name reasons} $changed {
  puts $handle "$name [join $reasons {; }]"
}
close $handle
puts "eco_change_demo: [dict size $changed] nets changed, listed in $::env(ECO_DEMO_NETS)"
