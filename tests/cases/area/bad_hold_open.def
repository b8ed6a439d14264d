# ============================================================================
# bad_hold_open.def : hold cell whose output is on no net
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
COMPONENTS 3 ;
    - u_mem sram_case + FIXED ( 270000 210000 ) N ;
    - r\[0\] sg13g2_sdfrbpq_1 + PLACED ( 200000 200000 ) FS ;
    - hold1 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 216800 200000 ) FS ;
END COMPONENTS
NETS 1 ;
    - q0 ( r\[0\] Q ) ( hold1 A ) + USE SIGNAL ;
END NETS
END DESIGN
