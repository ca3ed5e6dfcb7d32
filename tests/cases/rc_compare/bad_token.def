VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - data_in ( PIN data_in ) ( u_buffer A ) + USE SIGNAL
      + ROUTED met2 ( 1000 5000 ) ( * 20000 ) WIDTH 300
      NEW met1 ( 1000 20000 ) ( 8000 * )
      NEW met1 ( 1000 20000 ) M1M2_PR
      NEW li1 ( 8000 20000 ) L1M1_PR ;
    - long_wire ( u_buffer X ) ( u_load A ) + USE SIGNAL
      + ROUTED met5 ( 10000 50000 ) ( 160000 * )
      NEW met4 ( 160000 50000 ) ( * 52000 ) RECT ( -100 -100 100 100 )
      NEW met4 ( 160000 50000 ) M4M5_PR
      NEW met1 TAPER ( 10000 50000 ) M1M2_PR ;
    - data_out ( PIN data_out ) ( u_load X ) + USE SIGNAL
      + ROUTED met3 ( 170000 52000 ) ( 190000 * ) ;
END NETS
END DESIGN
