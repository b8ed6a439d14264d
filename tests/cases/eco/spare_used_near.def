# ============================================================================
# spare_used_near.def : spare_used.v placed, both spare groups beside the logic
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 35 ;
    - ra$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 98280 ) N ;
    - rb$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 109620 ) N ;
    - rc$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 120960 ) N ;
    - rd$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 60000 128520 ) N ;
    - rebuffer5 sg13g2_inv_1 + PLACED ( 90240 98280 ) N ;
    - _1_ sg13g2_nand2b_1 + PLACED ( 99840 105840 ) N ;
    - _2_ sg13g2_nor2_1 + PLACED ( 109920 109620 ) N ;
    - _3_ sg13g2_xor2_1 + PLACED ( 109920 120960 ) N ;
    - _4_ sg13g2_inv_2 + PLACED ( 124800 109620 ) N ;
    - split6 sg13g2_buf_1 + PLACED ( 99840 120960 ) N ;
    - rq$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 140160 109620 ) N ;
    - rs$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 140160 120960 ) N ;
    - spare_g01_tie0 sg13g2_tielo + PLACED ( 180000 120960 ) N ;
    - spare_g01_tie1 sg13g2_tielo + PLACED ( 188160 120960 ) N ;
    - spare_g01_inv0 sg13g2_inv_1 + PLACED ( 195840 120960 ) N ;
    - spare_g01_inv1 sg13g2_inv_1 + PLACED ( 204000 120960 ) N ;
    - spare_g01_buf sg13g2_buf_4 + PLACED ( 180000 124740 ) N ;
    - spare_g01_nand0 sg13g2_nand2_1 + PLACED ( 188160 124740 ) N ;
    - spare_g01_nor0 sg13g2_nor2_1 + PLACED ( 195840 124740 ) N ;
    - spare_g01_nand2b sg13g2_nand2b_2 + PLACED ( 204000 124740 ) N ;
    - spare_g01_nor2b sg13g2_nor2b_2 + PLACED ( 180000 128520 ) N ;
    - spare_g01_xor2 sg13g2_xor2_1 + PLACED ( 188160 128520 ) N ;
    - spare_g01_diode0 sg13g2_antennanp + PLACED ( 195840 128520 ) N ;
    - spare_g01_flop sg13g2_sdfrbpq_1 + PLACED ( 204000 128520 ) N ;
    - spare_g02_tie0 sg13g2_tielo + PLACED ( 99840 219240 ) N ;
    - spare_g02_tie1 sg13g2_tielo + PLACED ( 108000 219240 ) N ;
    - spare_g02_inv0 sg13g2_inv_1 + PLACED ( 116160 219240 ) N ;
    - spare_g02_inv1 sg13g2_inv_1 + PLACED ( 123840 219240 ) N ;
    - spare_g02_buf sg13g2_buf_4 + PLACED ( 99840 223020 ) N ;
    - spare_g02_nand0 sg13g2_nand2_1 + PLACED ( 108000 223020 ) N ;
    - spare_g02_nor0 sg13g2_nor2_1 + PLACED ( 116160 223020 ) N ;
    - spare_g02_nand2b sg13g2_nand2b_2 + PLACED ( 123840 223020 ) N ;
    - spare_g02_nor2b sg13g2_nor2b_2 + PLACED ( 99840 226800 ) N ;
    - spare_g02_xor2 sg13g2_xor2_1 + PLACED ( 108000 226800 ) N ;
    - spare_g02_diode0 sg13g2_antennanp + PLACED ( 116160 226800 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 300000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 320000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 100000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 110000 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 120000 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 0 130000 ) N ;
