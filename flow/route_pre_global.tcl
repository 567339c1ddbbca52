# Fanout repair before global route
# Run 05's sign-off read 331 ps of slew at FF (limit 320) on the loads of a 107-load net whose
# wire alone added 110 ps after detailed routing, so nets are held to 40 loads here. In run 06
# the repair at global route split them, but left its own BUFx2 buffers on 40 loads each (up to
# 368 ps at SS), because repair_design does not look again at the nets that it has just made.
# The split is therefore made here on the placement estimate, and a second pass repairs the new
# buffers' nets, before the flow's own repair at global route.
set_max_fanout 40 [current_design]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Split the nets of many loads
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair the nets of the new buffers
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Legalize the new buffers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
puts "route_pre_global: nets held to 40 loads, two passes of repair_design before global route"
