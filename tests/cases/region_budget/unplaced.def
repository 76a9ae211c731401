VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN embrasure_rf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 99900 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1812 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 1080 98550 FS DO 1812 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - gen_bank\[0\].u_bank.u_sram_lo.u_macro fakeram_256x128 + FIXED ( 1080 14784 ) FN ;
    - gen_bank\[0\].u_bank.u_sram_hi.u_macro fakeram_256x128 + FIXED ( 82188 14784 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1188 1080 ) N ;
    - u_dispatch.gen_lane\[0\].entry0_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 30024 1080 ) N ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 31428 1080 ) N ;
    - u_alu_port.gen_lane\[0\].head_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50004 1350 ) FS ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 51408 1350 ) FS ;
    - _100_ AO221x1_ASAP7_75t_L + PLACED ( 40014 5400 ) N ;
    - _101_ BUFx2_ASAP7_75t_L + PLACED ( 60048 5400 ) N ;
    - gen_collector\[0\].u_collector.gen_slot\[0\].gen_lane\[0\].lane_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 45036 8100 ) N ;
    - gen_collector\[0\].u_collector.state_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50004 39960 ) N ;
    - hold1 HB1xp67_ASAP7_75t_L + PLACED ( 52002 39960 ) N ;
    - _102_ NAND2x1_ASAP7_75t_L + PLACED ( 54000 39960 ) N ;
    - spare_0_0_invx1_0 INVx1_ASAP7_75t_L + PLACED ( 10044 8100 ) N ;
    - _103_ BUFx2_ASAP7_75t_L + PLACED ( 21006 30240 ) N ;
    - _104_ INVx1_ASAP7_75t_L + UNPLACED ;
END COMPONENTS
PINS 2 ;
    - opr_a[0] + NET opr_a[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30996 42 ) N ;
    - alu_wb_data[0] + NET alu_wb_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51012 42 ) N ;
END PINS
NETS 13 ;
    - _000_ ( gen_bank\[0\].u_bank.u_sram_lo.u_macro rd_out[0] ) ( _100_ A1 ) + USE SIGNAL ;
    - _001_ ( _101_ Y ) ( _100_ A2 ) + USE SIGNAL ;
    - _002_ ( gen_collector\[0\].u_collector.state_q\[0\]$_DFF_P_ QN ) ( _101_ A ) + USE SIGNAL ;
    - _003_ ( u_alu_port.gen_lane\[0\].head_q\[0\]$_DFF_P_ QN ) ( _100_ B1 ) + USE SIGNAL ;
    - _004_ ( _100_ Y ) ( gen_collector\[0\].u_collector.gen_slot\[0\].gen_lane\[0\].lane_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _005_ ( gen_collector\[0\].u_collector.gen_slot\[0\].gen_lane\[0\].lane_q\[0\]$_DFF_P_ QN )
      ( u_dispatch.gen_lane\[0\].entry0_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _006_ ( u_dispatch.gen_lane\[0\].entry0_q\[0\]$_DFF_P_ QN ) ( output1 A ) + USE SIGNAL ;
    - opr_a[0] ( PIN opr_a[0] ) ( output1 Y ) + USE SIGNAL ;
    - alu_wb_data[0] ( PIN alu_wb_data[0] ) ( input1 A ) + USE SIGNAL ;
    - _007_ ( input1 Y ) ( u_alu_port.gen_lane\[0\].head_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _008_ ( _102_ Y ) ( hold1 A ) + USE SIGNAL ;
    - _009_ ( hold1 Y ) ( gen_collector\[0\].u_collector.state_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _010_ ( _103_ Y ) ( gen_bank\[0\].u_bank.u_sram_lo.u_macro addr_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
