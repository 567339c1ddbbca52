# Hand-off views of the routed block at one corner: a timing model, and the abstract once
# Each corner is written in an OpenROAD session of its own: with several corners loaded, the
# fast view took the slow corner's clock-to-output, which hides hold misses at the top.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_views: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set corner [setting VIEWS_CORNER]
set out [setting VIEWS_OUT]
read_db [setting VIEWS_DB]
foreach library [setting VIEWS_LIBS] {
  read_liberty $library
}
read_spef [setting VIEWS_SPEF]

# Functional mode with the built tree
set ::clock_tree_built 1
source [setting VIEWS_SDC]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# The model would count the driving cell of the clock port into every arc, so the inputs are
# driven ideally here; the chip's own drivers come on top.
set_drive 0 [all_inputs]

write_timing_model -library_name correlator_$corner -cell_name correlator $out/correlator_$corner.lib
puts "write_views: $corner timing model $out/correlator_$corner.lib"

if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $out/correlator.lef
  puts "write_views: abstract $out/correlator.lef"
}