END PINS
NETS 22 ;
    - clk ( PIN clk ) ( ra$_DFF_PN0_ CLK ) ( rb$_DFF_PN0_ CLK ) ( rc$_DFF_PN0_ CLK ) ( rd$_DFF_PN0_ CLK ) ( rq$_DFF_PN0_ CLK ) ( rs$_DFF_PN0_ CLK ) ( spare_g01_flop CLK ) + USE SIGNAL ;
    - a ( PIN a ) ( ra$_DFF_PN0_ D ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( ra$_DFF_PN0_ RESET_B ) ( ra$_DFF_PN0_ SCD ) ( ra$_DFF_PN0_ SCE ) ( rb$_DFF_PN0_ RESET_B ) ( rb$_DFF_PN0_ SCD ) ( rb$_DFF_PN0_ SCE ) ( rc$_DFF_PN0_ RESET_B ) ( rc$_DFF_PN0_ SCD ) ( rc$_DFF_PN0_ SCE ) ( rd$_DFF_PN0_ RESET_B ) ( rd$_DFF_PN0_ SCD ) ( rd$_DFF_PN0_ SCE ) ( rq$_DFF_PN0_ RESET_B ) ( rq$_DFF_PN0_ SCD ) ( rq$_DFF_PN0_ SCE ) ( rs$_DFF_PN0_ RESET_B ) ( rs$_DFF_PN0_ SCD ) ( rs$_DFF_PN0_ SCE ) + USE SIGNAL ;
    - ra ( ra$_DFF_PN0_ Q ) ( rebuffer5 A ) ( spare_g01_nand2b A_N ) + USE SIGNAL ;
    - b ( PIN b ) ( rb$_DFF_PN0_ D ) + USE SIGNAL ;
    - rb ( rb$_DFF_PN0_ Q ) ( _1_ B ) + USE SIGNAL ;
    - c ( PIN c ) ( rc$_DFF_PN0_ D ) + USE SIGNAL ;
    - rc ( rc$_DFF_PN0_ Q ) ( _3_ B ) + USE SIGNAL ;
    - d ( PIN d ) ( rd$_DFF_PN0_ D ) + USE SIGNAL ;
    - rd ( rd$_DFF_PN0_ Q ) ( _2_ B ) + USE SIGNAL ;
    - net5 ( rebuffer5 Y ) ( _1_ A_N ) + USE SIGNAL ;
    - n1 ( _1_ Y ) ( _2_ A ) ( split6 A ) + USE SIGNAL ;
    - n2 ( _2_ Y ) ( _4_ A ) + USE SIGNAL ;
    - net6 ( _3_ A ) ( split6 X ) + USE SIGNAL ;
    - n3 ( _3_ X ) ( rs$_DFF_PN0_ D ) + USE SIGNAL ;
    - n4 ( _4_ Y ) ( rq$_DFF_PN0_ D ) + USE SIGNAL ;
    - rq ( rq$_DFF_PN0_ Q ) + USE SIGNAL ;
    - rs ( rs$_DFF_PN0_ Q ) + USE SIGNAL ;
    - spare_g01_lo0 ( spare_g01_tie0 L_LO ) ( spare_g01_inv0 A ) ( spare_g01_buf A ) ( spare_g01_nand0 B ) ( spare_g01_nor0 B ) ( spare_g01_nand2b B ) ( spare_g01_nor2b B_N ) ( spare_g01_xor2 B ) ( spare_g01_flop D ) ( spare_g01_flop SCD ) + USE SIGNAL ;
    - spare_g01_lo1 ( spare_g01_tie1 L_LO ) ( spare_g01_inv1 A ) ( spare_g01_nand0 A ) ( spare_g01_nor0 A ) ( spare_g01_nor2b A ) ( spare_g01_xor2 A ) ( spare_g01_diode0 A ) ( spare_g01_flop RESET_B ) ( spare_g01_flop SCE ) + USE SIGNAL ;
    - spare_g02_lo0 ( spare_g02_tie0 L_LO ) ( spare_g02_inv0 A ) ( spare_g02_buf A ) ( spare_g02_nand0 B ) ( spare_g02_nor0 B ) ( spare_g02_nand2b B ) ( spare_g02_nor2b B_N ) ( spare_g02_xor2 B ) + USE SIGNAL ;
    - spare_g02_lo1 ( spare_g02_tie1 L_LO ) ( spare_g02_inv1 A ) ( spare_g02_nand0 A ) ( spare_g02_nor0 A ) ( spare_g02_nand2b A_N ) ( spare_g02_nor2b A ) ( spare_g02_xor2 A ) ( spare_g02_diode0 A ) + USE SIGNAL ;
END NETS
END DESIGN
