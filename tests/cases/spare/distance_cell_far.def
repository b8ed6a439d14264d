# ============================================================================
# distance_cell_far.def : a gate 400 um from every spare group
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flcs_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
COMPONENTS 39 ;
    - spare_g01_flop sg13g2_sdfrbpq_1 + PLACED ( 400000 200000 ) N ;
    - spare_g01_inv0 sg13g2_inv_1 + PLACED ( 400000 203780 ) FS ;
    - spare_g01_tie0 sg13g2_tielo + PLACED ( 401440 203780 ) FS ;
    - spare_g02_inv0 sg13g2_inv_1 + PLACED ( 700000 200000 ) N ;
    - spare_g02_nand0 sg13g2_nand2_1 + PLACED ( 701440 200000 ) N ;
    - spare_g02_tie0 sg13g2_tielo + PLACED ( 703360 200000 ) N ;
    - u_core.u_regs.ctrl_q_reg\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 200000 ) N ;
    - u_core.u_regs.ctrl_q_reg\[1\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 203780 ) FS ;
    - u_core.u_mbist.state_reg\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 790000 250000 ) N ;
    - u_core.u_clkrst.u_core_rst_sync.sync_meta_reg$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 310000 150000 ) N ;
    - u_core.u_update.state_reg\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 600000 200000 ) N ;
    - u_core.u_update.state_reg\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 600000 196220 ) FS ;
    - u_core.u_update.sum_reg\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 300000 ) N ;
    - u_core.u_update.sum_reg\[1\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 303780 ) FS ;
    - u_core.u_update.sum_reg\[2\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 307560 ) N ;
    - u_core.u_update.sum_reg\[3\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 311340 ) FS ;
    - u_core.u_update.sum_reg\[4\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 315120 ) N ;
    - u_core.u_update.sum_reg\[5\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 318900 ) FS ;
    - u_core.u_update.sum_reg\[6\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 322680 ) N ;
    - u_core.u_update.sum_reg\[7\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 326460 ) FS ;
    - u_core.u_update.sum_reg\[8\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 330240 ) N ;
    - u_core.u_update.sum_reg\[9\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 334020 ) FS ;
    - u_core.u_update.sum_reg\[10\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 500000 337800 ) N ;
    - u_core.u_corr.u_mac.acc_reg\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 150000 250000 ) N ;
    - u_core.u_intake.u_fifo0.word_reg\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 450000 220000 ) N ;
    - u_core.u_intake.u_fifo0.word_reg\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 450000 223780 ) FS ;
    - _001_ sg13g2_nand2_1 + PLACED ( 420000 210000 ) N ;
    - _002_ sg13g2_a21oi_1 + PLACED ( 650000 100000 ) N ;
    - _003_ sg13g2_inv_1 + PLACED ( 380000 180000 ) FS ;
    - _004_ sg13g2_o21ai_1 + PLACED ( 720000 190000 ) N ;
    - clkbuf_leaf_0_clk_core sg13g2_buf_4 + PLACED ( 250000 300000 ) N ;
    - rebuffer1 sg13g2_buf_1 + PLACED ( 800000 230000 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 990000 780000 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + SOURCE DIST + PLACED ( 993840 780000 ) N ;
    - DECAP_0 sg13g2_decap_4 + SOURCE DIST + PLACED ( 10000 780000 ) N ;
    - u_core.u_photon0.u_wgt.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 20000 500000 ) N ;
    - u_pad_clk_core sg13g2_IOPadIn + FIXED ( 900000 700000 ) S ;
    - u_core.u_spi.bit_count_reg\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 350000 240000 ) FN ;
    - _005_ sg13g2_nor2_1 + PLACED ( 400480 600000 ) N ;
END COMPONENTS
END DESIGN
