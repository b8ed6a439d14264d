# ============================================================================
# Makefile : Baudette-FLCS synthesis, layout and checks
# ============================================================================

TOP                 = flcs_chip
DESIGN_JSON        ?= design.json
SDC_FUNC           ?= sdc/flcs_func.sdc
SIGNOFF_CONFIG     ?= signoff/flcs.toml

# The design's file list names the kit's models under PDK_ROOT, so an unset
# PDK_ROOT would leave synthesis without sources.
ifeq ($(strip $(PDK_ROOT)),)
$(error PDK_ROOT is not set: it names the folder that holds ihp-sg13g2)
endif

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

# A derived part sets these: CORE_SIZE keeps its release's core, CTS_HOOK
# names a script that reshapes the clock tree, CTS_ROOT_CELLS names the
# cells that stand beside the clock root with the unit gates, and SDC_DIR
# holds its constraints of every mode. They are empty or sdc for the release.
CORE_SIZE          ?=
CTS_HOOK           ?=
CTS_ROOT_CELLS     ?=
SDC_DIR            ?= sdc

export FLOW_DIR SYNTH_DIR SDC_FUNC TOP SEED PDK_ROOT FLOW_HOME CORE_SIZE CTS_HOOK CTS_ROOT_CELLS SDC_DIR

.PHONY: all synth equiv equiv-place floorplan place timing picture \
        check-floorplan check-outline test-floorplan pinout test-pinout test-fill early early-levels ci-flow clean-flow

# A stage that fails leaves no output behind that a later make could take
# for a finished one.
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------- content stamps
# Stages depend on stamps of their inputs, not on the inputs' dates, so a
# fresh checkout over a kept build folder reruns nothing. A stamp holds the
# hash of its files' content and of the values that change the result, and
# is rewritten only when that hash changes. The stamps are taken while make
# reads its files, so make -n lists only the stages that would run.
# $(call stamp,NAME,FILES,VALUES) gives the stamp's path.
STAMP_DIR           = $(BUILD)/stamps

# A dry run leaves the stamps alone and marks a changed stage as forced, so
# that make -n with other settings costs no rebuild later.
DRY_RUN             = $(findstring n,$(firstword -$(MAKEFLAGS)))

stamp = $(shell mkdir -p $(STAMP_DIR) && \
	{ sha256sum $(2) < /dev/null; echo '$(strip $(3))'; } | sha256sum > $(STAMP_DIR)/$(1).new && \
	if cmp -s $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1); then echo $(STAMP_DIR)/$(1); \
	elif [ -n "$(DRY_RUN)" ]; then echo FORCE; \
	else mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1); echo $(STAMP_DIR)/$(1); fi; \
	rm -f $(STAMP_DIR)/$(1).new)

.PHONY: FORCE
FORCE:

# The thread count is left out, because synthesis gives the same netlist at
# any count and the layout gave the same final DEF at 4 and 8 threads.
LAYOUT_VALUES       = $(TOP) $(SRAM_MACROS) $(PDK_ROOT) $(FLOW_HOME) $(PNR_VERSION)

# ---------------------------------------------------------------- synthesis
synth: $(SYNTH_DIR)/$(TOP).v

