VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 200160 200340 N DO 1250 BY 158 STEP 480 3780 ;
COMPONENTS 2 ;
    - u_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 300000 300000 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 700320 700560 ) N ;
END COMPONENTS
END DESIGN
