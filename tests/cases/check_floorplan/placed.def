# a floorplan that breaks the rules of scripts/check_floorplan: outline, macros, keep-outs, pins, layers, reserved tracks, scan
# and threshold voltages
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN embrasure_rf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 162000 97000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- gen_bank[0].u_bank.u_sram_lo.u_macro fakeram_256x128 + FIXED ( 1080 12000 ) N ;
- gen_bank[0].u_bank.u_sram_hi.u_macro fakeram_256x128 + FIXED ( 140000 8000 ) N ;
- gen_bank[1].u_bank.u_sram_lo.u_macro fakeram_256x128 + FIXED ( 25920 12000 ) FN ;
- gen_bank[1].u_bank.u_sram_hi.u_macro fakeram_256x128 + FIXED ( 115160 8000 ) N ;
- gen_bank[2].u_bank.u_sram_lo.u_macro fakeram_256x128 + FIXED ( 47760 12000 ) FN ;
- gen_bank[2].u_bank.u_sram_hi.u_macro fakeram_256x128 + FIXED ( 90320 8000 ) N ;
- gen_bank[3].u_bank.u_sram_lo.u_macro fakeram_256x128 + FIXED ( 75600 12000 ) FN ;
- gen_bank[3].u_bank.u_sram_hi.u_macro fakeram_256x128 + FIXED ( 65480 8000 ) N ;
- u_flop_a SDFHx1_ASAP7_75t_L + PLACED ( 17900 20000 ) N ;
- u_flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 3000 ) N ;
- u_fast_gate AND2x2_ASAP7_75t_SL + PLACED ( 61000 3000 ) N ;
END COMPONENTS
PINS 5 ;
- iss_valid + NET iss_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
  + LAYER M8 ( -24 0 ) ( 24 48 )
  + PLACED ( 60000 0 ) N ;
- opr_a[0] + NET opr_a[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
  + LAYER M8 ( -24 0 ) ( 24 48 )
  + PLACED ( 20000 97000 ) N ;
- opr_a[255] + NET opr_a[255] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
  + LAYER M8 ( -24 0 ) ( 24 48 )
  + PLACED ( 20000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
  + LAYER M8 ( -24 0 ) ( 24 48 )
  + PLACED ( 0 90000 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
  + LAYER M8 ( -24 0 ) ( 24 48 )
  + PLACED ( 5000 97000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 97000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
- VDD ( * VDD )
  + ROUTED M7 32 + SHAPE STRIPE ( 208 1000 ) ( 208 96000 ) ;
END SPECIALNETS
NETS 6 ;
- iss_valid ( PIN iss_valid ) ;
- opr_a[0] ( PIN opr_a[0] ) ;
- opr_a[255] ( PIN opr_a[255] ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- clk ( PIN clk ) ;
- chain ( u_flop_a QN ) ( u_flop_b D ) ;
END NETS
END DESIGN
