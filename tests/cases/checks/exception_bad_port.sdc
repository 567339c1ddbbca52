# Bad input for the exception endpoint check: the reset false path names rst_nn, a port that the
# block does not have, so the check must fail instead of counting no endpoint.

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 0 [get_ports rst_n]
# The pin has no clock, so there is no hold to meet.
set_false_path -hold -from [get_ports rst_nn]
