VERSION 5.8 ;
DESIGN changed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 1 ;
    - moved sg13g2_inv_1 + PLACED ( 1440 3780 ) N ;
END COMPONENTS
END DESIGN
