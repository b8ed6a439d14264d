# ============================================================================
# grade133.mk : speed grade 133 MHz, a new layout of ECO 1's patched copy
# ============================================================================

G133_DIR            = $(BUILD)/grade133
G133_SRC            = $(G133_DIR)/src
G133_SDC_DIR        = sdc/grade133
G133_CONFIG         = signoff/flcs_133.toml
G133_PATCHES        = eco/eco1/rtl.patch eco/eco1/tb.patch grade133/design.patch grade133/tb.patch \
                      grade133/rtl_mend.patch grade133/tb_mend.patch
G133_FLOW           = $(G133_DIR)/flow
G133_SPARE_FLOW     = $(G133_DIR)/spare/flow

# Release 1.1's core, from its floorplan (B9): the grade keeps its outline.
G133_CORE_SIZE      = 2380.32 1984.50

# A make of the grade's own folder. Its stages are the release's flow with
# the grade's constraints of every mode, the release's core and the macro
# clock advance in the clock tree.
G133_MAKE           = $(MAKE) --no-print-directory BUILD=$(G133_DIR) DESIGN_JSON=$(G133_SRC)/design.json \
                      SDC_DIR=$(G133_SDC_DIR) SDC_FUNC=$(G133_SDC_DIR)/flcs_func.sdc \
                      SIGNOFF_CONFIG=$(G133_CONFIG) CORE_SIZE="$(G133_CORE_SIZE)" \
                      CTS_HOOK=grade133/clock_advance.tcl CTS_ROOT_CELLS="$(G133_ROOT_CELLS)" \
                      SPARE_PLAN_OPTIONS="$(G133_SPARE_PLAN)" SPARE_CLOCK_RULE=register \
                      SPARE_CLOCK_REACH=$(G133_SPARE_REACH)

# The fe_clk test mux stands beside the clock root, so that the free-running
# trunk of clk_core, which the tree builder starts beside that mux, starts
# at the root. Placed by its pad, it took the trunk's top 950 um west.
G133_ROOT_CELLS     = u_core.u_clkrst.u_fe_clkmux.u_cell

# Spare groups go in last, as many as the room under the band's top leaves,
# control-logic groups first, and spare flops hang on register leaves alone,
# never on a net of a macro's early branch. Near the pads and the macros
# the nearest such leaf can lie beyond the release's 100 um, so a spare
# flop may reach 200 um for it.
G133_SPARE_REACH    = 200
G133_SPARE_PLAN     = --count-rule room --clock-rule register --clock-um $(G133_SPARE_REACH)

# A make of the spare level's folder, the grade's sign-off layout, for the
# checks and views that take a flow folder. It takes the databases and the
# grade's synthesis as they are.
G133_FINAL_MAKE     = $(MAKE) --no-print-directory BUILD=$(G133_DIR)/spare DESIGN_JSON=$(G133_SRC)/design.json \
                      SYNTH_DIR=$(abspath $(G133_DIR)/synth) SDC_DIR=$(G133_SDC_DIR) \
                      SDC_FUNC=$(G133_SDC_DIR)/flcs_func.sdc SIGNOFF_CONFIG=$(G133_CONFIG) \
                      -o $(abspath $(G133_DIR)/synth)/$(TOP).v -o $(G133_SPARE_FLOW)/7_final.odb \
                      -o $(G133_SPARE_FLOW)/final.odb -o $(G133_SPARE_FLOW)/final.gds
G133_RECORDS        = POWER_TABLE=doc/grade133_power_table.inc IR_TABLE=doc/grade133_ir_table.inc \
                      IR_PICTURES=runs/grade133

.PHONY: grade133-source grade133-synth grade133-layout grade133-timing grade133-spare grade133-gds \
        grade133-distance grade133-list grade133-outline grade133-final-timing grade133-measure \
        grade133-ir-maps grade133-equiv grade133-views grade133-signoff-run grade133-drc-extra \
        grade133-picture

# ---------------------------------------------------------------- sources
grade133-source: $(G133_SRC)/design.json

G133_SOURCE_INPUTS  = $(G133_PATCHES) eco/eco_source.py design.json $(shell find rtl tb -type f | sort)

$(G133_SRC)/design.json: $(call stamp,grade133_source,$(G133_SOURCE_INPUTS),)
	python3 eco/eco_source.py --out $(G133_SRC) $(foreach p,$(G133_PATCHES),--patch $(p))

# ---------------------------------------------------------------- synthesis
grade133-synth: $(G133_SRC)/design.json
	$(G133_MAKE) synth

# ---------------------------------------------------------------- layout
# Placement to the routed and repaired database, before the spares.
grade133-layout: $(G133_SRC)/design.json
	$(G133_MAKE) export

grade133-timing: grade133-layout
	$(G133_MAKE) timing-final

