# Good case of the flat timing check
create_clock -name clk -period 2.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_delay -clock clk 0.2 [get_ports data_in]
set_output_delay -clock clk 0.2 [get_ports data_out]
set_load 0.010 [all_outputs]
