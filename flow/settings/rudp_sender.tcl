# rudp_sender settings, by stage

# Constraints
set sdc_func constraints/rudp_sender.func.sdc
set sdc_shift constraints/rudp_sender.shift.sdc

# Floorplan: the strip's height and the FIFO macros' site are chosen by
# placement and global-route trials
set aspect_ratio 3.0
set strip_height 300.0
set fifo_site corner
set partition_master rudp_channel
set partition_gap 20.0
set edge_margin 10.0
set south_rows 5
set side_margin 20.0
set macro_halo 5.0
set fifo_gap 20.0
set fifo_side_width 300.0
set ack_side_width 300.0
set ring_box_width 400.0
set ring_box_height 120.0
set ring_pin_span 200.0
# The revision number's tie cells, two a bit, kept and held with the ring node
set revision_unit u_revision
# Bus stations: cells, where the source's logic goes, the partition pin
# that the bus reaches, and the partitions it serves
set bus_stations {
  u_fragment_station fifo frag_valid   {0 1 2 3}
  u_ack_station      east ackd_valid   {0 1 2 3}
  u_register_station ring reg_valid    {0 1 2 3}
  u_credit_station0  fifo credit_valid {0}
  u_credit_station1  fifo credit_valid {1}
  u_credit_station2  fifo credit_valid {2}
  u_credit_station3  fifo credit_valid {3}
  u_answer_station0  ring reg_rvalid   {0}
  u_answer_station1  ring reg_rvalid   {1}
  u_answer_station2  ring reg_rvalid   {2}
  u_answer_station3  ring reg_rvalid   {3}
}
set station_box_width 400.0
set station_box_height 60.0
set row_cut_pitch 250.0
set row_cut_width 4.8
set min_layer Metal1
set max_layer TopMetal2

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
set port_buffer_cell sg13g2_buf_4
set place_density 0.50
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
set clock_gates_whole {}
# Registers that synthesis leaves ungated, as patterns of their names
# (u_unit.register*). They keep their enable multiplexer and the tree's
# mean clock, for the launch registers of paths where a gate's skew would
# cost more slack than the path has.
set ungated_registers {}

# scan_en's tree as in the partition, but with repeaters every 1 mm. Its
# first net runs about 1.3 mm along the strip to each side of the port,
# and that wire alone gives 0.65 ns at the placement estimate, more than
# the 0.5 ns target.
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

# Two clusters in each unit's region and one in each band of bus stations
set spare_region_clusters {fifo_side_region 2 ack_side_region 2 ring_side_region 2}
set spare_band_clusters 1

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
set hold_margin 0.1

# Global route: capacity kept back on the crowded lower layers
set layer_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
set diode_cell sg13g2_antennanp
# The layer above the partitions' own, kept free of the top's signals there
set partition_cover_layer TopMetal2

# Detailed route and fill, no decap cells
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# Post-route repair on the extracted layout. Registers behind the
# neighbours' inputs are to keep the SRAM inputs' 0.1 ns of hold margin in
# flat timing, which reads these paths about 0.08 ns tighter than the top
# alone because its reference is the mean arrival over every register of
# both levels, so the top keeps 0.2 ns. Until release 1.3 the flow
# extracted at nominal RC, and sign-off's slow corner reads 12% more
# capacitance, which on the top's long wires read setup 0.34 to 0.44 ns
# worse (runs scanen-0 and spares-1), so setup, slew and load keep a
# margin here, kept as it was now that the flow reads sign-off's RC. The intake's
# in_ready path read 0.42 to 0.55 ns worse (runs g1-limits-3 and
# access-1), which a margin of 0.3 ns left failing.
set eco_setup_margin 0.5
# Hold is rebuilt after routing with a margin, because flat timing reads
# the top's output holds up to 0.05 ns tighter than the top alone
# (ack_ready at -0.001 ns in a trial of release 1.4 with none)
set eco_hold_margin 0.05
# Hold buffers of the tree and global routing stages are taken out after
# the clock balance on the extracted wires, and hold is repaired afresh
set eco_hold_rebuild 1
# Slew keeps 25% of the limit, because the top's long nets read up to 1.3
# times higher at sign-off's slow corner (a repair buffer's input at
# 1.002 ns against the 1.0 ns data limit with 15%, run int-3)
set eco_slew_margin 25
set eco_cap_margin 15
# Clock trees to 0.19 ns at the flow's extraction, which sign-off's slow
# corner read up to 1.22 times higher while the flow extracted at nominal
set clock_eco_slew 0.19
# A clock load still over this after the driver's largest size gets a
# repeater halfway along its wire, under the 0.23 ns clock path limit
set clock_repeat_slew 0.21
# test_mode's tree to 0.6 ns there, against the 1.0 ns data limit. Its
# long nets read up to 1.3 times higher at sign-off's slow corner than on
# the flow's extraction (u_channel0/test_mode: 0.84 against 1.095 ns in
# run release-6, which failed the limit at 0.8 here).
set test_mode_eco_slew 0.6
set port_hold_inputs {in_valid in_data[*] in_last ack_valid ack_data[*] ack_last mac*_ready}
set port_hold_margin 0.2
# scan_en's paths into the top's flops read tighter flat than at the top
# alone, for the same reason. They need no margin in this stage, because
# the repair only resizes the enable's tree, and the tree's own depth
# gives them over 0.6 ns of hold at the fast corner either way.
set scan_enable_clocks {clk ring_clk}
set scan_enable_hold_margin 0.0
set scan_enable_eco_slew 0.52

# Clock balance of the partitions' registers to the top's own, at the tree
# and after routing. Each buffer in front of a partition's clock pin takes
# the size that lands closest. Sizes under 4 are left out, because their
# slower edge at the pin adds up to 0.03 ns inside the partition, which the
# latency of its timing view does not show.
set clock_balance_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_balance_limit 6
set clock_balance_tolerance 0.04
# Gated groups more than gate_balance_tolerance off the top's mean after
# routing are moved: a late gate to a net of the tree within
# gate_balance_reach that comes up to gate_balance_lead too early, with
# balance buffers for the rest, and an early one behind balance buffers
set gate_balance 1
set gate_balance_tolerance 0.04
set gate_balance_reach 250
set gate_balance_lead 0.2
# The gated groups, 1,504 of the top's 1,613 registers, aim at the top's
# own mean of release 1.3 at the slow and fast corners, which the chip
# balances to (and 1.459 ns at typical), within 0.05 ns. The tree as built
# moves that mean by up to 0.17 ns between close builds, and scales by 2.37
# to 2.51 from the fast corner to the slow one, where balance buffers scale
# by about 2.4, so the aim sits as far inside the window at both corners.
# An empty hand-off aims them at the mean as built.
set gate_balance_handoff {2.365 0.942}
set gate_balance_ratio 2.4
