VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 9 ;
    - hold1 sg13g2_buf_1 + PLACED ( 10080 3780 ) N ;
    - hold2 sg13g2_buf_1 + PLACED ( 20160 3780 ) N ;
    - u_lane/hold3 sg13g2_buf_1 + PLACED ( 30240 3780 ) N ;
    - delay0 sg13g2_dlygate4sd3_1 + PLACED ( 40320 3780 ) N ;
    - flop0 sg13g2_sdfrbp_1 + PLACED ( 10080 7560 ) FS ;
    - flop1 sg13g2_sdfrbp_1 + PLACED ( 40320 7560 ) FS ;
    - gate0 sg13g2_nand2_1 + PLACED ( 10080 11340 ) N ;
    - holder0 sg13g2_buf_1 + PLACED ( 20160 11340 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 50400 3780 ) N ;
END COMPONENTS
END DESIGN
