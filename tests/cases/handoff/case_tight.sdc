# Standalone constraints of the hand-off cases, with 0.5 ns more on the input than the budget

create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_input_delay -clock clk -max 2.641 [get_ports data_in]
set_input_delay -clock clk -min 0.060 [get_ports data_in]
set_output_delay -clock clk -max 1.859 [get_ports data_out]
set_output_delay -clock clk -min -0.060 [get_ports data_out]

set_propagated_clock [all_clocks]
