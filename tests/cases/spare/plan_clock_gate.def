# ============================================================================
# plan_clock_gate.def : a group whose near clock nets all serve a macro
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flcs_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 600000 ) ;

ROW ROW_0 CoreSite 0 0 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 0 593460 FS DO 1666 BY 1 STEP 480 0 ;

COMPONENTS 16 ;
    - u_core.u_regs.ctrl_q_reg\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 90000 105840 ) N ;
    - u_core.u_regs.ctrl_q_reg\[1\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 110000 109620 ) FS ;
    - clkbuf_leaf_3_clk_core sg13g2_buf_2 + PLACED ( 140000 117180 ) FS ;
    - u_core.u_photon0.u_wgt.u_macro_gate.u_cell sg13g2_slgcp_1 + PLACED ( 150000 117180 ) FS ;
    - clkbuf_0__000830_ sg13g2_buf_16 + PLACED ( 170000 120960 ) N ;
    - clkbuf_leaf_0__000830_ sg13g2_buf_2 + PLACED ( 190000 120960 ) N ;
    - clkbuf_leaf_1__000830_ sg13g2_buf_2 + PLACED ( 160000 124740 ) FS ;
    - u_core.u_photon0.u_wgt.bist_q_reg\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 170000 128520 ) N ;
    - u_core.u_photon0.u_wgt.bist_q_reg\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 190000 128520 ) N ;
    - u_core.u_photon0.u_wgt.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 300000 300000 ) N ;
    - clkbuf_leaf_9_clk_core sg13g2_buf_2 + PLACED ( 250000 200340 ) FS ;
    - u_core.u_corr.count_reg\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 260000 200340 ) FS ;
    - _001_ sg13g2_inv_1 + PLACED ( 100000 300000 ) N ;
    - FILLER_0 case_fill_96 + SOURCE DIST + PLACED ( 60000 94500 ) FS ;
    - FILLER_1 case_fill_96 + SOURCE DIST + PLACED ( 60000 98280 ) N ;
    - FILLER_2 sg13g2_fill_2 + SOURCE DIST + PLACED ( 11920 580860 ) N ;
END COMPONENTS

NETS 7 ;
    - clk_core ( PIN clk_core ) ( clkbuf_leaf_3_clk_core A ) ( clkbuf_leaf_9_clk_core A ) + USE CLOCK ;
    - clknet_leaf_3_clk_core ( clkbuf_leaf_3_clk_core X ) ( u_core.u_photon0.u_wgt.u_macro_gate.u_cell CLK )
      ( u_core.u_regs.ctrl_q_reg\[0\]$_DFFE_PN0P_ CLK ) ( u_core.u_regs.ctrl_q_reg\[1\]$_DFFE_PN0P_ CLK ) + USE CLOCK ;
    - _000830_ ( u_core.u_photon0.u_wgt.u_macro_gate.u_cell GCLK ) ( clkbuf_0__000830_ A ) + USE CLOCK ;
    - clknet_0__000830_ ( clkbuf_0__000830_ X ) ( clkbuf_leaf_0__000830_ A ) ( clkbuf_leaf_1__000830_ A ) + USE CLOCK ;
    - clknet_leaf_0__000830_ ( clkbuf_leaf_0__000830_ X ) ( u_core.u_photon0.u_wgt.u_macro A_CLK )
      ( u_core.u_photon0.u_wgt.u_macro A_BIST_CLK ) + USE CLOCK ;
    - clknet_leaf_1__000830_ ( clkbuf_leaf_1__000830_ X ) ( u_core.u_photon0.u_wgt.bist_q_reg\[0\]$_DFF_PN0_ CLK )
      ( u_core.u_photon0.u_wgt.bist_q_reg\[1\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - clknet_leaf_9_clk_core ( clkbuf_leaf_9_clk_core X ) ( u_core.u_corr.count_reg\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
