VERSION 5.8 ;
DESIGN rudp_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1018080 1001700 ) ;
END DESIGN
