# rudp_sender settings, by stage

# Constraints
set sdc_func constraints/rudp_sender.func.sdc
set sdc_shift constraints/rudp_sender.shift.sdc

# Floorplan
set aspect_ratio 3.0
set partition_master rudp_channel
set partition_gap 20.0
set edge_margin 10.0
set south_rows 5
set side_margin 20.0
set macro_halo 5.0
set fifo_gap 20.0
set min_layer Metal1
set max_layer TopMetal2
set pin_hor_layer Metal3
set pin_ver_layer Metal4

# Scan: four chains on clk through the partitions, one on ring_clk
set scan_clocks {clk 4 ring_clk 1}
set block_chains 4
set scan_block_pattern u_channel*
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set test_mode_port test_mode
set sync_first_stages {*.meta*}

# Power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 37.8
set topmetal1_width 4.0
set topmetal1_pitch 60.0
set topmetal2_width 4.0
set topmetal2_pitch 60.0

# Placement
set place_density 0.50
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp sg13g2_dlygate*}
