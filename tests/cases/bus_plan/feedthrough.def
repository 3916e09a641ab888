# Bad case of the bus plan: a buffer joins an input pin of the partition to an output pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rudp_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
    - pass_buffer sg13g2_buf_2 + PLACED ( 50000 50000 ) N ;
END COMPONENTS
PINS 2 ;
    - frag_valid + NET frag_valid + DIRECTION INPUT + USE SIGNAL ;
    - credit_valid + NET credit_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - frag_valid ( PIN frag_valid ) ( pass_buffer A ) + USE SIGNAL ;
    - credit_valid ( PIN credit_valid ) ( pass_buffer X ) + USE SIGNAL ;
END NETS
END DESIGN