# ---------------------------------------------------------------- spares and GDS
# The spare stage is the release's placement ECO, run on the grade's routed
# database; its GDS draws front-end fill around outlines alone, so that a
# later metal-only fix keeps the base masks.
grade133-spare: grade133-layout
	$(G133_MAKE) $(G133_SPARE_FLOW)/final.odb

grade133-gds: grade133-spare
	$(G133_MAKE) $(G133_SPARE_FLOW)/final.gds

grade133-distance: grade133-spare
	$(G133_MAKE) spare-distance

# The hand-off list of every spare of the grade, for its next ECO.
grade133-list: grade133-spare
	python3 scripts/spare_list.py --def $(G133_SPARE_FLOW)/final.def --lef $(SPARE_CELL_LEF) \
	    --csv doc/grade133_spare_list.csv

grade133-outline: grade133-spare
	$(G133_MAKE) spare-outline

# ---------------------------------------------------------------- checks of the sign-off layout
grade133-final-timing: grade133-spare
	$(G133_FINAL_MAKE) timing-final

grade133-measure: grade133-spare
	$(G133_FINAL_MAKE) $(G133_RECORDS) measure

grade133-ir-maps: grade133-spare
	mkdir -p runs/grade133
	$(G133_FINAL_MAKE) $(G133_RECORDS) ir-maps

grade133-equiv: grade133-spare
	$(G133_FINAL_MAKE) equiv-final

grade133-views: grade133-gds
	$(G133_FINAL_MAKE) FLOW_DIR=$(abspath $(G133_SPARE_FLOW)) flow-views

grade133-signoff-run: grade133-gds
	signoff run $(G133_CONFIG) $(SIGNOFF_OPTIONS)

# The kit's whole DRC deck with its extra rules, outside make signoff.
grade133-drc-extra: grade133-gds
	$(G133_FINAL_MAKE) drc-extra

# The README picture of release 1.5: the overview with the spares marked.
grade133-picture: grade133-spare
	mkdir -p runs/grade133
	env FLOW_DIR=$(G133_SPARE_FLOW) PICTURE_STAGE=final PICTURE_VIEW=spares PICTURE_FILE=runs/grade133/overview.png \
	    $(PICTURE_RUN) flow/picture.tcl > $(G133_SPARE_FLOW)/picture.log 2>&1 || \
	    (tail -5 $(G133_SPARE_FLOW)/picture.log; exit 1)

include grade133/clock.mk
include grade133/bench.mk
include grade133/area.mk

# ---------------------------------------------------------------- CI
# The grade's own checks on small inputs, bad ones among them, the case
# generator against the committed cases, and sign-off's lock and design
# checks of the grade's copy.
.PHONY: grade133-ci

grade133-ci: $(G133_SRC)/design.json test-bench-cases test-clock-arrivals test-area-stages grade133-test-mend
	tests/unit/grade133/run.sh
	signoff run $(G133_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/ci-grade133

# ---------------------------------------------------------------- update time
# The workload run on the grade's copy with a probe bound into the update
# engine, which prints the cycles of each update and of each of its holds.
# It fails without BENCH PASS, without an update that ends, or with an
# update longer than the plan's bound (plan, section 3.3).
G133_UPDATE_DIR     = $(G133_DIR)/update-time
G133_UPDATE_BOUND  ?= 23450

.PHONY: grade133-update-time

grade133-update-time: $(G133_SRC)/design.json
	rm -rf $(G133_UPDATE_DIR) && mkdir -p $(G133_UPDATE_DIR)
	$(call g133_bench_build,$(G133_UPDATE_DIR),$(G133_SRC)/design.json,scripts/measure/update_time_probe.sv)
	$(G133_UPDATE_DIR)/obj/bench +test=workload \
	    +period_ns=$$(python3 -c 'import json; print(json.load(open("$(G133_SRC)/design.json"))["clocks"][0]["period_ns"])') \
	    < /dev/null > $(G133_UPDATE_DIR)/run.log 2>&1 || true
	grep '^UPDATE' $(G133_UPDATE_DIR)/run.log
	@grep -qx 'BENCH PASS' $(G133_UPDATE_DIR)/run.log || { echo "UPDATE TIME FAIL: the workload run did not pass"; exit 1; }; \
	longest=$$(awk '$$1 == "UPDATE" && $$2 == "cycles" {if ($$3 > m) m = $$3; n++} END {if (n) print m}' \
	    $(G133_UPDATE_DIR)/run.log); \
	if [ -z "$$longest" ]; then echo "UPDATE TIME FAIL: no update ended"; exit 1; fi; \
	if [ $$longest -gt $(G133_UPDATE_BOUND) ]; then \
	    echo "UPDATE TIME FAIL: $$longest cycles, above $(G133_UPDATE_BOUND)"; exit 1; fi; \
	echo "UPDATE TIME PASS: longest update $$longest cycles, bound $(G133_UPDATE_BOUND)"
