+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/common/flcs_icg.sv
rtl/common/flcs_sram_1p512x64.sv
rtl/update/flcs_update_mul.sv
rtl/update/flcs_update_seed.sv
rtl/update/flcs_update_lane.sv
rtl/update/flcs_update_acc.sv
rtl/update/flcs_update_round.sv
rtl/update/flcs_update_setup.sv
rtl/update/flcs_update_core.sv
rtl/update/flcs_update.sv
tests/unit/update/tb_update_path.sv
tests/unit/update/tb_update.sv
