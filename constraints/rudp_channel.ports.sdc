# rudp_channel ports, shared by both modes

# Loads, drivers and derates
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limits. The clock path's is the 150 ps that sign-off allows
# clock pins at the typical corner, scaled to the slow corner.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.23 [all_clocks]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]

# North edge, top side of the partition budget
set north_budget 5.5

# Fragment bus and acknowledgment dispatch
set_input_delay {*}$clk_ref -max $north_budget [get_ports {frag_*}]
set_input_delay {*}$clk_ref -min 0.0 [get_ports {frag_*}]
set_input_delay {*}$clk_ref -max $north_budget [get_ports {ackd_*}]
set_input_delay {*}$clk_ref -min 0.0 [get_ports {ackd_*}]

# Credit return
set_output_delay {*}$clk_ref -max $north_budget [get_ports {credit_*}]
set_output_delay {*}$clk_ref -min 0.0 [get_ports {credit_*}]

# Register bus
set_input_delay {*}$clk_ref -max $north_budget [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$clk_ref -min 0.0 [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$clk_ref -max $north_budget [get_ports {reg_rvalid reg_rdata[*]}]
set_output_delay {*}$clk_ref -min 0.0 [get_ports {reg_rvalid reg_rdata[*]}]

# Channel number, reset and test
set_input_delay {*}$clk_ref -max $north_budget [get_ports {channel_id[*] rst_n}]
set_input_delay {*}$clk_ref -min 0.0 [get_ports {channel_id[*] rst_n}]
set_input_delay {*}$clk_ref -max $north_budget [get_ports {test_mode scan_in[*]}]
set_input_delay {*}$clk_ref -min 0.0 [get_ports {test_mode scan_in[*]}]
set_output_delay {*}$clk_ref -max $north_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_ref -min 0.0 [get_ports {scan_out[*]}]

# scan_en switches between shift and capture. It is timed in scan shift
# only, since functional mode holds it at 0. Of the 40 ns shift cycle the
# top takes half, for the tester's 4.0 ns at the top's port and for the
# top's part of the enable's tree, which is far longer than the north
# budget would leave. As little as 0 ns checks hold against a change right
# at the clock edge.
set scan_en_budget 20.0
set_input_delay {*}$clk_ref -max $scan_en_budget [get_ports scan_en]
set_input_delay {*}$clk_ref -min 0.0 [get_ports scan_en]

# MAC stream, south edge
set mac_budget 6.0
set_output_delay {*}$clk_ref -max $mac_budget [get_ports {mac_valid mac_data[*] mac_last}]
set_output_delay {*}$clk_ref -min 0.0 [get_ports {mac_valid mac_data[*] mac_last}]

# mac_ready drives only the load select of the two-entry output buffer, and
# that path may take 1.5 ns inside the partition. It is written as an input
# delay of the period less 1.5 ns, so setup and uncertainty come out of the
# 1.5 ns. That is tighter than the 6.0 ns MAC budget.
set_input_delay {*}$clk_ref -max [expr {$clk_period - 1.5}] [get_ports mac_ready]
set_input_delay {*}$clk_ref -min 0.0 [get_ports mac_ready]
