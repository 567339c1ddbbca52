# Correlator model in a small top (ps, fF)

# Clocks
# clk at the block's 0.9 ns speed grade, as in the block's SDC: the comparison reads slacks, so a
# period other than the block's shifts every clk port by the difference (100 ps at 1.0 ns, which
# stopped the views of run 25's builds C and E at the 100 ps shift limit).
set clk_period 900
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The calibrated models carry the block's own derates, so their cell is left at 1.0.
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */correlator]
set_timing_derate -late -cell_delay 1.0 [get_lib_cells */correlator]

# Functional mode
set_case_analysis 0 [get_ports scan_en]

# Port budgets against the block's reference register
# In the block each budget counts from the clock's arrival at the register nearest the mean,
# late for max and early for min, while the model's arcs count from its clock pin. Every input
# budget here therefore adds that arrival and every output budget takes it off, so the same real
# timing gives the same slack. The arrays late and early come from the block at this corner.

# Postcards from the egress pipeline
set_input_delay -clock clk -max [expr {400 + $late(clk)}] [get_ports {postcard0_* postcard1_*}]
set_input_delay -clock clk -min [expr {0 + $early(clk)}] [get_ports {postcard0_* postcard1_*}]

# Export stream
set_input_delay -clock clk -max [expr {450 + $late(clk)}] [get_ports export_tready]
set_input_delay -clock clk -min [expr {0 + $early(clk)}] [get_ports export_tready]
set_output_delay -clock clk -max [expr {450 - $late(clk)}] [get_ports {export_tvalid export_tdata* export_tkeep* export_tlast}]
set_output_delay -clock clk -min [expr {0 - $early(clk)}] [get_ports {export_tvalid export_tdata* export_tkeep* export_tlast}]

# Register port
set_input_delay -clock reg_clk -max [expr {4000 + $late(reg_clk)}] [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay -clock reg_clk -min [expr {0 + $early(reg_clk)}] [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay -clock reg_clk -max [expr {4000 - $late(reg_clk)}] [get_ports {reg_ack reg_rdata*}]
set_output_delay -clock reg_clk -min [expr {0 - $early(reg_clk)}] [get_ports {reg_ack reg_rdata*}]

# Scan ports, each with 30% of its clock's period as in the block
set scan_core [expr {0.3 * $clk_period}]
set_input_delay -clock clk -max [expr {$scan_core + $late(clk)}] [get_ports scan_en]
set_input_delay -clock clk -min [expr {0 + $early(clk)}] [get_ports scan_en]
set_input_delay -clock clk -max [expr {$scan_core + $late(clk)}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk -min [expr {0 + $early(clk)}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock reg_clk -max [expr {3000 + $late(reg_clk)}] [get_ports {scan_in[7]}]
set_input_delay -clock reg_clk -min [expr {0 + $early(reg_clk)}] [get_ports {scan_in[7]}]
set_output_delay -clock clk -max [expr {$scan_core - $late(clk)}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk -min [expr {0 - $early(clk)}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock reg_clk -max [expr {3000 - $late(reg_clk)}] [get_ports {scan_out[7]}]
set_output_delay -clock reg_clk -min [expr {0 - $early(reg_clk)}] [get_ports {scan_out[7]}]

# Clock crossings, as in the block
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
