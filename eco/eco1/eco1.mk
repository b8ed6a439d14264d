# ============================================================================
# eco1.mk : ECO 1 on the routed release database, to GDS
# ============================================================================

ECO1_DIR            = $(BUILD)/eco1
ECO1_SRC            = $(ECO1_DIR)/src
ECO1_FROZEN_SRC     = $(ECO1_DIR)/frozen
ECO1_SYNTH          = $(ECO1_DIR)/synth
ECO1_PATCH          = $(ECO1_DIR)/patch
ECO1_FLOW           = $(ECO1_DIR)/flow
ECO1_CONFIG         = signoff/flcs_eco1.toml
ECO1_PATCHES        = eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_TEST           = bist_end

# The levels of make signoff, release first.
SIGNOFF_LEVELS      = flcs flcs_eco1

# A make of the ECO's own folder, for the checks and views that take a
# flow folder. The ECO's databases are built here, so that make takes them
# as they are and never rebuilds the release's stages in that folder.
ECO1_MAKE           = $(MAKE) --no-print-directory BUILD=$(ECO1_DIR) DESIGN_JSON=$(ECO1_SRC)/design.json \
                      SIGNOFF_CONFIG=$(ECO1_CONFIG) \
                      -o $(ECO1_FLOW)/7_final.odb -o $(ECO1_FLOW)/final.odb -o $(ECO1_FLOW)/final.gds

.PHONY: test-eco eco1 eco1-source eco1-synth eco1-patch eco1-test-frozen eco1-ci eco1-timing eco1-equiv \
        eco1-measure eco1-ir-maps eco1-outline eco1-views eco1-signoff-run eco1-paths

# ---------------------------------------------------------------- patch generator
# The netlist patch on small netlists, one of them a bad input.
test-eco:
	python3 scripts/test_eco_cone.py

# ---------------------------------------------------------------- sources
eco1-source: $(ECO1_SRC)/design.json

ECO1_SOURCE_INPUTS  = $(ECO1_PATCHES) eco/eco_source.py design.json $(shell find rtl tb -type f | sort)

$(ECO1_SRC)/design.json: $(call stamp,eco1_source,$(ECO1_SOURCE_INPUTS),)
	python3 eco/eco_source.py --out $(ECO1_SRC) $(foreach p,$(ECO1_PATCHES),--patch $(p))

$(ECO1_FROZEN_SRC)/design.json: $(call stamp,eco1_frozen_source,$(ECO1_SOURCE_INPUTS),)
	python3 eco/eco_source.py --out $(ECO1_FROZEN_SRC) --patch eco/eco1/tb.patch

# ---------------------------------------------------------------- synthesis
eco1-synth: $(ECO1_SYNTH)/$(TOP).v

$(ECO1_SYNTH)/$(TOP).v: $(ECO1_SRC)/design.json FORCE
	$(ECO1_MAKE) synth

# ---------------------------------------------------------------- netlist patch
# The changed inputs' cones of the new synthesis, against the release's
# synthesis and its final netlist.
eco1-patch: $(ECO1_PATCH)/edits.tcl

