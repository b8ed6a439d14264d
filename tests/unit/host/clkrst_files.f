${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/common/flcs_sync.sv
rtl/common/flcs_clkmux.sv
rtl/clkrst/flcs_clkrst.sv
tests/unit/host/clkrst_tb.sv
