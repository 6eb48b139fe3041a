# ==============================================================================
# bad_pin_order.def : cluster pins, one of them never placed
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -2000 -144 ) ( 2000 144 )
        + FIXED ( 2160 1080 ) N ;
    - sin_data[0] + NET sin_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 540 ) N ;
    - bist_done + NET bist_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1080 2118 ) N ;
    - sout_data[0] + NET sout_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
END DESIGN
