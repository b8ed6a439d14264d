# ============================================================================
# eco1_metal.mk : ECO 1 in metal on the spare base, to GDS
# ============================================================================

# Outside the build: the Makefile does not include this file. It is the
# metal-only ECO of release 1.3 on its spare base (spare_base.mk), which the
# speed grade's new layout does not need, and it runs as make signoff-1.3 at
# the commit that the README names.

ECO1_METAL_DIR      = $(BUILD)/eco1_metal
ECO1_METAL_PATCH    = $(ECO1_METAL_DIR)/patch
ECO1_METAL_FLOW     = $(ECO1_METAL_DIR)/flow
ECO1_METAL_CONFIG   = signoff/flcs_eco1_metal.toml

# A make of the ECO's own folder, for the checks and views that take a flow
# folder. Its synthesis is ECO 1's, of the patched RTL.
ECO1_METAL_MAKE     = $(MAKE) --no-print-directory BUILD=$(ECO1_METAL_DIR) DESIGN_JSON=$(ECO1_SRC)/design.json \
                      SYNTH_DIR=$(abspath $(ECO1_SYNTH)) SIGNOFF_CONFIG=$(ECO1_METAL_CONFIG) \
                      -o $(abspath $(ECO1_SYNTH))/$(TOP).v \
                      -o $(ECO1_METAL_FLOW)/7_final.odb -o $(ECO1_METAL_FLOW)/final.odb -o $(ECO1_METAL_FLOW)/final.gds

.PHONY: eco1-metal eco1-metal-patch eco1-metal-timing eco1-metal-paths eco1-metal-mask eco1-metal-equiv \
        eco1-metal-measure eco1-metal-ir-maps eco1-metal-outline eco1-metal-distance eco1-metal-list \
        eco1-metal-views eco1-metal-signoff-run eco1-metal-drc-extra eco1-metal-picture test-mask-compare

# ---------------------------------------------------------------- netlist patch
# ECO 1's proved patch, mapped onto free spares of the spare base. Every
# candidate carrier within reach is written and proved, and the layout
# script keeps the one with the most setup slack.
eco1-metal-patch: $(ECO1_METAL_PATCH)/candidates.txt

$(ECO1_METAL_PATCH)/candidates.txt: $(SYNTH_DIR)/$(TOP).v $(ECO1_SYNTH)/$(TOP).v $(SPARE_FLOW)/7_final.odb \
                                    $(call stamp,eco1_metal_patch,eco/eco_cone.py,$(ECO1_LIBERTY) $(SPARE_CELL_LEF))
	rm -rf $(@D) && mkdir -p $(@D)
	python3 eco/eco_cone.py --old $(SYNTH_DIR)/$(TOP).v --new $(ECO1_SYNTH)/$(TOP).v \
	    --layout $(SPARE_FLOW)/7_final.v $(ECO1_LIBERTY) --prefix eco1 \
	    --spare-def $(SPARE_FLOW)/7_final.def --lef $(SPARE_CELL_LEF) --map-dir $(@D) \
	    --tcl $(@D)/edits.tcl --report $(@D)/cone.rpt --added $(@D)/added.txt --removed $(@D)/removed.txt \
	    --nets $(@D)/nets.txt
	test -s $@

# ---------------------------------------------------------------- layout
# The spare base's final database is the start. No cell is added, moved or
# resized, and the fillers stay.
ECO1_METAL_INPUTS   = eco/eco1_metal/eco1_metal.tcl flow/settings.tcl flow/corners.tcl $(SDC_FUNC)

