${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/common/flcs_sync.sv
rtl/common/flcs_icg.sv
rtl/common/flcs_clkmux.sv
rtl/clkrst/flcs_clkrst.sv
rtl/host/flcs_spi.sv
rtl/host/flcs_pin_hold.sv
rtl/host/flcs_clear_seq.sv
rtl/host/flcs_regs.sv
tests/unit/host/host_bus_model.sv
tests/unit/host/host_tb.sv
