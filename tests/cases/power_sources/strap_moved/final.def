VERSION 5.8 ;
DESIGN strap_moved ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -48000 -2000 ) ( 48000 2000 )
        + LAYER TopMetal2 ( -48000 28000 ) ( 48000 32000 )
        + FIXED ( 50000 10000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -48000 -2000 ) ( 48000 2000 )
        + FIXED ( 50000 25000 ) N ;
END PINS
END DESIGN