ECO1_LIBERTY        = --liberty $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      --box-liberty $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                      $(foreach m,$(SRAM_MACROS),--box-liberty $(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

$(ECO1_PATCH)/edits.tcl: $(SYNTH_DIR)/$(TOP).v $(ECO1_SYNTH)/$(TOP).v $(FLOW_DIR)/7_final.odb \
                         $(call stamp,eco1_patch,eco/eco_cone.py,$(ECO1_LIBERTY))
	mkdir -p $(@D)
	python3 eco/eco_cone.py --old $(SYNTH_DIR)/$(TOP).v --new $(ECO1_SYNTH)/$(TOP).v \
	    --layout $(FLOW_DIR)/7_final.v $(ECO1_LIBERTY) --prefix eco1 \
	    --tcl $@.tmp --report $(@D)/cone.rpt --added $(@D)/added.txt --removed $(@D)/removed.txt \
	    --nets $(@D)/nets.txt
	mv $@.tmp $@

# ---------------------------------------------------------------- layout
# The release's final database is copied in as the ECO's start, with its scan
# chain record, which the ECO leaves as it is.
ECO1_LAYOUT_INPUTS  = eco/eco1/eco1.tcl flow/settings.tcl flow/corners.tcl flow/fill.tcl $(SDC_FUNC)

$(ECO1_FLOW)/eco1_route.odb: $(ECO1_PATCH)/edits.tcl $(FLOW_DIR)/7_final.odb \
                             $(call stamp,eco1_route,$(ECO1_LAYOUT_INPUTS),$(BACKEND_VALUES))
	mkdir -p $(ECO1_FLOW)
	cp $(FLOW_DIR)/7_final.odb $(ECO1_FLOW)/7_start.odb
	cp $(FLOW_DIR)/scan_chains.txt $(ECO1_FLOW)/scan_chains.txt
	env FLOW_DIR=$(ECO1_FLOW) ECO_PATCH_DIR=$(ECO1_PATCH) \
	    $(PNR_RUN) -log $(ECO1_FLOW)/eco1_route.log eco/eco1/eco1.tcl > /dev/null
	$(check_stage_log) $(ECO1_FLOW)/eco1_route.log

# Checks and the final netlist as for the release. Whatever was made from an
# older ECO database goes first, since the folder's own make takes the
# database as it is.
$(ECO1_FLOW)/7_final.odb: $(ECO1_FLOW)/eco1_route.odb \
                          $(call stamp,eco1_final,flow/final.tcl flow/spef.tcl $(BACKEND_COMMON),$(BACKEND_VALUES))
	rm -rf $(ECO1_FLOW)/reports/7_final_timing.rpt $(ECO1_DIR)/measure $(ECO1_DIR)/equivalence $(ECO1_DIR)/views
	env FLOW_DIR=$(ECO1_FLOW) FINAL_SOURCE=eco1_route FINAL_STAGE=7_final \
	    $(PNR_RUN) -log $(ECO1_FLOW)/7_final.log flow/final.tcl > /dev/null
	$(check_stage_log) $(ECO1_FLOW)/7_final.log
	env FLOW_DIR=$(ECO1_FLOW) SPEF_STAGE=7_final $(DB_RUN) flow/spef.tcl > $(ECO1_FLOW)/7_final_rc.log 2>&1 || \
	    (tail -5 $(ECO1_FLOW)/7_final_rc.log; exit 1)

$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/7_final.odb \
                        $(call stamp,eco1_export,flow/export.tcl flow/settings.tcl,$(LAYOUT_VALUES) $(DB_VERSION))
	env FLOW_DIR=$(ECO1_FLOW) EXPORT_STAGE=7_final $(DB_RUN) flow/export.tcl > $(ECO1_FLOW)/export.log 2>&1 || \
	    (tail -5 $(ECO1_FLOW)/export.log; exit 1)

$(ECO1_FLOW)/final.gds: $(ECO1_FLOW)/final.odb $(call stamp,eco1_gds,flow/gds.py flow/fill_space.py,$(GDS_VALUES))
	$(KLAYOUT_RUN) -r flow/gds.py \
	    -rd def_file=$(ECO1_FLOW)/final.def \
	    -rd out_file=$@ \
	    -rd "lef_files=$(GDS_LEFS)" \
	    -rd "gds_files=$(GDS_CELLS)" \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    > $(ECO1_FLOW)/gds.log 2>&1 || (tail -5 $(ECO1_FLOW)/gds.log; exit 1)
	grep "^GDS" $(ECO1_FLOW)/gds.log

eco1: $(ECO1_FLOW)/final.gds
	$(MAKE) --no-print-directory eco1-timing eco1-paths

# ---------------------------------------------------------------- checks of the ECO layout
eco1-timing: $(ECO1_FLOW)/7_final.odb
	$(ECO1_MAKE) timing-final

eco1-equiv: $(ECO1_FLOW)/7_final.odb $(ECO1_SYNTH)/$(TOP).v
	$(ECO1_MAKE) equiv-final

ECO1_RECORDS        = POWER_TABLE=doc/eco1_power_table.inc IR_TABLE=doc/eco1_ir_table.inc IR_PICTURES=runs/eco1

eco1-measure: $(ECO1_FLOW)/final.odb
	$(ECO1_MAKE) $(ECO1_RECORDS) measure

eco1-ir-maps: $(ECO1_FLOW)/final.odb
	mkdir -p runs/eco1
	$(ECO1_MAKE) $(ECO1_RECORDS) ir-maps

eco1-outline: $(ECO1_FLOW)/final.odb
	$(ECO1_MAKE) check-outline

eco1-views: $(ECO1_FLOW)/final.gds
	$(ECO1_MAKE) FLOW_DIR=$(abspath $(ECO1_FLOW)) flow-views

eco1-signoff-run: $(ECO1_FLOW)/final.gds
	signoff run $(ECO1_CONFIG) $(SIGNOFF_OPTIONS)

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
eco1-ci: $(ECO1_SRC)/design.json eco1-test-frozen test-eco
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-eco1

# ---------------------------------------------------------------- patch paths
# The worst setup and hold paths through the patch's cells, functional mode.
eco1-paths: $(ECO1_FLOW)/7_final.odb
	for corner in slow fast; do \
	    env FLOW_DIR=$(ECO1_FLOW) TIMING_MODE=func TIMING_CORNER=$$corner PATH_CELLS="eco1_cell_*" PATH_REPORT=eco1_paths \
	        $(PNR_TOOL) -no_splash -threads 1 -exit -log $(ECO1_FLOW)/eco1_paths_$$corner.log eco/paths.tcl \
	        > /dev/null || exit 1; \
	    $(check_stage_log) $(ECO1_FLOW)/eco1_paths_$$corner.log || exit 1; \
	    grep -h "slack" $(ECO1_FLOW)/reports/eco1_paths_func_$$corner.rpt | sed "s/^/$$corner /"; \
	done
