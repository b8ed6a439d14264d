# ============================================================================
# bad_floorplan.def : placed DEF with one fault of each checked kind
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flcs_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2873000 2529000 ) ;
ROW ROW_0 CoreSite 390240 393120 FS DO 4358 BY 1 STEP 480 0 ;
ROW ROW_460 CoreSite 390240 2131920 N DO 3483 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_core.u_corr.u_acc0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 410400 1939140 ) N ;
    - u_core.u_corr.u_acc1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 1235040 1939140 ) W ;
    - u_core.u_corr.u_acc2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 410400 1720260 ) FS ;
    - u_core.u_corr.u_hst.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 1235040 1720260 ) FS ;
    - u_core.u_photon0.u_hist.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 410400 1228500 ) FS ;
    - u_core.u_photon0.u_wgt.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIRM ( 410400 937440 ) FS ;
    - u_core.u_photon1.u_hist.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIRM ( 410400 415800 ) FS ;
    - u_core.u_photon1.u_wgt.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIRM ( 1135680 415800 ) FS ;
    - u_core.u_update.u_pat.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 1404000 1096200 ) N ;
    - u_core.u_regs.ctrl_q_reg[0] sg13g2_sdfrbpq_1 + PLACED ( 1500000 800000 ) N ;
    - u_core.u_regs.ctrl_q_reg[1] sg13g2_sdfrbpq_1 + PLACED ( 1520000 800000 ) N ;
    - u_core.u_regs.ctrl_q_reg[2] sg13g2_sdfrbpq_1 + PLACED ( 1540000 2100000 ) N ;
    - u_core.u_regs.status_q_reg[0] sg13g2_dfrbpq_1 + PLACED ( 1560000 800000 ) N ;
    - u_core.u_mbist.done_q_reg sg13g2_sdfrbpq_1 + PLACED ( 2083712 1737332 ) N ;
END COMPONENTS
PINS 4 ;
    - fe_sync + NET fe_sync + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2800000 1900000 ) N ;
    - fe_valid[0] + NET fe_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 100000 1800000 ) N ;
    - spi_miso + NET spi_miso + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 2100000 2500000 ) N ;
    - spi_mosi + NET spi_mosi + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -35000 -1500 ) ( 35000 1500 ) + FIXED ( 1900000 2500000 ) N ;
END PINS
BLOCKAGES 6 ;
    - LAYER Metal1 RECT ( 2063712 1717332 ) ( 2482080 2135700 ) ;
    - LAYER Metal2 RECT ( 2063712 1717332 ) ( 2482080 2135700 ) ;
    - LAYER Metal4 RECT ( 2063712 1717332 ) ( 2482080 2135700 ) ;
    - LAYER Metal5 RECT ( 2063712 1717332 ) ( 2482080 2135700 ) ;
    - LAYER TopMetal1 RECT ( 2063712 1717332 ) ( 2482080 2135700 ) ;
    - PLACEMENT RECT ( 2063712 1717332 ) ( 2482080 2135700 ) ;
END BLOCKAGES
NETS 2 ;
    - scan_link_0 ( u_core.u_regs.ctrl_q_reg[0] Q ) ( u_core.u_regs.ctrl_q_reg[1] SCD ) ;
    - scan_link_1 ( u_core.u_regs.ctrl_q_reg[2] Q ) ;
END NETS
END DESIGN
