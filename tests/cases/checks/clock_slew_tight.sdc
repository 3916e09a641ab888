# Bad case for the clock slew check: a clock path limit of 10 ps, which no clock buffer meets
create_clock -name clk -period 2.0 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [get_ports clk]
set_max_transition 0.010 -clock_path [all_clocks]
