# ============================================================================
# good_2_floorplan.def : pads and macro placed, scan flops swapped in
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 480000 ) ;
ROW ROW_0 CoreSite 200000 200000 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 200000 203780 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 200000 207560 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 200000 211340 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 200000 215120 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 200000 218900 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 200000 222680 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 200000 226460 N DO 250 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 200000 230240 FS DO 250 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 200000 234020 N DO 250 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_mem sram_case + FIXED ( 270000 210000 ) N ;
    - u_pad sg13g2_IOPadIn + FIXED ( 220000 0 ) N ;
    - u_bond bondpad_70x70 + FIXED ( 225000 10000 ) N ;
    - u_corner sg13g2_Corner + FIXED ( 0 0 ) N ;
    - r\[0\] sg13g2_sdfrbpq_1 ;
    - r\[1\] sg13g2_sdfrbpq_1 ;
    - r\[2\] sg13g2_sdfrbpq_1 ;
    - _1_ sg13g2_inv_1 ;
    - _2_ sg13g2_buf_1 ;
    - _3_ sg13g2_inv_1 ;
    - tie sg13g2_tielo ;
END COMPONENTS
END DESIGN
