# ============================================================================
# good_7_final.def : routed, hold cells into the macro and elsewhere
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
COMPONENTS 24 ;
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
    - hold2 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 222560 203780 ) N ;
    - rebuffer3 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 224480 203780 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 226880 203780 ) N ;
    - hold4 sg13g2_dlygate4sd1_1 + SOURCE TIMING + PLACED ( 220160 207560 ) FS ;
    - hold5 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 224000 207560 ) FS ;
    - mosi_capture_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 225920 207560 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( u_pad pad ) + USE SIGNAL ;
    - clk_core ( u_pad p2c ) ( _2_ A ) + USE CLOCK
      + ROUTED Metal2 ( 221760 180000 ) ( * 205000 ) ;
    - clk_leaf ( _2_ X ) ( r\[0\] CLK ) ( r\[1\] CLK ) ( r\[2\] CLK ) ( u_mem A_CLK ) + USE CLOCK
      + ROUTED Metal2 ( 217760 205000 ) ( * 201000 )
      NEW Metal3 ( 217760 205000 ) ( 275000 * ) ;
    - low ( tie L_LO ) ( r\[0\] SCE ) ( r\[1\] SCE ) ( r\[2\] SCE ) ( r\[0\] RESET_B ) ( r\[1\] RESET_B ) ( r\[2\] RESET_B ) + USE SIGNAL ;
    - q0 ( r\[0\] Q ) ( hold1 A ) ( _1_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 210000 201000 ) ( * 220000 ) ;
    - addr ( hold1 X ) ( u_mem A_ADDR[0] ) + USE SIGNAL
      + ROUTED Metal2 ( 224000 201000 ) ( * 215000 )
      NEW Metal3 ( 224000 215000 ) ( 271000 * ) ;
    - q1 ( r\[1\] Q ) ( hold2 A ) ( r\[0\] SCD ) + USE SIGNAL ;
    - held ( hold2 X ) ( rebuffer3 A ) + USE SIGNAL ;
    - buffered ( rebuffer3 X ) ( hold3 A ) + USE SIGNAL ;
    - din ( hold3 X ) ( u_mem A_DIN[0] ) ( ANTENNA_1 A ) + USE SIGNAL ;
    - dout ( u_mem A_DOUT[0] ) ( hold4 A ) + USE SIGNAL ;
    - capture ( hold4 X ) ( r\[2\] D ) + USE SIGNAL ;
    - q2 ( r\[2\] Q ) ( hold5 A ) ( r\[1\] SCD ) ( r\[2\] SCD ) + USE SIGNAL ;
    - enable_n ( hold5 X ) ( _3_ A ) + USE SIGNAL ;
    - enable ( _3_ Y ) ( u_mem A_MEN ) + USE SIGNAL ;
END NETS
END DESIGN
