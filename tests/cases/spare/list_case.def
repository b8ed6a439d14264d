# ============================================================================
# list_case.def : one full spare group and a small one, two spares used
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flcs_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
COMPONENTS 27 ;
    - spare_g01_inv0 sg13g2_inv_1 + PLACED ( 400000 200000 ) N ;
    - spare_g01_inv1 sg13g2_inv_1 + PLACED ( 401440 200000 ) N ;
    - spare_g01_buf sg13g2_buf_4 + PLACED ( 402880 200000 ) N ;
    - spare_g01_nand0 sg13g2_nand2_1 + PLACED ( 406720 200000 ) N ;
    - spare_g01_nand1 sg13g2_nand2_1 + PLACED ( 408640 200000 ) N ;
    - spare_g01_nor0 sg13g2_nor2_1 + PLACED ( 410560 200000 ) N ;
    - spare_g01_nor1 sg13g2_nor2_1 + PLACED ( 412480 200000 ) N ;
    - spare_g01_nand2b sg13g2_nand2b_2 + PLACED ( 414400 200000 ) N ;
    - spare_g01_nor2b sg13g2_nor2b_2 + PLACED ( 418240 200000 ) N ;
    - spare_g01_aoi21 sg13g2_a21oi_1 + PLACED ( 421600 200000 ) N ;
    - spare_g01_oai21 sg13g2_o21ai_1 + PLACED ( 400000 203780 ) FS ;
    - spare_g01_mux2 sg13g2_mux2_1 + PLACED ( 402400 203780 ) FS ;
    - spare_g01_xor2 sg13g2_xor2_1 + PLACED ( 407200 203780 ) FS ;
    - spare_g01_diode0 sg13g2_antennanp + PLACED ( 411040 203780 ) FS ;
    - spare_g01_diode1 sg13g2_antennanp + PLACED ( 412480 203780 ) FS ;
    - spare_g01_tie0 sg13g2_tielo + PLACED ( 413920 203780 ) FS ;
    - spare_g01_tie1 sg13g2_tielo + PLACED ( 415840 203780 ) FS ;
    - spare_g01_tie2 sg13g2_tielo + PLACED ( 417760 203780 ) FS ;
    - spare_g01_tie3 sg13g2_tielo + PLACED ( 419680 203780 ) FS ;
    - spare_g01_flop sg13g2_sdfrbpq_1 + PLACED ( 421600 203780 ) FS ;
    - spare_g02_inv0 sg13g2_inv_1 + PLACED ( 700000 200000 ) N ;
    - spare_g02_nand0 sg13g2_nand2_1 + PLACED ( 701440 200000 ) N ;
    - spare_g02_tie0 sg13g2_tielo + PLACED ( 703360 200000 ) N ;
    - _001_ sg13g2_nand2_1 + PLACED ( 430000 210000 ) N ;
    - _002_ sg13g2_nand2_1 + PLACED ( 710000 210000 ) N ;
    - clkbuf_leaf_0_clk_core sg13g2_buf_4 + PLACED ( 450000 220000 ) N ;
    - u_core.u_regs.ctrl_q_reg\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 460000 220000 ) N ;
END COMPONENTS
NETS 9 ;
    - spare_g01_lo0 ( spare_g01_tie0 L_LO ) ( spare_g01_inv0 A ) ( spare_g01_inv1 A ) ( spare_g01_buf A )
      ( spare_g01_nand0 A ) ( spare_g01_nand0 B ) ( spare_g01_nand1 A ) ( spare_g01_nand1 B ) ( spare_g01_nor0 A )
      + USE SIGNAL
      + ROUTED Metal1 ( 414880 205670 ) ( 400720 * )
      NEW Metal2 ( 400720 205670 ) ( * 201890 ) ;
    - spare_g01_lo1 ( spare_g01_tie1 L_LO ) ( spare_g01_nor0 B ) ( spare_g01_nor1 A ) ( spare_g01_nor1 B ) ( spare_g01_nand2b A_N ) ( spare_g01_nand2b B ) ( spare_g01_nor2b A ) ( spare_g01_aoi21 A1 ) ( spare_g01_aoi21 A2 ) + USE SIGNAL ;
    - spare_g01_lo2 ( spare_g01_tie2 L_LO ) ( spare_g01_aoi21 B1 ) ( spare_g01_oai21 A1 ) ( spare_g01_oai21 A2 ) ( spare_g01_oai21 B1 ) ( spare_g01_mux2 A0 ) ( spare_g01_mux2 A1 ) ( spare_g01_mux2 S ) ( spare_g01_xor2 A ) + USE SIGNAL ;
    - spare_g01_lo3 ( spare_g01_tie3 L_LO ) ( spare_g01_xor2 B ) ( spare_g01_diode0 A ) ( spare_g01_diode1 A ) ( spare_g01_flop D ) ( spare_g01_flop SCD ) ( spare_g01_flop SCE ) ( spare_g01_flop RESET_B ) + USE SIGNAL ;
    - spare_g02_lo0 ( spare_g02_tie0 L_LO ) ( spare_g02_inv0 A ) ( spare_g02_nand0 A ) ( spare_g02_nand0 B ) ( _002_ B ) + USE SIGNAL ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core X ) ( u_core.u_regs.ctrl_q_reg\[0\]$_DFFE_PN0P_ CLK ) ( spare_g01_flop CLK ) + USE CLOCK ;
    - n_eco_select ( u_core.u_regs.ctrl_q_reg\[0\]$_DFFE_PN0P_ Q ) ( spare_g01_nor2b B_N ) + USE SIGNAL ;
    - n_eco_fix ( spare_g01_nor2b Y ) ( _001_ A ) + USE SIGNAL
      + ROUTED Metal1 ( 420000 201890 ) ( 430960 * ) ;
    - n_fix_out ( _001_ Y ) ( _002_ A ) + USE SIGNAL ;
END NETS
END DESIGN
