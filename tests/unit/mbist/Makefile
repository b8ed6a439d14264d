# ============================================================================
# Makefile : unit bench of the memory BIST controller
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/mbist

VERILATOR_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-TIMESCALEMOD -Wno-SPECIFYIGN

.PHONY: all

all:
	mkdir -p $(BUILD)
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) -f tests/unit/mbist/files.f \
	    --top-module mbist_tb -Mdir $(BUILD)
	cd $(ROOT) && $(BUILD)/Vmbist_tb
