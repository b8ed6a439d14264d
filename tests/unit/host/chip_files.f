tests/unit/host/pad_models.sv
rtl/chip/flcs_chip.sv
tests/unit/host/chip_core_standin.sv
tests/unit/host/chip_tb.sv