SYNTH_INPUTS        = $(DESIGN_FILES) $(wildcard $(addsuffix /*,$(DESIGN_INCLUDES))) $(SDC_FUNC) $(SYNTH_SCRIPT)
SYNTH_VALUES        = $(TOP) $(DESIGN_INCLUDES) $(DESIGN_DEFINES) $(DESIGN_PARAMETERS) $(SRAM_MACROS) \
                      $(PDK_ROOT) $(SYNTH_VERSION)

$(SYNTH_DIR)/$(TOP).v: $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_VALUES))
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(run_synth)
	grep -E "^(cells|registers|area|worst)" $(SYNTH_DIR)/results.rpt

# Each proof leaves a mark, so it reruns only when its netlist, the
# reference or the checker's inputs change.
EQ_STAMP           := $(call stamp,equivalence,$(EQ_INPUTS),$(EQ_VALUES))

equiv: $(EQ_DIR)/synth.proved

equiv-place: $(EQ_DIR)/3_place.proved

$(EQ_DIR)/synth.proved: $(SYNTH_DIR)/$(TOP).v $(EQ_STAMP)
	rm -f $@
	$(call run_equivalence,$(EQ_DIR)/synth,$(SYNTH_DIR)/$(TOP).v)
	touch $@

$(EQ_DIR)/3_place.proved: $(FLOW_DIR)/3_place.v $(SYNTH_DIR)/$(TOP).v $(EQ_STAMP)
	rm -f $@
	$(call run_equivalence,$(EQ_DIR)/3_place,$(FLOW_DIR)/3_place.v,scan)
	touch $@

# ---------------------------------------------------------------- size by unit
# A second synthesis keeps the units whole, so that its cells can be
# counted by unit for the planned size. The layout never reads it.
UNITS_DIR           = $(BUILD)/units
UNIT_MODULES        = flcs_intake flcs_photon flcs_update flcs_corr flcs_corr_queue flcs_corr_sched \
                      flcs_corr_mac flcs_spi flcs_regs flcs_mbist flcs_clkrst

.PHONY: unit-counts

unit-counts: SYNTH_DIR = $(UNITS_DIR)
unit-counts: export SYNTH_KEEP = $(UNIT_MODULES)
unit-counts:
	rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	$(run_synth)
	python3 scripts/unit_counts.py --netlist $(UNITS_DIR)/$(TOP).v --cells $(UNITS_DIR)/cells.rpt \
	    | tee $(UNITS_DIR)/units.rpt

# ---------------------------------------------------------------- layout
# Each stage starts from the database of the one before.
$(FLOW_DIR)/1_synth.odb: $(SYNTH_DIR)/$(TOP).v \
                         $(call stamp,1_synth,flow/synth_db.tcl flow/settings.tcl $(SDC_FUNC),$(LAYOUT_VALUES))
	mkdir -p $(FLOW_DIR)
	$(PNR_RUN) -log $(FLOW_DIR)/1_synth.log flow/synth_db.tcl > /dev/null
	$(check_stage_log) $(FLOW_DIR)/1_synth.log

floorplan: $(FLOW_DIR)/2_floorplan.odb

FLOORPLAN_INPUTS    = flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/keepout.tcl flow/pdn.tcl \
                      flow/scan_swap.tcl flow/settings.tcl $(SDC_FUNC)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.odb \
                             $(call stamp,2_floorplan,$(FLOORPLAN_INPUTS),$(LAYOUT_VALUES) $(CORE_SIZE))
	$(PNR_RUN) -log $(FLOW_DIR)/2_floorplan.log flow/floorplan.tcl > /dev/null
	$(check_stage_log) $(FLOW_DIR)/2_floorplan.log

place: $(FLOW_DIR)/3_place.odb

PLACE_INPUTS        = flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl flow/settings.tcl $(SDC_FUNC)

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.v &: $(FLOW_DIR)/2_floorplan.odb \
                                               $(call stamp,3_place,$(PLACE_INPUTS),$(LAYOUT_VALUES) $(SEED))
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

# The routed sign-off DEF against the outline: 53.0% +- 0.5 utilization
# and a core aspect of 1.20 +- 0.01.
check-outline: $(FLOW_DIR)/final.odb
	python3 scripts/check_floorplan.py --routed --def $(FLOW_DIR)/final.def \
	    --report $(FLOW_DIR)/outline_check.rpt

test-floorplan:
	python3 scripts/test_check_floorplan.py

# The pinout table of the interface document, from the routed layout's
# pads and checked against the document's own pad order.
PAD_LEF             = $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef

pinout: $(FLOW_DIR)/final.odb
	python3 scripts/pinout.py --def $(FLOW_DIR)/final.def --lef $(PAD_LEF) --plan doc/interface.rst \
	    --output doc/pinout_table.rst

test-pinout:
	python3 scripts/test_pinout.py

# The GDS step's fill space repair, on fill that breaks the rule in every
# way the merge can give.
test-fill:
	python3 scripts/test_fill_space.py

early: $(FLOW_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def

# The speed grade is not placed in CI, so its early run takes its
# synthesized netlist. The list takes CONFIG:NETLIST pairs, and every run
# goes ahead when one before it fails.
EARLY_LEVELS        = $(G133_CONFIG):$(G133_DIR)/synth/$(TOP).v

early-levels: grade133-synth
	@failed=0; \
	for pair in $(EARLY_LEVELS); do \
	    config=$${pair%%:*}; netlist=$${pair#*:}; \
	    signoff run $$config --early $$netlist || { failed=$$((failed + 1)); echo "EARLY FAIL $$config"; }; \
	done; \
	test $$failed -eq 0

ci-flow: place check-floorplan test-floorplan test-pinout test-fill early equiv-place

clean-flow:
	rm -rf $(FLOW_DIR)

# ---------------------------------------------------------------- later stages
include flow/backend.mk
include flow/views.mk
include tools/measure.mk
include eco/eco1/eco1.mk
include eco/spare/spare.mk
include grade133/grade133.mk

# ---------------------------------------------------------------- CI
# Every step runs even when one before it fails, and the closing line counts
# them.
CI_STEPS = ci-model ci-units ci-function ci-eco1 ci-spare ci-grade133 ci-flow ci-early ci-measure

.PHONY: ci ci-model ci-units ci-function ci-eco1 ci-spare ci-grade133 ci-early ci-measure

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

ci-eco1: eco1-ci

ci-spare: test-spare test-eq-netlist

ci-grade133: grade133-ci

ci-early: early-levels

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
# Release 1.6: the speed grade at 133 MHz, a new layout of ECO 1's copy with
# the grade's mends on release 1.1's outline, signed off whole, with the
# project's own checks on its sign-off layout. Release 1.1's routed database
# is built too, since the grade's frozen check compares against it, and
# release 1.1 keeps a target of its own (signoff-1.1).
#
# Every step runs even when one before it fails, each into its own log, and
# one line per step gives the outcome. A step is written STEP:NEEDS, and is
# skipped and counted as failed when the build it needs did not pass. A
# sign-off step counts as passed only with the verdict SIGNOFF PASS:
# sign-off ends without an error on SIGNOFF OPEN too, and that step is then
# shown as OPEN and not passed.
SIGNOFF_OPTIONS    ?=
SIGNOFF_LOGS        = $(BUILD)/signoff-steps

SIGNOFF_1_6_STEPS   = release-1.6: grade133-signoff-run:release-1.6 grade133-measure:release-1.6 \
                      grade133-ir-maps:release-1.6 grade133-outline:release-1.6 grade133-distance:release-1.6 \
                      grade133-clock:release-1.6 grade133-equiv:release-1.6 grade133-area:release-1.6 \
                      grade133-list:release-1.6 grade133-update-time: grade133-test-mend:
SIGNOFF_1_1_STEPS   = gds: signoff-run:gds measure:gds ir-maps:gds check-outline:gds equiv-final:gds

define run_steps
	@mkdir -p $(SIGNOFF_LOGS); passed=0; failed=0; built=" "; \
	for pair in $(1); do \
	    step=$${pair%%:*}; needs=$${pair#*:}; log=$(SIGNOFF_LOGS)/$$step.log; \
	    if [ -n "$$needs" ] && [ "$${built#* $$needs }" = "$$built" ]; then \
	        result=SKIP; note="not run, $$needs did not build"; \
	    elif $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
	        result=PASS; note="$$log $$(grep '^SIGNOFF [A-Z]' $$log | tail -1)"; \
	    else \
	        result=FAIL; note="$$log $$(grep '^SIGNOFF [A-Z]' $$log | tail -1)"; \
	    fi; \
	    case $$step in *signoff-run) \
	        if [ $$result = PASS ] && ! grep -q '^SIGNOFF PASS' $$log; then result=OPEN; fi ;; \
	    esac; \
	    if [ $$result = PASS ]; then passed=$$((passed + 1)); built="$$built$$step "; \
	    else failed=$$((failed + 1)); fi; \
	    printf '%-5s %-23s %s\n' $$result $$step "$$note"; \
	done; \
	echo "$$passed passed, $$failed not passed"; \
	test $$failed -eq 0
endef

.PHONY: signoff signoff-133 signoff-1.1 signoff-run release-1.6 views views-1.1

# The grade's layout runs beside release 1.1's, which the frozen check
# needs.
release-1.6:
	$(MAKE) --no-print-directory -j 2 grade133-gds $(FLOW_DIR)/final.odb
	$(MAKE) --no-print-directory grade133-final-timing

signoff signoff-133:
	$(call run_steps,$(SIGNOFF_1_6_STEPS))

signoff-1.1:
	$(call run_steps,$(SIGNOFF_1_1_STEPS))

# Hand-off views of release 1.6 and of release 1.1.
views: grade133-views

views-1.1: flow-views

signoff-run: $(FLOW_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS)
