# Correlator scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift
# scan_en is held high for the whole of this mode, so every register shifts.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# Every input, the clocks too, is driven by an RVT BUFx4 of the neighbouring block. Every output
# drives 5 fF, about 25 um of wire and one gate input on the other side.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival reg_clk]

# Postcards from the egress pipeline
set_input_delay {*}$core -max 400 [get_ports {postcard0_* postcard1_*}]
set_input_delay {*}$core -min 0 [get_ports {postcard0_* postcard1_*}]

# Export stream
set_input_delay {*}$core -max 450 [get_ports export_tready]
set_input_delay {*}$core -min 0 [get_ports export_tready]
set_output_delay {*}$core -max 450 [get_ports {export_tvalid export_tdata* export_tkeep* export_tlast}]
set_output_delay {*}$core -min 0 [get_ports {export_tvalid export_tdata* export_tkeep* export_tlast}]

# Register port
set_input_delay {*}$port -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$port -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$port -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$port -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan ports
# Every chain shifts at 100 MHz, so each scan port gets 30% of the period on its own clock.
set_input_delay {*}$core -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$port -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$port -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[7]}]

# Clock crossings
# reg_clk and clk are asynchronous. The request and acknowledge cross through two-stage
# synchronizers and the held address, write data and read data cross as qualified data. Each
# way is bounded to 1,000 ps, as in func, which is not the period: the reg_clk edge that loads
# the held bits also loads the request, and the first clk edge that uses them comes two clk edges
# after the synchronizer's first stage takes the request, at least 1,800 ps at the functional
# 0.9 ns and 20,000 ps in shift. The bound, the two clocks' insertion difference (at most 350 ps)
# and setup fit inside that. The bound back into reg_clk has two reg_clk periods.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge and read data back into the register port, with the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# rst_n and reg_rst_n are asynchronous at the pins and reach only the first stage of their
# reset synchronizers. A zero input delay on the own clock only anchors the path, and the
# bound keeps that wire short wherever the synchronizer is placed.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$port 0 [get_ports reg_rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The pins have no clock, so there is no hold to meet.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
