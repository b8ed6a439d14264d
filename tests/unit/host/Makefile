# ============================================================================
# Makefile : unit benches of the host, clock and pad ring units
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/host

VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL

BENCHES := host clkrst chip

.PHONY: all $(BENCHES)

all: $(BENCHES)

$(BENCHES):
	mkdir -p $(BUILD)/$@
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) -f tests/unit/host/$@_files.f \
	    --top-module $@_tb -Mdir $(BUILD)/$@
	cd $(ROOT) && $(BUILD)/$@/V$@_tb
