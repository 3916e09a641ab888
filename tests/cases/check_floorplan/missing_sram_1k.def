VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rudp_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 1009260 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 994140 N DO 2042 BY 1 STEP 480 0 ;
TRACKS X 480 DO 2084 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 2403 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 2084 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 2403 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 2084 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 2403 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 2084 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 2403 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 2084 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 2403 STEP 420 LAYER Metal5 ;
REGIONS 1 ;
    - ring_side_region ( 790080 700000 ) ( 990080 800000 ) ;
END REGIONS
COMPONENTS 46 ;
    - u_logic.stage_0 sg13g2_sdfrbpq_1 + PLACED ( 760320 496440 ) FS ;
    - u_logic.stage_1 sg13g2_sdfrbpq_1 + PLACED ( 780480 500220 ) N ;
    - u_logic.stage_2 sg13g2_sdfrbpq_1 + PLACED ( 800640 496440 ) FS ;
    - u_logic.stage_3 sg13g2_sdfrbpq_1 + PLACED ( 820800 500220 ) N ;
    - u_logic.stage_4 sg13g2_sdfrbpq_1 + PLACED ( 840960 496440 ) FS ;
    - u_logic.stage_5 sg13g2_sdfrbpq_1 + PLACED ( 861120 500220 ) N ;
    - u_logic.stage_6 sg13g2_sdfrbpq_1 + PLACED ( 881280 496440 ) FS ;
    - u_logic.stage_7 sg13g2_sdfrbpq_1 + PLACED ( 901440 500220 ) N ;
    - spare_c00_tie_0 sg13g2_tielo + FIXED ( 850080 600600 ) N ;
    - spare_c00_nand2_0 sg13g2_nand2_2 + FIXED ( 852000 600600 ) N ;
    - spare_c00_nand2_1 sg13g2_nand2_2 + FIXED ( 854880 600600 ) N ;
    - spare_c00_nor2_0 sg13g2_nor2_2 + FIXED ( 857760 600600 ) N ;
    - spare_c00_nor2_1 sg13g2_nor2_2 + FIXED ( 860640 600600 ) N ;
    - spare_c00_inv_0 sg13g2_inv_2 + FIXED ( 863520 600600 ) N ;
    - spare_c00_inv_1 sg13g2_inv_2 + FIXED ( 865440 600600 ) N ;
    - spare_c00_tie_1 sg13g2_tielo + FIXED ( 867360 600600 ) N ;
    - spare_c00_and2_0 sg13g2_and2_2 + FIXED ( 869280 600600 ) N ;
    - spare_c00_or2_0 sg13g2_or2_2 + FIXED ( 872160 600600 ) N ;
    - spare_c00_xor2_0 sg13g2_xor2_1 + FIXED ( 850080 604380 ) FS ;
    - spare_c00_tie_2 sg13g2_tielo + FIXED ( 853920 604380 ) FS ;
    - spare_c00_mux2_0 sg13g2_mux2_1 + FIXED ( 855840 604380 ) FS ;
    - spare_c00_a21oi_0 sg13g2_a21oi_1 + FIXED ( 860640 604380 ) FS ;
    - spare_c00_o21ai_0 sg13g2_o21ai_1 + FIXED ( 863040 604380 ) FS ;
    - spare_c00_tie_3 sg13g2_tielo + FIXED ( 865440 604380 ) FS ;
    - spare_c00_buf_0 sg13g2_buf_4 + FIXED ( 867360 604380 ) FS ;
    - spare_c00_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 850080 608160 ) N ;
    - u_revision.g_bit\[0\].u_high sg13g2_tiehi + FIXED ( 800160 720720 ) FS ;
    - u_revision.g_bit\[0\].u_low sg13g2_tielo + FIXED ( 800160 710640 ) N ;
    - u_revision.g_bit\[1\].u_high sg13g2_tiehi + FIXED ( 804000 720720 ) FS ;
    - u_revision.g_bit\[1\].u_low sg13g2_tielo + FIXED ( 804000 710640 ) N ;
    - u_revision.g_bit\[2\].u_high sg13g2_tiehi + FIXED ( 807840 720720 ) FS ;
    - u_revision.g_bit\[2\].u_low sg13g2_tielo + FIXED ( 807840 710640 ) N ;
    - u_revision.g_bit\[3\].u_high sg13g2_tiehi + FIXED ( 811680 720720 ) FS ;
    - u_revision.g_bit\[3\].u_low sg13g2_tielo + FIXED ( 811680 710640 ) N ;
    - u_revision.g_bit\[4\].u_high sg13g2_tiehi + FIXED ( 815520 720720 ) FS ;
    - u_revision.g_bit\[4\].u_low sg13g2_tielo + FIXED ( 815520 710640 ) N ;
    - u_revision.g_bit\[5\].u_high sg13g2_tiehi + FIXED ( 819360 720720 ) FS ;
    - u_revision.g_bit\[5\].u_low sg13g2_tielo + FIXED ( 819360 710640 ) N ;
    - u_revision.g_bit\[6\].u_high sg13g2_tiehi + FIXED ( 823200 720720 ) FS ;
    - u_revision.g_bit\[6\].u_low sg13g2_tielo + FIXED ( 823200 710640 ) N ;
    - u_revision.g_bit\[7\].u_high sg13g2_tiehi + FIXED ( 827040 720720 ) FS ;
    - u_revision.g_bit\[7\].u_low sg13g2_tielo + FIXED ( 827040 710640 ) N ;
    - u_ring_node.revision_and_0 sg13g2_and2_1 + PLACED ( 820320 740880 ) N ;
    - u_ring_node.revision_and_1 sg13g2_and2_1 + PLACED ( 829920 740880 ) N ;
    - u_ring_node.revision_and_2 sg13g2_and2_1 + PLACED ( 839520 740880 ) N ;
    - u_ring_node.revision_and_3 sg13g2_and2_1 + PLACED ( 849120 740880 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 800160 1008900 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 802080 1008900 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 810240 1008900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 830400 1008900 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 812160 1008900 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 832320 1008900 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 814080 1008900 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 834240 1008900 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 816000 1008900 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 836160 1008900 ) N ;
    - mac_valid + NET mac_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 900480 360 ) N ;
