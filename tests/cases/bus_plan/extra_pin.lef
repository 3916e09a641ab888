# Bad case of the bus plan: a partition pin that is no port of rudp_channel
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rudp_channel
  CLASS BLOCK ;
  SIZE 100.0 BY 100.0 ;
  PIN frag_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  10.0 99.28 10.2 100.0 ;
    END
  END frag_valid
  PIN frag_valid_through
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  10.0 0.0 10.2 0.72 ;
    END
  END frag_valid_through
END rudp_channel

END LIBRARY
