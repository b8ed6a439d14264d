# ============================================================================
# good_3_place.def : placed, one hold cell and a diode, no nets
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
COMPONENTS 18 ;
    - u_mem sram_case + FIXED ( 270000 210000 ) N ;
    - u_pad sg13g2_IOPadIn + FIXED ( 220000 0 ) N ;
    - u_bond bondpad_70x70 + FIXED ( 225000 10000 ) N ;
    - u_corner sg13g2_Corner + FIXED ( 0 0 ) N ;
    - r\[0\] sg13g2_sdfrbpq_1 + PLACED ( 200000 200000 ) FS ;
    - r\[1\] sg13g2_sdfrbpq_1 + PLACED ( 200000 203780 ) N ;
    - r\[2\] sg13g2_sdfrbpq_1 + PLACED ( 200000 207560 ) FS ;
    - _1_ sg13g2_inv_1 + PLACED ( 216800 200000 ) FS ;
    - _2_ sg13g2_buf_1 + PLACED ( 216800 203780 ) N ;
    - _3_ sg13g2_inv_1 + PLACED ( 216800 207560 ) FS ;
    - tie sg13g2_tielo + PLACED ( 218720 203780 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 220640 200000 ) FS ;
    - ANTENNA_1 sg13g2_antennanp + SOURCE DIST + PLACED ( 224960 200000 ) FS ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 226400 200000 ) FS ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 227360 200000 ) FS ;
    - FILLER_1_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 220640 203780 ) N ;
    - FILLER_1_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 221600 203780 ) N ;
    - FILLER_2_0 sg13g2_decap_4 + SOURCE DIST + PLACED ( 218240 207560 ) FS ;
END COMPONENTS
END DESIGN
