# Project-style constraints of the hand-off cases, with an input delay that names neither -max nor -min

set clk_period 5.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Loads, drivers and derates
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]

# Data, each way
set_input_delay {*}$clk_ref 2.0 [get_ports data_in]
set_input_delay {*}$clk_ref -min 0.0 [get_ports data_in]
set_output_delay {*}$clk_ref -max 2.0 [get_ports data_out]
set_output_delay {*}$clk_ref -min 0.0 [get_ports data_out]
