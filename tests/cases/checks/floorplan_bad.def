VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 600000 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 2063 BY 150 STEP 480 3780 ;
COMPONENTS 11 ;
    - u_rotated RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 800000 100000 ) E ;
    - u_edge RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20000 5000 ) N ;
    - u_front RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 300000 ) N ;
    - u_back RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 160000 ) N ;
    - flop0 sg13g2_sdfrbp_1 + PLACED ( 100320 419580 ) N ;
    - flop1 sg13g2_sdfrbp_1 + PLACED ( 600000 453600 ) N ;
    - flop2 sg13g2_sdfrbp_1 + PLACED ( 600000 461160 ) FS ;
    - u_sync.stage1$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 650000 453600 ) N ;
    - plain0 sg13g2_dfrbp_1 + PLACED ( 700000 453600 ) N ;
    - buffer0 sg13g2_buf_1 + PLACED ( 620000 453600 ) N ;
    - tie0 sg13g2_tiehi + PLACED ( 720000 453600 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 599640 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 30000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40000 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 599640 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 310000 599640 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 320000 599640 ) N ;
    - rpl_valid + NET rpl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 300000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 330000 599640 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( u_sync.stage1$_DFF_PN0_ CLK ) ( plain0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( flop0 SCE ) ( flop1 SCE ) ( flop2 SCE ) ( u_sync.stage1$_DFF_PN0_ SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - chain0_a ( flop0 Q ) ( flop1 SCD ) + USE SIGNAL ;
    - chain0_b ( flop1 Q ) ( buffer0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( buffer0 X ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop2 SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop2 Q )
      + ROUTED TopMetal1 ( 310000 470000 ) ( 310000 599640 ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_sync.stage1$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_sync.stage1$_DFF_PN0_ Q ) + USE SIGNAL ;
    - rpl_valid ( PIN rpl_valid ) ( flop0 D ) + USE SIGNAL ;
END NETS
END DESIGN
