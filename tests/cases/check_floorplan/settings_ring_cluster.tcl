# Settings for a bad case of the floorplan check: those of the good case, but
# with the top's rule of a spare cluster in the ring region, where the good
# case has none

set utilization 0.00274
set macro_halo 5.0
set pair_channel 42.0
set min_layer Metal1
set max_layer TopMetal1
set scan_clocks {clk 4}
set sync_first_stages {*.meta*}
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
set spare_region_clusters {ring_side_region 1}
set spare_band_clusters 1
set revision_unit u_revision
