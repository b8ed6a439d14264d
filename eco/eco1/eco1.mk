# ============================================================================
# eco1.mk : ECO 1's patched copy of the RTL and bench, and its bench test
# ============================================================================

# The speed grade applies ECO 1's RTL and bench patches. Its placement ECO
# on release 1.1's database (eco1_layout.mk) is outside the build.
ECO1_DIR            = $(BUILD)/eco1
ECO1_SRC            = $(ECO1_DIR)/src
ECO1_FROZEN_SRC     = $(ECO1_DIR)/frozen
ECO1_PATCHES        = eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_TEST           = bist_end

.PHONY: eco1-source eco1-test-frozen eco1-ci

# ---------------------------------------------------------------- sources
eco1-source: $(ECO1_SRC)/design.json

ECO1_SOURCE_INPUTS  = $(ECO1_PATCHES) eco/eco_source.py design.json $(shell find rtl tb -type f | sort)

$(ECO1_SRC)/design.json: $(call stamp,eco1_source,$(ECO1_SOURCE_INPUTS),)
	python3 eco/eco_source.py --out $(ECO1_SRC) $(foreach p,$(ECO1_PATCHES),--patch $(p))

$(ECO1_FROZEN_SRC)/design.json: $(call stamp,eco1_frozen_source,$(ECO1_SOURCE_INPUTS),)
	python3 eco/eco_source.py --out $(ECO1_FROZEN_SRC) --patch eco/eco1/tb.patch

# ---------------------------------------------------------------- bench test on the frozen RTL
# The ECO's bench run must fail on the frozen RTL at the access in the cycle
# in which the BIST ends, and pass on the patched copy (sign-off's bench
# check). The run's first failure must be that access.
ECO1_BENCH_MODELS   = $(SRAM_MODELS) $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v tests/unit/host/pad_models.sv
ECO1_FROZEN_RUN    ?= $(ECO1_DIR)/frozen-run
ECO1_FROZEN_FAULT   = at BIST end +0
# ECO1_TEST_SRC=$(ECO1_SRC) runs the same test on the patched copy, the bad
# input on which this check must fail.
ECO1_TEST_SRC      ?= $(ECO1_FROZEN_SRC)

eco1-test-frozen: $(ECO1_FROZEN_SRC)/design.json $(ECO1_SRC)/design.json
	rm -rf $(ECO1_FROZEN_RUN) && mkdir -p $(ECO1_FROZEN_RUN)
	$(BENCH_BUILD) --Mdir $(ECO1_FROZEN_RUN)/obj --top-module flcs_tb -o bench -I. $(ECO1_BENCH_MODELS) \
	    $$(python3 -c 'import json; d = json.load(open("$(ECO1_TEST_SRC)/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	    > $(ECO1_FROZEN_RUN)/build.log 2>&1 || (tail -20 $(ECO1_FROZEN_RUN)/build.log; exit 1)
	$(ECO1_FROZEN_RUN)/obj/bench +test=$(ECO1_TEST) +period_ns=8.333 > $(ECO1_FROZEN_RUN)/run.log 2>&1; \
	    first=$$(grep -m1 'BENCH FAIL' $(ECO1_FROZEN_RUN)/run.log); \
	    if grep -q '^BENCH PASS' $(ECO1_FROZEN_RUN)/run.log || [ -z "$$first" ]; then \
	        echo "ECO1 FROZEN FAIL: the $(ECO1_TEST) run did not fail on the frozen RTL"; exit 1; \
	    fi; \
	    case "$$first" in \
	        *"$(ECO1_FROZEN_FAULT)"*) echo "ECO1 FROZEN PASS: $$first" ;; \
	        *) echo "ECO1 FROZEN FAIL: the first failure is not the access $(ECO1_FROZEN_FAULT): $$first"; exit 1 ;; \
	    esac

# ---------------------------------------------------------------- CI
eco1-ci: eco1-test-frozen
