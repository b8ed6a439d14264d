# ============================================================================
# spare.mk : spare cells on a routed database, the speed grade's last stage
# ============================================================================

# The grade's make runs these stages in its own folder (grade133.mk). The
# release's own spare base, release 1.3's, is outside the build
# (spare_base.mk).
SPARE_DIR           = $(BUILD)/spare
SPARE_PLAN_DIR      = $(SPARE_DIR)/plan
SPARE_FLOW          = $(SPARE_DIR)/flow
SPARE_LEFS          = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                      $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
SPARE_CELL_LEF      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# A derived part may set the plan's count and clock rules and the insertion's
# clock rule, for example --count-rule room --clock-rule register with
# SPARE_CLOCK_RULE=register. Empty, they give release 1.3's rules.
SPARE_PLAN_OPTIONS ?=
SPARE_CLOCK_RULE   ?=
SPARE_CLOCK_REACH  ?=

# A make of the spare folder, for the checks that take a flow folder. It
# takes the spare databases and the synthesis as they are.
SPARE_MAKE          = $(MAKE) --no-print-directory BUILD=$(SPARE_DIR) SYNTH_DIR=$(abspath $(SYNTH_DIR)) \
                      -o $(abspath $(SYNTH_DIR))/$(TOP).v \
                      -o $(SPARE_FLOW)/7_final.odb -o $(SPARE_FLOW)/final.odb -o $(SPARE_FLOW)/final.gds

.PHONY: spare-plan spare-distance spare-outline test-spare

# ---------------------------------------------------------------- plan
spare-plan: $(SPARE_PLAN_DIR)/groups.txt

$(SPARE_PLAN_DIR)/groups.txt: $(FLOW_DIR)/final.odb \
                              $(call stamp,spare_plan,eco/spare/spare_plan.py scripts/check_floorplan.py \
                              scripts/spare_distance.py,$(SPARE_LEFS) $(SPARE_PLAN_OPTIONS))
	mkdir -p $(@D)
	python3 eco/spare/spare_plan.py --def $(FLOW_DIR)/final.def $(foreach f,$(SPARE_LEFS),--lef $(f)) \
	    --plan $@.tmp --report $(@D)/plan.rpt $(SPARE_PLAN_OPTIONS)
	mv $@.tmp $@

# ---------------------------------------------------------------- layout
# The routed database is copied in as the start, with its scan chain
# record, which the spares leave as it is.
SPARE_LAYOUT_INPUTS = eco/spare/spare.tcl flow/settings.tcl flow/corners.tcl flow/fill.tcl $(SDC_FUNC)

$(SPARE_FLOW)/spare_route.odb: $(SPARE_PLAN_DIR)/groups.txt $(FLOW_DIR)/7_final.odb \
                               $(call stamp,spare_route,$(SPARE_LAYOUT_INPUTS),$(BACKEND_VALUES) $(SPARE_CLOCK_RULE) $(SPARE_CLOCK_REACH))
	mkdir -p $(SPARE_FLOW)
	cp $(FLOW_DIR)/7_final.odb $(SPARE_FLOW)/7_start.odb
	cp $(FLOW_DIR)/scan_chains.txt $(SPARE_FLOW)/scan_chains.txt
	env FLOW_DIR=$(SPARE_FLOW) SPARE_PLAN=$(SPARE_PLAN_DIR)/groups.txt SPARE_CLOCK_RULE=$(SPARE_CLOCK_RULE) \
	    SPARE_CLOCK_REACH=$(SPARE_CLOCK_REACH) \
	    $(PNR_RUN) -log $(SPARE_FLOW)/spare_route.log eco/spare/spare.tcl > /dev/null
	$(check_stage_log) $(SPARE_FLOW)/spare_route.log

$(SPARE_FLOW)/7_final.odb: $(SPARE_FLOW)/spare_route.odb \
                           $(call stamp,spare_final,flow/final.tcl flow/spef.tcl $(BACKEND_COMMON),$(BACKEND_VALUES))
	rm -rf $(SPARE_FLOW)/reports/7_final_timing.rpt $(SPARE_DIR)/measure $(SPARE_DIR)/equivalence $(SPARE_DIR)/views
	env FLOW_DIR=$(SPARE_FLOW) FINAL_SOURCE=spare_route FINAL_STAGE=7_final \
	    $(PNR_RUN) -log $(SPARE_FLOW)/7_final.log flow/final.tcl > /dev/null
	$(check_stage_log) $(SPARE_FLOW)/7_final.log
	env FLOW_DIR=$(SPARE_FLOW) SPEF_STAGE=7_final $(DB_RUN) flow/spef.tcl > $(SPARE_FLOW)/7_final_rc.log 2>&1 || \
	    (tail -5 $(SPARE_FLOW)/7_final_rc.log; exit 1)

$(SPARE_FLOW)/final.odb: $(SPARE_FLOW)/7_final.odb \
                         $(call stamp,spare_export,flow/export.tcl flow/settings.tcl,$(LAYOUT_VALUES) $(DB_VERSION))
	env FLOW_DIR=$(SPARE_FLOW) EXPORT_STAGE=7_final $(DB_RUN) flow/export.tcl > $(SPARE_FLOW)/export.log 2>&1 || \
	    (tail -5 $(SPARE_FLOW)/export.log; exit 1)

# Front-end fill around cell outlines alone, so that a later metal-only
# change leaves every base layer as it is.
$(SPARE_FLOW)/final.gds: $(SPARE_FLOW)/final.odb $(call stamp,spare_gds,flow/gds.py flow/fill_space.py,$(GDS_VALUES))
	$(KLAYOUT_RUN) -r flow/gds.py \
	    -rd def_file=$(SPARE_FLOW)/final.def \
	    -rd out_file=$@ \
	    -rd "lef_files=$(GDS_LEFS)" \
	    -rd "gds_files=$(GDS_CELLS)" \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    -rd front_fill=outlines \
	    > $(SPARE_FLOW)/gds.log 2>&1 || (tail -5 $(SPARE_FLOW)/gds.log; exit 1)
	grep "^GDS" $(SPARE_FLOW)/gds.log

# ---------------------------------------------------------------- checks
# Distances from every standard cell to the nearest group and spare flop.
spare-distance: $(SPARE_FLOW)/final.odb
	python3 scripts/spare_distance.py --def $(SPARE_FLOW)/final.def --lef $(SPARE_CELL_LEF) \
	    --report $(SPARE_DIR)/distance.rpt

spare-outline: $(SPARE_FLOW)/final.odb
	$(SPARE_MAKE) check-outline

# ---------------------------------------------------------------- tests
# The plan's room and clock rules, the distance check and the spare list on
# small layouts, bad ones among them.
test-spare:
	python3 scripts/test_spare_plan.py
	python3 scripts/test_spare_distance.py
	python3 scripts/test_spare_list.py
