# Hold repair on the routed wires

set ::route_post_detail [info script]

proc route_hold_slack {label} {
  foreach corner $::env(CORNERS) {
    puts [format "route_post_detail: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}

# Extract the wires for both corners
# extract_parasitics drops the router's patches from the database it runs on (8,285 M2 minimum
# area markers in a trial), so the wires are extracted from a copy in a session of their own.
# A SPEF read without a corner leaves the fast corner's hold several ps off sign-off's.
proc route_extract {label} {
  set copy $::env(RESULTS_DIR)/5_2_route_$label.odb
  set spef $::env(RESULTS_DIR)/5_2_route_$label.spef
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef openroad -no_init -exit -threads $::env(NUM_CORES) \
    [file join [file dirname $::route_post_detail] route_extract.tcl] >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $copy
  # Choose the port budgets' reference registers again on the extracted wires, as sign-off does.
  # Chosen on the estimated wires, the reference of export_tready stood later at FF than
  # sign-off's, and two SRAM read enables that the flow held at +10.4 ps missed hold by 3.7 ps in
  # sign-off (run 25).
  set ::clock_tree_built 1
  source $::env(BACKEND_SDC)
  set_propagated_clock [all_clocks]
}

# Read the SDC on the built tree
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Give cells the flavour that the eco stage gives them
# flow/eco_fix.py puts the SRAM clock buffers on RVT and the drivers of nets of 100 pins or more
# on SLVT. Repaired before the swap, run 12's SRAM inputs lost 4.3 ps of hold to the slower
# SRAM clock and ended at +5.1 ps in sign-off.
proc route_flavour {inst flavour} {
  set name [[$inst getMaster] getName]
  set twin [string range $name 0 [string last _ $name]]$flavour
  if {$twin ne $name} {
    set name [$inst getName]
    if {[string first "\\" $name] < 0} {
      set name [string map {[ \\[ ] \\]} $name]
    }
    replace_cell [get_cells $name] $twin
    return 1
  }
  return 0
}
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match sram_clock_buffer_* [$inst getName]]} {
    incr swapped [route_flavour $inst R]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < 100} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      incr swapped [route_flavour [$iterm getInst] SL]
    }
  }
}
puts "route_post_detail: $swapped cells given the eco stage's flavour"
route_extract routed

# Keep SLVT on an SRAM clock buffer whose SRAM would set the block's insertion delay
# With RVT, the buffers of lane 1's ways 0 and 1 put their read clock pins at 200.5 and 199.8 ps
# at FF, after every flip-flop (199.7 ps) and over the 200 ps insertion limit with the first
# (run 25, build E); with SLVT they came to 193.9 and 193.6 ps, and the SRAMs' own paths kept
# over 300 ps of setup slack at SS and 20 ps of hold at FF. A buffer goes back to SLVT where one
# of its SRAM's clock pins arrives within ROUTE_SRAM_CLOCK_MARGIN ps of the latest flip-flop, or
# after it, at the fast corner: the early arrivals, the smaller of the two corners.
proc route_sram_clocks {} {
  set latest 0.0
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_register_clock] || [get_property [get_cells -of_objects $pin] is_memory]} continue
    set latest [expr {max($latest, [get_property $pin arrival_min_rise])}]
  }
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sram_clock_buffer_* [$inst getName]]} continue
    set arrival 0.0
    foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"] {
      set arrival [expr {max($arrival, [get_property $pin arrival_min_rise])}]
    }
    if {$arrival >= $latest - $::env(ROUTE_SRAM_CLOCK_MARGIN)} {
      route_flavour $inst SL
      incr kept
      puts [format "route_post_detail: %s keeps SLVT, its SRAM clocked at %.1f ps at FF against the latest flip-flop's %.1f ps" \
        [$inst getName] $arrival $latest]
    }
  }
  puts "route_post_detail: $kept SRAM clock buffers kept on SLVT"
}
route_sram_clocks
route_hold_slack routed