END PINS
NETS 35 ;
    - clk ( PIN clk ) ( u_logic.stage_0 CLK ) ( u_logic.stage_1 CLK ) ( u_logic.stage_2 CLK ) ( u_logic.stage_3 CLK ) ( u_logic.stage_4 CLK ) ( u_logic.stage_5 CLK ) ( u_logic.stage_6 CLK ) ( u_logic.stage_7 CLK ) ( spare_c00_flop_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_logic.stage_0 SCE ) ( u_logic.stage_1 SCE ) ( u_logic.stage_2 SCE ) ( u_logic.stage_3 SCE ) ( u_logic.stage_4 SCE ) ( u_logic.stage_5 SCE ) ( u_logic.stage_6 SCE ) ( u_logic.stage_7 SCE ) + USE SIGNAL ;
    - mac_valid ( PIN mac_valid ) ( u_logic.stage_0 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_logic.stage_0 SCD ) + USE SIGNAL ;
    - chain_0 ( u_logic.stage_0 Q ) ( u_logic.stage_1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_logic.stage_1 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_logic.stage_2 SCD ) + USE SIGNAL ;
    - chain_1 ( u_logic.stage_2 Q ) ( u_logic.stage_3 SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_logic.stage_3 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_logic.stage_4 SCD ) + USE SIGNAL ;
    - chain_2 ( u_logic.stage_4 Q ) ( u_logic.stage_5 SCD ) + USE SIGNAL ;
    - scan_out[2] ( u_logic.stage_5 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_logic.stage_6 SCD ) + USE SIGNAL ;
    - chain_3 ( u_logic.stage_6 Q ) ( u_logic.stage_7 SCD ) + USE SIGNAL ;
    - scan_out[3] ( u_logic.stage_7 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - spare_c00_tie_0_net ( spare_c00_tie_0 L_LO ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) ( spare_c00_nand2_1 A ) ( spare_c00_nand2_1 B ) ( spare_c00_nor2_0 A ) ( spare_c00_nor2_0 B ) ( spare_c00_nor2_1 A ) ( spare_c00_nor2_1 B ) + USE SIGNAL ;
    - spare_c00_tie_1_net ( spare_c00_tie_1 L_LO ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A ) ( spare_c00_and2_0 A ) ( spare_c00_and2_0 B ) ( spare_c00_or2_0 A ) ( spare_c00_or2_0 B ) ( spare_c00_xor2_0 A ) ( spare_c00_xor2_0 B ) + USE SIGNAL ;
    - spare_c00_tie_2_net ( spare_c00_tie_2 L_LO ) ( spare_c00_mux2_0 A0 ) ( spare_c00_mux2_0 A1 ) ( spare_c00_mux2_0 S ) ( spare_c00_a21oi_0 A1 ) ( spare_c00_a21oi_0 A2 ) ( spare_c00_a21oi_0 B1 ) ( spare_c00_o21ai_0 A1 ) ( spare_c00_o21ai_0 A2 ) + USE SIGNAL ;
    - spare_c00_tie_3_net ( spare_c00_tie_3 L_LO ) ( spare_c00_o21ai_0 B1 ) ( spare_c00_buf_0 A ) ( spare_c00_flop_0 D ) ( spare_c00_flop_0 SCD ) ( spare_c00_flop_0 SCE ) ( spare_c00_flop_0 RESET_B ) + USE SIGNAL ;
    - revision_low\[0\] ( u_revision.g_bit\[0\].u_low L_LO ) ( u_ring_node.revision_and_0 A ) + USE SIGNAL ;
    - revision_high\[0\] ( u_revision.g_bit\[0\].u_high L_HI ) + USE SIGNAL ;
    - revision_low\[1\] ( u_revision.g_bit\[1\].u_low L_LO ) ( u_ring_node.revision_and_0 B ) + USE SIGNAL ;
    - revision_high\[1\] ( u_revision.g_bit\[1\].u_high L_HI ) + USE SIGNAL ;
    - revision_low\[2\] ( u_revision.g_bit\[2\].u_low L_LO ) ( u_ring_node.revision_and_1 A ) + USE SIGNAL ;
    - revision_high\[2\] ( u_revision.g_bit\[2\].u_high L_HI ) + USE SIGNAL ;
    - revision_low\[3\] ( u_revision.g_bit\[3\].u_low L_LO ) ( u_ring_node.revision_and_1 B ) + USE SIGNAL ;
    - revision_high\[3\] ( u_revision.g_bit\[3\].u_high L_HI ) + USE SIGNAL ;
    - revision_low\[4\] ( u_revision.g_bit\[4\].u_low L_LO ) ( u_ring_node.revision_and_2 A ) + USE SIGNAL ;
    - revision_high\[4\] ( u_revision.g_bit\[4\].u_high L_HI ) + USE SIGNAL ;
    - revision_low\[5\] ( u_revision.g_bit\[5\].u_low L_LO ) ( u_ring_node.revision_and_2 B ) + USE SIGNAL ;
    - revision_high\[5\] ( u_revision.g_bit\[5\].u_high L_HI ) + USE SIGNAL ;
    - revision_low\[6\] ( u_revision.g_bit\[6\].u_low L_LO ) ( u_ring_node.revision_and_3 A ) + USE SIGNAL ;
    - revision_high\[6\] ( u_revision.g_bit\[6\].u_high L_HI ) + USE SIGNAL ;
    - revision_low\[7\] ( u_revision.g_bit\[7\].u_low L_LO ) ( u_ring_node.revision_and_3 B ) + USE SIGNAL ;
    - revision_high\[7\] ( u_revision.g_bit\[7\].u_high L_HI ) + USE SIGNAL ;
END NETS
GROUPS 2 ;
    - u_ring_node u_ring_node.* + REGION ring_side_region ;
    - u_revision u_revision.* + REGION ring_side_region ;
END GROUPS
END DESIGN
