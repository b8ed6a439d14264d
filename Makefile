# ============================================================================
# Makefile : Baudette-FLCS synthesis, layout and checks
# ============================================================================

TOP                 = flcs_chip
DESIGN_JSON        ?= design.json
SDC_FUNC           ?= sdc/flcs_func.sdc
SIGNOFF_CONFIG     ?= signoff/flcs.toml

BUILD              ?= build
SYNTH_DIR           = $(BUILD)/synth
FLOW_DIR            = $(BUILD)/flow
EQ_DIR              = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/equivalence

KIT_REF             = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS         = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                      RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CLOCK_PORTS         = clk_core fe_clk spi_sck

# ---------------------------------------------------------------- sources
# The kit's own models in the file list serve simulation only.
design_field = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); \
	v=d.get("$(1)") or []; print(" ".join(x for x in (v if isinstance(v,list) else [v]) if "$(PDK_ROOT)" not in x and "PDK_ROOT" not in x))')
DESIGN_FILES       ?= $(call design_field,files)
DESIGN_INCLUDES    ?= $(call design_field,inc)
DESIGN_DEFINES     ?= $(call design_field,defines)
DESIGN_PARAMETERS  ?=

EQ_LIBERTY          = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                      $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

include tools/tools.mk

export FLOW_DIR SYNTH_DIR SDC_FUNC TOP SEED PDK_ROOT FLOW_HOME

.PHONY: all synth equiv equiv-place floorplan place timing picture \
        check-floorplan test-floorplan early ci-flow clean-flow

all: place

# ---------------------------------------------------------------- synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(DESIGN_FILES) $(SDC_FUNC) tools/synth.tcl
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(run_synth)
	grep -E "^(cells|registers|area|worst)" $(SYNTH_DIR)/results.rpt

equiv: $(SYNTH_DIR)/$(TOP).v
	$(call run_equivalence,$(SYNTH_DIR)/$(TOP).v)

equiv-place: $(FLOW_DIR)/3_place.v
	$(call run_equivalence,$(FLOW_DIR)/3_place.v,scan)

# ---------------------------------------------------------------- layout
# Each stage starts from the database of the one before.
$(FLOW_DIR)/1_synth.odb: $(SYNTH_DIR)/$(TOP).v flow/settings.tcl flow/synth_db.tcl
	mkdir -p $(FLOW_DIR)
	$(PNR_RUN) -log $(FLOW_DIR)/1_synth.log flow/synth_db.tcl > /dev/null
	$(check_stage_log) $(FLOW_DIR)/1_synth.log

floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.odb flow/floorplan.tcl flow/pads.tcl \
                             flow/macros.tcl flow/keepout.tcl flow/pdn.tcl flow/scan_swap.tcl \
                             flow/settings.tcl
	$(PNR_RUN) -log $(FLOW_DIR)/2_floorplan.log flow/floorplan.tcl > /dev/null
	$(check_stage_log) $(FLOW_DIR)/2_floorplan.log

place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.v: $(FLOW_DIR)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl \
                                         flow/report_timing.tcl
	$(PNR_RUN) -log $(FLOW_DIR)/3_place.log flow/place.tcl > /dev/null
	$(check_stage_log) $(FLOW_DIR)/3_place.log

timing: $(FLOW_DIR)/3_place.odb
	$(PNR_RUN) -log $(FLOW_DIR)/timing.log flow/report_timing.tcl > /dev/null

picture: $(FLOW_DIR)/3_place.odb
	PICTURE_FILE=runs/flcs_place.png $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# ---------------------------------------------------------------- checks
check-floorplan: $(FLOW_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def \
	    --chains $(FLOW_DIR)/scan_chains.txt \
	    --settings flow/settings.tcl --report $(FLOW_DIR)/floorplan_check.rpt

test-floorplan:
	python3 scripts/test_check_floorplan.py

early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def

ci-flow: place check-floorplan test-floorplan early equiv-place

clean-flow:
	rm -rf $(FLOW_DIR)

# ---------------------------------------------------------------- later stages
include flow/backend.mk
include tools/measure.mk

# ---------------------------------------------------------------- CI
# Every step runs even when one before it fails, and the closing line counts
# them.
CI_STEPS = ci-model ci-units ci-function ci-flow ci-measure

.PHONY: ci ci-model ci-units ci-function ci-measure

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "CI PASS $$step"; \
	    else \
	        failed=$$((failed + 1)); echo "CI FAIL $$step"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/tests tests/unit/update/test_update_model.py

ci-units: units

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

ci-measure: test-measure measure-xcheck measure-bist measure-scan

# ---------------------------------------------------------------- unit tests
.PHONY: units

units:
	tests/unit/common/run.sh
	tests/unit/intake/run.sh
	tests/unit/photon/run.sh
	tests/unit/corr/run.sh verilator
	tests/unit/update/run.sh
	$(MAKE) --no-print-directory -C tests/unit/host
	$(MAKE) --no-print-directory -C tests/unit/mbist

# ---------------------------------------------------------------- sign-off
.PHONY: signoff

signoff: gds
	signoff run $(SIGNOFF_CONFIG)
