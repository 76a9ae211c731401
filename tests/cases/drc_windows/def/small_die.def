VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN embrasure_rf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 2 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - gen_bank\[0\].u_bank.u_sram_lo.u_macro fakeram_256x128 + FIXED ( 1080 10000 ) FN ;
END COMPONENTS
END DESIGN