$(ECO1_METAL_FLOW)/eco1_metal_route.odb: $(ECO1_METAL_PATCH)/candidates.txt $(SPARE_FLOW)/7_final.odb \
                                         $(call stamp,eco1_metal_route,$(ECO1_METAL_INPUTS),$(BACKEND_VALUES))
	mkdir -p $(ECO1_METAL_FLOW)
	cp $(SPARE_FLOW)/7_final.odb $(ECO1_METAL_FLOW)/7_start.odb
	cp $(SPARE_FLOW)/scan_chains.txt $(ECO1_METAL_FLOW)/scan_chains.txt
	env FLOW_DIR=$(ECO1_METAL_FLOW) ECO_PATCH_DIR=$(ECO1_METAL_PATCH) \
	    $(PNR_RUN) -log $(ECO1_METAL_FLOW)/eco1_metal_route.log eco/eco1_metal/eco1_metal.tcl > /dev/null
	$(check_stage_log) $(ECO1_METAL_FLOW)/eco1_metal_route.log

$(ECO1_METAL_FLOW)/7_final.odb: $(ECO1_METAL_FLOW)/eco1_metal_route.odb \
                                $(call stamp,eco1_metal_final,flow/final.tcl flow/spef.tcl $(BACKEND_COMMON),$(BACKEND_VALUES))
	rm -rf $(ECO1_METAL_FLOW)/reports/7_final_timing.rpt $(ECO1_METAL_DIR)/measure $(ECO1_METAL_DIR)/equivalence \
	    $(ECO1_METAL_DIR)/views
	env FLOW_DIR=$(ECO1_METAL_FLOW) FINAL_SOURCE=eco1_metal_route FINAL_STAGE=7_final \
	    $(PNR_RUN) -log $(ECO1_METAL_FLOW)/7_final.log flow/final.tcl > /dev/null
	$(check_stage_log) $(ECO1_METAL_FLOW)/7_final.log
	env FLOW_DIR=$(ECO1_METAL_FLOW) SPEF_STAGE=7_final $(DB_RUN) flow/spef.tcl > $(ECO1_METAL_FLOW)/7_final_rc.log 2>&1 || \
	    (tail -5 $(ECO1_METAL_FLOW)/7_final_rc.log; exit 1)

$(ECO1_METAL_FLOW)/final.odb: $(ECO1_METAL_FLOW)/7_final.odb \
                              $(call stamp,eco1_metal_export,flow/export.tcl flow/settings.tcl,$(LAYOUT_VALUES) $(DB_VERSION))
	env FLOW_DIR=$(ECO1_METAL_FLOW) EXPORT_STAGE=7_final $(DB_RUN) flow/export.tcl > $(ECO1_METAL_FLOW)/export.log 2>&1 || \
	    (tail -5 $(ECO1_METAL_FLOW)/export.log; exit 1)

$(ECO1_METAL_FLOW)/final.gds: $(ECO1_METAL_FLOW)/final.odb \
                              $(call stamp,eco1_metal_gds,flow/gds.py flow/fill_space.py,$(GDS_VALUES))
	$(KLAYOUT_RUN) -r flow/gds.py \
	    -rd def_file=$(ECO1_METAL_FLOW)/final.def \
	    -rd out_file=$@ \
	    -rd "lef_files=$(GDS_LEFS)" \
	    -rd "gds_files=$(GDS_CELLS)" \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd front_fill=outlines \
	    > $(ECO1_METAL_FLOW)/gds.log 2>&1 || (tail -5 $(ECO1_METAL_FLOW)/gds.log; exit 1)
	grep "^GDS" $(ECO1_METAL_FLOW)/gds.log

eco1-metal: $(ECO1_METAL_FLOW)/final.gds
	$(MAKE) --no-print-directory eco1-metal-timing eco1-metal-paths eco1-metal-mask

# ---------------------------------------------------------------- checks of the metal ECO
eco1-metal-timing: $(ECO1_METAL_FLOW)/7_final.odb
	$(ECO1_METAL_MAKE) timing-final

