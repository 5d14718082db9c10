VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nerja_egs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 226000 ) ( 113000 226000 ) ( 113000 113000 ) ( 226000 113000 ) ( 226000 0 ) ;
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 40524 300 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 112700 114972 ) N ;
- map_req_valid + NET map_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 114972 112700 ) N ;
- enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -300 -12 ) ( 300 12 )
        + FIXED ( 300 109500 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + FIXED ( 77964 300 ) N ;
END PINS
END DESIGN
