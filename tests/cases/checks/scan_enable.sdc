# Scan enable cases, in scan shift
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_load 0.010 [all_outputs]
set_input_delay -clock clk -max 4.0 [get_ports {scan_en scan_in data_in}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_en scan_in data_in}]
set_output_delay -clock clk -max 4.0 [get_ports {scan_out data_out}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out data_out}]
