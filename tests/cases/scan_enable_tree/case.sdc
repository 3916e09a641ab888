# Scan enable tree cases, in functional mode, which holds scan_en
create_clock -name clk -period 8.333 [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 1.0 [get_ports {rst_n scan_en scan_in}]
set_output_delay -clock clk 1.0 [get_ports scan_out]