# The worst setup and hold paths through the chosen spares, functional
# mode, at both corners.
eco1-metal-paths: $(ECO1_METAL_FLOW)/7_final.odb
	for corner in slow fast; do \
	    env FLOW_DIR=$(ECO1_METAL_FLOW) TIMING_MODE=func TIMING_CORNER=$$corner \
	        PATH_CELLS="$$(awk '$$1 == "chosen" {print $$3}' $(ECO1_METAL_FLOW)/reports/eco1_metal_choice.rpt)" \
	        PATH_REPORT=paths $(PNR_TOOL) -no_splash -threads 1 -exit -log $(ECO1_METAL_FLOW)/paths_$$corner.log \
	        eco/paths.tcl > /dev/null || exit 1; \
	    $(check_stage_log) $(ECO1_METAL_FLOW)/paths_$$corner.log || exit 1; \
	    grep -h "slack" $(ECO1_METAL_FLOW)/reports/paths_func_$$corner.rpt | sed "s/^/$$corner /"; \
	done

# Every layer that a metal-only change must leave alone, against the
# spare base's GDS.
eco1-metal-mask: $(ECO1_METAL_FLOW)/final.gds $(SPARE_FLOW)/final.gds
	python3 scripts/mask_compare.py --base $(SPARE_FLOW)/final.gds --eco $(ECO1_METAL_FLOW)/final.gds \
	    --threads $(THREADS) --report $(ECO1_METAL_DIR)/mask_compare.rpt

eco1-metal-equiv: $(ECO1_METAL_FLOW)/7_final.odb $(ECO1_SYNTH)/$(TOP).v
	$(ECO1_METAL_MAKE) equiv-final

ECO1_METAL_RECORDS  = POWER_TABLE=doc/eco1_metal_power_table.inc IR_TABLE=doc/eco1_metal_ir_table.inc \
                      IR_PICTURES=runs/eco1_metal

eco1-metal-measure: $(ECO1_METAL_FLOW)/final.odb
	$(ECO1_METAL_MAKE) $(ECO1_METAL_RECORDS) measure

eco1-metal-ir-maps: $(ECO1_METAL_FLOW)/final.odb
	mkdir -p runs/eco1_metal
	$(ECO1_METAL_MAKE) $(ECO1_METAL_RECORDS) ir-maps

eco1-metal-outline: $(ECO1_METAL_FLOW)/final.odb
	$(ECO1_METAL_MAKE) check-outline

eco1-metal-distance: $(ECO1_METAL_FLOW)/final.odb
	python3 scripts/spare_distance.py --def $(ECO1_METAL_FLOW)/final.def --lef $(SPARE_CELL_LEF) \
	    --report $(ECO1_METAL_DIR)/distance.rpt

# The hand-off list of release 1.3, with the spares that ECO 1 uses.
eco1-metal-list: $(ECO1_METAL_FLOW)/final.odb
	python3 scripts/spare_list.py --def $(ECO1_METAL_FLOW)/final.def --lef $(SPARE_CELL_LEF) \
	    --csv doc/spare_list.csv

eco1-metal-views: $(ECO1_METAL_FLOW)/final.gds
	$(ECO1_METAL_MAKE) FLOW_DIR=$(abspath $(ECO1_METAL_FLOW)) flow-views

eco1-metal-signoff-run: $(ECO1_METAL_FLOW)/final.gds
	signoff run $(ECO1_METAL_CONFIG) $(SIGNOFF_OPTIONS)

# The kit's whole DRC deck with its extra rules, outside make signoff.
eco1-metal-drc-extra: $(ECO1_METAL_FLOW)/final.gds
	$(ECO1_METAL_MAKE) drc-extra

# The README picture of release 1.3: the overview with the spares marked.
eco1-metal-picture: $(ECO1_METAL_FLOW)/final.odb
	mkdir -p runs/eco1_metal
	env FLOW_DIR=$(ECO1_METAL_FLOW) PICTURE_STAGE=final PICTURE_VIEW=spares PICTURE_FILE=runs/eco1_metal/overview.png \
	    $(PICTURE_RUN) flow/picture.tcl > $(ECO1_METAL_FLOW)/picture.log 2>&1 || \
	    (tail -5 $(ECO1_METAL_FLOW)/picture.log; exit 1)

# ---------------------------------------------------------------- tests
# The mask comparison on changed copies of a chip, bad ones among them.
test-mask-compare:
	python3 scripts/test_mask_compare.py --threads 2
