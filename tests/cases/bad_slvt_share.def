# ==============================================================================
# bad_slvt_share.def : placed cells with 3 of 8 in SLVT
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 11 ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
- u_product_0 FAx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- u_product_1 FAx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- u_product_2 XOR2x2_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
- u_product_3 FAx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
- u_product_4 FAx1_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
- u_select_0 AO22x1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
- u_select_1 AO22x1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
- u_result_0 SDFHx1_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
- u_macro fakeregfile_32x46 + FIXED ( 2160 540 ) N ;
END COMPONENTS
END DESIGN
