# ============================================================================
# bad_outline.def : routed DEF with a wide, overfilled core
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flcs_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1380480 1266300 ) ;
ROW ROW_0 CoreSite 390240 393120 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 390240 869400 N DO 1250 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - u_core.u_photon0.u_wgt.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIRM ( 410400 413460 ) FS ;
    - u_core.u_photon1.u_wgt.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIRM ( 410400 644760 ) FS ;
    - u_core.u_regs.ctrl_q_reg[0] sg13g2_sdfrbpq_1 + PLACED ( 880320 430920 ) N ;
    - u_core.u_regs.ctrl_q_reg[1] sg13g2_sdfrbpq_1 + PLACED ( 897120 430920 ) N ;
    - u_core.u_regs.ctrl_q_reg[2] sg13g2_sdfrbpq_1 + PLACED ( 880320 434700 ) FS ;
    - u_core.u_regs.ctrl_q_reg[3] sg13g2_sdfrbpq_1 + PLACED ( 897120 434700 ) FS ;
    - clkbuf_0_clk_core sg13g2_buf_4 + PLACED ( 913920 430920 ) N ;
    - clkbuf_1_0_clk_core sg13g2_buf_4 + PLACED ( 913920 434700 ) FS ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 917760 430920 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 919200 430920 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 923040 430920 ) N ;
    - FILLER_0_2 sg13g2_fill_8 + PLACED ( 926880 430920 ) N ;
    - FILLER_1_0 sg13g2_fill_8 + PLACED ( 917760 434700 ) FS ;
    - FILLER_1_1 sg13g2_fill_8 + PLACED ( 921600 434700 ) FS ;
    - FILLER_1_2 sg13g2_fill_8 + PLACED ( 925440 434700 ) FS ;
    - u_pad_clk_core sg13g2_IOPadIn + FIXED ( 650000 1016300 ) S ;
    - corner_north_west sg13g2_Corner + FIXED ( 70000 1016300 ) S ;
END COMPONENTS
END DESIGN
