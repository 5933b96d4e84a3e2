VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfe_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2376 756 ) ;
ROW ROW_0 asap7sc7p5t 108 108 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 378 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - PHY_TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 108 108 ) N ;
    - PHY_TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 108 378 ) FS ;
    - flop SDFHx1_ASAP7_75t_SL + PLACED ( 216 108 ) N ;
    - buffer BUFx2_ASAP7_75t_SL + PLACED ( 1566 108 ) N ;
    - inverter INVx1_ASAP7_75t_SL + PLACED ( 1836 108 ) N ;
    - gate AND2x2_ASAP7_75t_SL + PLACED ( 216 378 ) FS ;
    - nand NAND2x1_ASAP7_75t_R + PLACED ( 540 378 ) FS ;
    - driver INVx1_ASAP7_75t_L + PLACED ( 864 378 ) FS ;
END COMPONENTS
END DESIGN
