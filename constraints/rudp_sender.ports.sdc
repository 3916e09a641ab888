# rudp_sender ports and clock crossings, shared by both modes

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
set ring_ref [at_mean_arrival ring_clk]

# Intake, west edge
set_input_delay {*}$clk_ref -max 3.8 [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$clk_ref -min 0.0 [get_ports {in_valid in_data[*] in_last}]
set_output_delay {*}$clk_ref -max 3.8 [get_ports in_ready]
set_output_delay {*}$clk_ref -min 0.0 [get_ports in_ready]

# Acknowledgments, east edge
set_input_delay {*}$clk_ref -max 4.2 [get_ports {ack_valid ack_data[*] ack_last}]
set_input_delay {*}$clk_ref -min 0.0 [get_ports {ack_valid ack_data[*] ack_last}]
set_output_delay {*}$clk_ref -max 4.2 [get_ports ack_ready]
set_output_delay {*}$clk_ref -min 0.0 [get_ports ack_ready]

# MAC streams, south edge
set_input_delay {*}$clk_ref -max 5.4 [get_ports {mac*_ready}]
set_input_delay {*}$clk_ref -min 0.0 [get_ports {mac*_ready}]
set_output_delay {*}$clk_ref -max 5.4 [get_ports {mac*_valid mac*_data[*] mac*_last}]
set_output_delay {*}$clk_ref -min 0.0 [get_ports {mac*_valid mac*_data[*] mac*_last}]

# Register ring, north edge
set_input_delay {*}$ring_ref -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_ref -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_ref -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_ref -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# Test, north edge. Chains 0 to 3 shift on clk and chain 4 on ring_clk.
# test_mode reaches registers of both clocks, so it carries a delay on each.
set_input_delay {*}$clk_ref -max 4.0 [get_ports {test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$clk_ref -min 0.0 [get_ports {test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$ring_ref -max 16.0 -add_delay [get_ports test_mode]
set_input_delay {*}$ring_ref -min 0.0 -add_delay [get_ports test_mode]
set_input_delay {*}$ring_ref -max 16.0 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_ref -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$clk_ref -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$clk_ref -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$ring_ref -max 16.0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_ref -min 0.0 [get_ports {scan_out[4]}]

# scan_en is timed in scan shift only, since functional mode holds it at 0.
# The tester lowers it after the last shift edge for capture and raises it
# after the capture edge. It drives both clocks from one 40 ns cycle and
# changes scan_en at the same point of it as the scan inputs, so scan_en
# takes their 4.0 ns after either clock, and as little as 0 ns, which checks
# hold against a change right at the edge.
set_input_delay {*}$clk_ref -max 4.0 [get_ports scan_en]
set_input_delay {*}$clk_ref -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring_ref -max 4.0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_ref -min 0.0 -add_delay [get_ports scan_en]

# Resets are asserted asynchronously and released through a synchronizer in
# their own domain. Only the wire to the synchronizer is bounded, at a
# quarter of the core period, because the pins have no clock to be timed
# against. Hold is not checked on an asynchronous input.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring node crosses to the core by a four-phase request and acknowledge.
# The bundle is taken only on the synchronized flag, two destination edges
# after the flag arrives, so one core period bounds every bit of it and no
# clock latency counts. Hold across the crossing has no meaning.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
