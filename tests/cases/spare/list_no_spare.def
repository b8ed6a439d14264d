# ============================================================================
# list_no_spare.def : a routed layout without spare cells
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flcs_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
COMPONENTS 4 ;
    - _001_ sg13g2_nand2_1 + PLACED ( 430000 210000 ) N ;
    - _002_ sg13g2_nand2_1 + PLACED ( 710000 210000 ) N ;
    - clkbuf_leaf_0_clk_core sg13g2_buf_4 + PLACED ( 450000 220000 ) N ;
    - u_core.u_regs.ctrl_q_reg\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 460000 220000 ) N ;
END COMPONENTS
NETS 2 ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core X ) ( u_core.u_regs.ctrl_q_reg\[0\]$_DFFE_PN0P_ CLK ) + USE CLOCK ;
    - n_fix_out ( _001_ Y ) ( _002_ A ) + USE SIGNAL ;
END NETS
END DESIGN
