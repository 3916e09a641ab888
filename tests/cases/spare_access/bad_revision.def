# Spare access case: a foreign Metal2 wire over the revision cell's open output
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_access_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 3 ;
    - spare_c00_nand2_0 sg13g2_nand2_2 + FIXED ( 10080 10080 ) N ;
    - spare_c00_tie_0 sg13g2_tielo + FIXED ( 12960 10080 ) N ;
    - u_revision.g_bit[0].u_high sg13g2_tiehi + FIXED ( 20160 10080 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_c00_tie_0_net ( spare_c00_tie_0 L_LO ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B ) + USE SIGNAL
      + ROUTED Metal2 ( 14400 10900 ) ( * 12100 )
      NEW Metal3 ( 12000 12100 ) ( 14400 * )
      NEW Metal3 ( 11040 11700 ) ( 12000 * )
      NEW Metal3 ( 12000 11700 ) ( * 12100 )
      NEW Metal1 ( 14400 10900 ) Via1_YX
      NEW Metal2 ( 14400 12100 ) Via2_YX
      NEW Metal1 ( 12000 12100 ) Via1_YX
      NEW Metal2 ( 12000 12100 ) Via2_YX
      NEW Metal1 ( 11040 11700 ) Via1_YX
      NEW Metal2 ( 11040 11700 ) Via2_YX ;
    - revision_bit_0 ( u_revision.g_bit[0].u_high L_HI ) + USE SIGNAL ;
    - u_logic.data + USE SIGNAL
      + ROUTED Metal2 ( 21600 9000 ) ( * 14000 ) ;
END NETS
END DESIGN
