# ============================================================================
# plan_room.def : two control clusters, far cells, four filler patches
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flcs_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 600000 ) ;

ROW ROW_0 CoreSite 0 0 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 0 593460 FS DO 1666 BY 1 STEP 480 0 ;

COMPONENTS 20 ;
    - u_core.u_regs.ctrl_q_reg\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 90000 105840 ) N ;
    - u_core.u_regs.ctrl_q_reg\[1\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 110000 109620 ) FS ;
    - u_core.u_mbist.state_reg\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 590000 105840 ) N ;
    - u_core.u_mbist.state_reg\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 610000 109620 ) FS ;
    - _001_ sg13g2_inv_1 + PLACED ( 200000 400680 ) N ;
    - _002_ sg13g2_nand2_1 + PLACED ( 500000 400680 ) N ;
    - _003_ sg13g2_inv_1 + PLACED ( 350000 170100 ) FS ;
    - clkbuf_0_clk_core sg13g2_buf_16 + PLACED ( 350000 219240 ) N ;
    - clkbuf_leaf_0_clk_core sg13g2_buf_2 + PLACED ( 130000 113400 ) N ;
    - clkbuf_leaf_1_clk_core sg13g2_buf_2 + PLACED ( 630000 113400 ) N ;
    - FILLER_0 case_fill_96 + SOURCE DIST + PLACED ( 60000 94500 ) FS ;
    - FILLER_1 case_fill_96 + SOURCE DIST + PLACED ( 60000 98280 ) N ;
    - FILLER_2 case_fill_96 + SOURCE DIST + PLACED ( 560000 94500 ) FS ;
    - FILLER_3 case_fill_96 + SOURCE DIST + PLACED ( 560000 98280 ) N ;
    - FILLER_4 case_fill_96 + SOURCE DIST + PLACED ( 300000 162540 ) FS ;
    - FILLER_5 case_fill_96 + SOURCE DIST + PLACED ( 300000 166320 ) N ;
    - FILLER_6 case_fill_96 + SOURCE DIST + PLACED ( 300000 396900 ) FS ;
    - FILLER_7 case_fill_96 + SOURCE DIST + PLACED ( 300000 400680 ) N ;
    - DECAP_0 sg13g2_decap_4 + SOURCE DIST + PLACED ( 10000 580860 ) N ;
    - FILLER_8 sg13g2_fill_2 + SOURCE DIST + PLACED ( 11920 580860 ) N ;
END COMPONENTS

NETS 4 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core X ) ( clkbuf_leaf_0_clk_core A ) ( clkbuf_leaf_1_clk_core A ) + USE CLOCK ;
    - clknet_leaf_0_clk_core ( clkbuf_leaf_0_clk_core X ) ( u_core.u_regs.ctrl_q_reg\[0\]$_DFFE_PN0P_ CLK )
      ( u_core.u_regs.ctrl_q_reg\[1\]$_DFFE_PN0P_ CLK ) + USE CLOCK ;
    - clknet_leaf_1_clk_core ( clkbuf_leaf_1_clk_core X ) ( u_core.u_mbist.state_reg\[0\]$_DFF_PN0_ CLK )
      ( u_core.u_mbist.state_reg\[1\]$_DFF_PN0_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
