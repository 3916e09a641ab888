# Bad case for the clock slew check: a data transition limit and no clock path limit
create_clock -name clk -period 2.0 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_1 -pin X [get_ports clk]
set_max_transition 1.0 [current_design]
