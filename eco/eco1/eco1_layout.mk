# ============================================================================
# eco1_layout.mk : ECO 1 as a placement ECO on release 1.1's routed database
# ============================================================================

# Outside the build: the Makefile does not include this file. It is the
# placement ECO of release 1.2, which the speed grade's new layout does not
# need, and it runs as make signoff-1.2 at the commit that the README names.
ECO1_SYNTH          = $(ECO1_DIR)/synth
ECO1_PATCH          = $(ECO1_DIR)/patch
ECO1_FLOW           = $(ECO1_DIR)/flow
ECO1_CONFIG         = signoff/flcs_eco1.toml

# A make of the ECO's own folder, for the checks and views that take a
# flow folder. The ECO's databases are built here, so that make takes them
# as they are and never rebuilds the release's stages in that folder.
ECO1_MAKE           = $(MAKE) --no-print-directory BUILD=$(ECO1_DIR) DESIGN_JSON=$(ECO1_SRC)/design.json \
                      SIGNOFF_CONFIG=$(ECO1_CONFIG) \
                      -o $(ECO1_FLOW)/7_final.odb -o $(ECO1_FLOW)/final.odb -o $(ECO1_FLOW)/final.gds

.PHONY: test-eco eco1 eco1-synth eco1-patch eco1-timing eco1-equiv eco1-measure eco1-ir-maps \
        eco1-outline eco1-views eco1-signoff-run eco1-paths

# ---------------------------------------------------------------- patch generator
# The netlist patch on small netlists, one of them a bad input.
test-eco:
	python3 scripts/test_eco_cone.py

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
