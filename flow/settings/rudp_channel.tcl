# rudp_channel settings, by stage

# Constraints
set sdc_func constraints/rudp_channel.func.sdc
set sdc_shift constraints/rudp_channel.shift.sdc

# Floorplan: the width is chosen by placement trials, and the height
# follows from utilization
set utilization 0.53
set die_width 1018.0
set macro_halo 5.0
set pair_channel 42.0
set pair_gap 12.0
set edge_margin 10.0
set logic_gap 20.0
set min_layer Metal1
set max_layer TopMetal1

# Scan: four chains on clk, none through hardened blocks
set scan_clocks {clk 4}
set block_chains 0
set scan_block_pattern ""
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

# Placement
set port_buffer_cell sg13g2_buf_4
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_antennanp sg13g2_dlygate*}

# A clock gate whose enable has under gate_clone_slack of setup slack after
# global placement is cloned, one clone for each leaf cluster of registers
# placed beside it, so that its lead over its registers is that of one
# buffer. Other gates keep a deeper subtree, up to 0.75 ns of lead at the
# slow corner, because each clone puts one more sink on the free-running
# tree and clocks its own latch every cycle. The limit is twice that lead,
# so that as much again stays in hand once the tree has taken its lead.
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_output GCLK
set gate_cluster_size 8
set gate_clone_slack 1.5
# The MAC output gate takes its enable from mac_ready, which arrives 1.5 ns
# before the edge. Each clone would be one more load on that net, so the
# gate drives its 33 registers alone as the RTL intends.
set clock_gates_whole {u_builder.u_mac_buffer.u_output_gate.u_cell}
# Registers that synthesis leaves ungated, as patterns of their names
# (u_unit.register*). They keep their enable multiplexer and the tree's
# mean clock, for the launch registers of paths where a gate's skew would
# cost more slack than the path has. The builder's slot register loads once
# a datagram and launches the partition's hardest path, into the checksum
# registers that load every word. Behind its gate it reached the clock
# about 0.11 ns after them at the slow corner.
set ungated_registers {u_builder.slot*}

# scan_en's tree: groups of the kit's fanout limit, no load more than 1 mm
# from its driver, and sizes for 0.5 ns of slew at the slow corner on the
# placement estimate. Sign-off's extraction at that corner reads the
# routed tree's slowest nets up to 1.2 times higher, which leaves about
# 0.6 ns against the 1.0 ns limit. At 2 mm the port buffer's own net,
# over 1.1 mm long, stays above 0.5 ns at the largest buffer.
set scan_enable_fanout 8
set scan_enable_reach 1000.0
set scan_enable_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_slew 0.5

# Spare cells, created after global placement: the mix of one cluster
# (name, cell, count), its tie cell and the tie's fanout limit. Inputs are
# tied low and the flop sits on the core clock, held in reset.
set spare_mix {
  nand2 sg13g2_nand2_2 2
  nor2  sg13g2_nor2_2  2
  inv   sg13g2_inv_2   2
  and2  sg13g2_and2_2  1
  or2   sg13g2_or2_2   1
  xor2  sg13g2_xor2_1  1
  mux2  sg13g2_mux2_1  1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  buf   sg13g2_buf_4   1
  flop  sg13g2_sdfrbpq_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_clock clk

# About 2% of the logic cells, spread over the logic band north of the
# SRAM column and the east column in proportion to the logic in each
set spare_clusters 14

# Clock tree: the kit's fanout limit of 8 binds the tree too. SRAM clocks
# lead the registers, and hold into the SRAMs keeps a margin.
set cts_cluster_size 8
set cts_max_skew 0.15
# The tree's slew target, a little under the constraints' clock path
# limit of 0.23 ns, for sign-off's higher RC on the trunk
set cts_max_slew 0.22
set sram_clock_lead 0.5
set sram_clock_buffer sg13g2_buf_8
set sram_buffer_delay 0.12
set clock_wire_delay 0.0002
set sram_tap_tries 12
set sram_lead_tolerance 0.05
# SRAM clock taps at most 0.18 ns of slew on the placement estimate
set sram_tap_slew 0.18
set setup_uncertainty 0.25
set hold_uncertainty 0.05
set sram_hold_margin 0.1

# Repair after the tree
set setup_margin 0.05
set hold_margin 0.03

# Global route: capacity kept back on the crowded lower layers
set layer_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set diode_cell sg13g2_antennanp

# Detailed route and fill, no decap cells
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# Post-route repair on the extracted layout. The partition's inputs come
# from the top's registers and stations, which the top times flat.
set eco_setup_margin 0.0
set eco_hold_margin 0.0
set eco_hold_rebuild 0
# Slew and load keep 15% in hand, set while the flow still extracted at
# nominal RC against sign-off's 12% more at the slow corner
set eco_slew_margin 15
set eco_cap_margin 15
# Clock trees to 0.19 ns at the flow's extraction, which sign-off's slow
# corner read up to 1.22 times higher while the flow extracted at nominal
set clock_eco_slew 0.19
# A clock load still over this after the driver's largest size gets a
# repeater halfway along its wire, under the 0.23 ns clock path limit
set clock_repeat_slew 0.21

# The partition's gated groups stay as the tree builds them
set gate_balance 0

# test_mode's tree to 0.6 ns there, against the 1.0 ns data limit. Its
# long nets read up to 1.3 times higher at sign-off's slow corner than on
# the flow's extraction (u_channel0/test_mode: 0.84 against 1.095 ns in
# run release-6, which failed the limit at 0.8 here).
set test_mode_eco_slew 0.6
set port_hold_inputs {}
set port_hold_margin 0.0
set scan_enable_clocks {clk}
set scan_enable_hold_margin 0.0
# Sign-off's slow corner reads the tree's slowest nets up to 1.16 times
# higher than the flow's extraction
set scan_enable_eco_slew 0.52
