# Read path case: the 1024 x 32 read fits a 10 ns cycle with no clock lead
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_delay -clock clk 0.5 [get_ports {address enable}]
set_output_delay -clock clk 0.5 [get_ports data_out]
set_load 0.010 [all_outputs]
