VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 3 ;
    - u_drive sg13g2_inv_2 + PLACED ( 4800 3780 ) N ;
    - u_load sg13g2_nand2_2 + PLACED ( 19200 3780 ) N ;
    - spare_c00_nand2_0 sg13g2_nand2_2 + FIXED ( 28800 7560 ) FS ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 5040 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 ) ;
END SPECIALNETS
NETS 3 ;
    - data_in ( PIN data_in ) ( u_drive A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 5460 ) ( 5280 * )
      NEW Metal2 ( 5280 5040 ) ( * 4620 )
      NEW Metal2 ( 5280 5040 ) Via2_YX
      NEW Metal1 ( 5280 4620 ) Via1_XY ;
    - mid ( u_drive Y ) ( u_load A ) ( spare_c00_nand2_0 B ) + USE SIGNAL
      + ROUTED Metal2 ( 5760 4620 ) ( * 6300 )
      NEW Metal3 ( 5760 6300 ) ( 29280 * )
      NEW Metal2 ( 19680 6300 ) ( * 4620 )
      NEW Metal2 ( 5760 6300 ) Via2_YX
      NEW Metal2 ( 19680 6300 ) Via2_YX ;
    - spare_c00_tie_0 ( spare_c00_nand2_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