# Insert hold cells against the extracted wires
# The clock tree and global route stages repair hold to a smaller margin on estimated wires, and
# the endpoints that fall below the target once the wires are extracted are mended here, inside
# the router's session. A router started on a routed database routes every net again over the
# old wires (777,023 markers halfway through a trial on run 07's database), while the router
# that made the wires reroutes only the nets that changed.
# Rerouting the repaired nets moves their neighbours' wires: in run 13 one round reached
# +10.2 ps on the extracted wires and +7.6 ps once the 54 new cells were routed. A round is
# repeated on the new extraction while the fast hold WNS stays under the target, up to
# ROUTE_HOLD_ROUNDS rounds; each later round changes only the few endpoints still short. The
# repair margin stands 1 ps over the target for the reroute of the round's own cells.
# Endpoints that repair_timing leaves under the target (RSZ-0064)
# At 0.9 ns, repair_timing inserted no cell at the read enables of two batch buffer SRAMs, 3.7 ps
# short at FF with 123 ps of setup slack at SS, in each of three rounds (run 25). Each load pin
# still under the hold target, with setup slack to spare, gets a hold cell of its own in front of
# it; the round's legalization and routing then take it with the others.
proc route_hold_leftovers {round} {
  set fast [lindex $::env(CORNERS) end]
  set slow [lindex $::env(CORNERS) 0]
  set target $::env(ROUTE_HOLD_TARGET)
  set paths [find_timing_paths -path_delay min -corner $fast -slack_max $target -group_path_count 200 \
    -endpoint_path_count 1]
  # Read every path before anything asks the timer again or changes the netlist, either of which
  # leaves the path objects dangling
  set todo {}
  foreach path $paths {
    lappend todo [list [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [$path slack]]]
  }
  set added 0
  foreach item $todo {
    lassign $item name slack
    set pins [get_pins [string map {[ \\[ ] \\]} $name]]
    set setup [get_property $pins slack_max]
    if {$setup < $::env(ROUTE_HOLD_SETUP_SPARE)} {
      puts [format "route_post_detail: %s %.1f ps of hold slack at %s, only %.1f ps of setup slack, left" \
        $name $slack $fast $setup]
      continue
    }
    insert_buffer -buffer_cell $::env(ROUTE_HOLD_CELL) -net [get_nets -of_objects $pins] -load_pins $pins \
      -buffer_name hold_pin_${round}_$added -net_name hold_pin_net_${round}_$added
    puts [format "route_post_detail: %s %.1f ps of hold slack at %s, a hold cell in front of it" $name $slack $fast]
    incr added
  }
  puts "route_post_detail: round $round, $added hold cells at pins that repair_timing left"
}

# Endpoints short on the extracted wires that repair_timing passed by
# In run 29 two batch buffer SRAM read enables stood 1.9 and 1.3 ps short at FF on the extracted
# wires, with 161 ps of setup slack at SS, while repair_timing, on its estimated wires, took them
# over the target without a cell on their paths; three rounds left them as they were. Each
# endpoint short on the extracted wires, listed before the round's repair, whose worst hold path
# has no cell that the round added once repair_timing is done, gets a hold cell of its own in
# front of it, with the same setup spare as above.
proc route_hold_short {} {
  set fast [lindex $::env(CORNERS) end]
  set paths [find_timing_paths -path_delay min -corner $fast -slack_max $::env(ROUTE_HOLD_TARGET) \
    -group_path_count 200 -endpoint_path_count 1]
  set short {}
  foreach path $paths {
    lappend short [list [get_full_name [get_property $path endpoint]] [sta::time_sta_ui [$path slack]]]
  }
  return $short
}

proc route_hold_passed_by {round short before} {
  set fast [lindex $::env(CORNERS) end]
  # Read every path before the netlist changes
  set todo {}
  foreach item $short {
    lassign $item name slack
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pins] != 1} continue
    set path [find_timing_paths -path_delay min -corner $fast -to $pins -group_path_count 1 \
      -endpoint_path_count 1]
    if {[llength $path] != 1} continue
    set touched 0
    foreach point [get_property $path points] {
      set inst [file dirname [get_full_name [get_property $point pin]]]
      if {$inst ne "." && ![dict exists $before $inst]} {
        set touched 1
      }
    }
    lappend todo [list $name $slack $touched]
  }
  set added 0
  foreach item $todo {
    lassign $item name slack touched
    if {$touched} continue
    set pins [get_pins [string map {[ \\[ ] \\]} $name]]
    set setup [get_property $pins slack_max]
    if {$setup < $::env(ROUTE_HOLD_SETUP_SPARE)} {
      puts [format "route_post_detail: %s %.1f ps of hold slack at %s, passed by, only %.1f ps of setup slack, left" \
        $name $slack $fast $setup]
      continue
    }
    insert_buffer -buffer_cell $::env(ROUTE_HOLD_CELL) -net [get_nets -of_objects $pins] -load_pins $pins \
      -buffer_name hold_pin_${round}_passed_$added -net_name hold_pin_net_${round}_passed_$added
    puts [format "route_post_detail: %s %.1f ps of hold slack at %s on the extracted wires, passed by, a hold cell in front of it" \
      $name $slack $fast]
    incr added
  }
  puts "route_post_detail: round $round, $added hold cells at pins that repair_timing passed by"
}

proc route_hold_round {round} {
  set block [ord::get_db_block]
  set before [dict create]
  set before_names [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    dict set before_names [string map {\\ ""} [$inst getName]] 1
  }
  set short [route_hold_short]
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
  route_hold_leftovers $round
  route_hold_passed_by $round $short $before_names

  # Legalize the new cells alone
  set added {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend added $inst
    }
  }
  puts "route_post_detail: round $round, [llength $added] hold cells added"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental

  # Route the changed nets
  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc_$round.rpt {*}$arguments -verbose 1

  # Time the result on the new wires
  route_extract repaired_$round
  route_hold_slack "round $round"
}

set fast [lindex $::env(CORNERS) end]
set round 0
while {[sta::worst_slack -min -corner $fast] < $::env(ROUTE_HOLD_TARGET)} {
  if {$round == $::env(ROUTE_HOLD_ROUNDS)} {
    puts "route_post_detail: hold WNS still under $::env(ROUTE_HOLD_TARGET) ps after $round rounds"
    break
  }
  incr round
  route_hold_round $round
}
puts "route_post_detail: $round rounds of hold repair"
