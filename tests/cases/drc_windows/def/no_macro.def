VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN embrasure_rf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 296298 149310 ) ;
COMPONENTS 3 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - u_rdata_buf INVx1_ASAP7_75t_L + PLACED ( 20520 30240 ) FS ;
    - u_wen_buf BUFx2_ASAP7_75t_L + PLACED ( 150120 74520 ) N ;
END COMPONENTS
END DESIGN
