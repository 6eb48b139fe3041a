VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 6 ;
    - bank0_part0 fakeregfile_32x46 + FIRM ( 6480 4860 ) N ;
    - bank1_part0 fakeregfile_32x46 + FIRM ( 12582 4860 ) N ;
    - bank2_part0 fakeregfile_32x46 + FIRM ( 30000 4870 ) E ;
    - opnd_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 19000 10000 ) N ;
    - opnd_reg_1 SDFHx1_ASAP7_75t_L + PLACED ( 40000 10000 ) N ;
    - ring_reg_0 SDFHx1_ASAP7_75t_L + PLACED ( 45000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - sin_data[0] + NET sin_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 40000 ) N ;
    - copy_rx_data[0] + NET copy_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 5000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 58920 1080 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 5000 ) ( 58920 5000 ) ;
END SPECIALNETS
END DESIGN
