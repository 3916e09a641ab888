# Good case for the TopMetal2 spacing check: the same straps 6 um apart
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -60000 -4000 ) ( 60000 4000 )
        + FIXED ( 80000 100000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 20000 100000 ) ( 140000 100000 )
      NEW TopMetal2 0 + SHAPE STRIPE ( 30000 100000 ) TopVia2EWNS ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 20000 112000 ) ( 140000 112000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 200000 20000 ) ( 200000 280000 ) ;
END SPECIALNETS
END DESIGN
