# a routed block with one signal wire on a reserved M7 track (x = 0.976 um), the rest clear of them
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN embrasure_rf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
BLOCKAGES 11 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 2000 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 2000 ) ;
    - LAYER M7 RECT ( 384 0 ) ( 416 2000 ) ;
    - LAYER M7 RECT ( 576 0 ) ( 608 2000 ) ;
    - LAYER M7 RECT ( 768 0 ) ( 800 2000 ) ;
    - LAYER M7 RECT ( 960 0 ) ( 992 2000 ) ;
    - LAYER M7 RECT ( 1152 0 ) ( 1184 2000 ) ;
    - LAYER M7 RECT ( 1344 0 ) ( 1376 2000 ) ;
    - LAYER M7 RECT ( 1536 0 ) ( 1568 2000 ) ;
    - LAYER M7 RECT ( 1728 0 ) ( 1760 2000 ) ;
    - LAYER M7 RECT ( 1920 0 ) ( 1952 2000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 32 + SHAPE STRIPE ( 304 100 ) ( 304 1900 )
    NEW M6 0 + SHAPE STRIPE ( 304 1000 ) VIA67 ;
END SPECIALNETS
NETS 2 ;
- clear_net ( PIN clear_net ) + USE SIGNAL
  + ROUTED M7 ( 112 100 ) ( 112 1900 ) VIA67
    NEW M7 ( 1648 200 ) ( 1648 800 ) ;
- track_net ( PIN track_net ) + USE SIGNAL
  + ROUTED M6 ( 700 500 ) ( 976 500 ) VIA67
    NEW M7 ( 976 500 ) ( 976 1500 ) ;
END NETS
END DESIGN
