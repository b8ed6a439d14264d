+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/common/flcs_icg.sv
rtl/common/flcs_sram_1p256x64.sv
rtl/corr/flcs_corr_mul.sv
rtl/corr/flcs_corr_mac.sv
rtl/corr/flcs_corr_queue.sv
rtl/corr/flcs_corr_sched.sv
rtl/corr/flcs_corr.sv
tests/unit/corr/tb_corr.sv
