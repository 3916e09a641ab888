# Good case for the clock slew check: a clock path limit of 1 ns on clk
create_clock -name clk -period 2.0 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [get_ports clk]
set_max_transition -clock_path 1.0 [get_clocks {clk}]
