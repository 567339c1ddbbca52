# Fanout limit for the repair at global route
# Run 05's sign-off read 331 ps of slew at FF (limit 320) on the loads of one 107-load net, and
# 230 ps or more on two nets of 63 and 64 loads, while the driver's own slew was 19 ps: the
# detailed router chains dense loads on M2, and the wire alone gave 110 ps. The global route
# estimate of such nets kept them under the repair's target (slew margin 30%). A fanout limit
# makes repair_design, which the flow runs on the global routes next, split them.
set_max_fanout 40 [current_design]
puts "route_pre_global: max fanout 40 for repair_design at global route"
