# ============================================================================
# backend.mk : clock tree, routing, final views, ECO and GDS targets
# ============================================================================

PLATFORM_DIR    = $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_PATH    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DB_RUN         ?= openroad -no_splash -threads $(THREADS) -exit
KLAYOUT_RUN    ?= env KLAYOUT_PATH=$(KLAYOUT_PATH) PDK=ihp-sg13g2 klayout -n sg13g2 -zz
DB_VERSION     := $(shell openroad -version 2>/dev/null)
GDS_VERSION    := $(shell klayout -v 2>/dev/null)

# stop: no detailed route over global-route overflow (the rule)
# accept: route anyway, for a diagnostic layout that cannot pass sign-off
ROUTE_OVERFLOW ?= stop
export ROUTE_OVERFLOW

# ---------------------------------------------------------------- views
SRAM_LEFS       = $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
GDS_LEFS        = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                  $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
                  $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                  $(SRAM_LEFS)
GDS_CELLS       = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                  $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
                  $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                  $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)

BACKEND_COMMON  = flow/settings.tcl flow/corners.tcl $(SDC_FUNC)
BACKEND_VALUES  = $(LAYOUT_VALUES) $(ROUTE_OVERFLOW)

.PHONY: cts route final eco timing-final equiv-final export gds picture-final picture-overview congestion-map

# ---------------------------------------------------------------- stages
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb \
                       $(call stamp,4_cts,flow/cts.tcl $(CTS_HOOK) $(BACKEND_COMMON),$(BACKEND_VALUES) $(CTS_ROOT_CELLS))
	$(PNR_RUN) -log $(FLOW_DIR)/4_cts.log flow/cts.tcl > /dev/null
	$(check_stage_log) $(FLOW_DIR)/4_cts.log

route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb \
                         $(call stamp,5_route,flow/route.tcl flow/fill.tcl $(BACKEND_COMMON),$(BACKEND_VALUES))
	$(PNR_RUN) -log $(FLOW_DIR)/5_route.log flow/route.tcl > /dev/null || \
	    (python3 flow/congestion_map.py --report $(FLOW_DIR)/reports/congestion.rpt \
	        --def $(FLOW_DIR)/4_cts.def --lef $(SRAM_LEFS) \
	        --output $(FLOW_DIR)/congestion.png; tail -5 $(FLOW_DIR)/5_route.log; exit 1)
	$(check_stage_log) $(FLOW_DIR)/5_route.log

final: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_route.odb \
                         $(call stamp,6_final,flow/final.tcl $(BACKEND_COMMON),$(BACKEND_VALUES))
	$(PNR_RUN) -log $(FLOW_DIR)/6_final.log flow/final.tcl > /dev/null
	$(check_stage_log) $(FLOW_DIR)/6_final.log

# The ECO repairs the final database in the functional mode, then in scan
# capture and shift, each time on parasitics extracted from the routed DEF
# as sign-off extracts them. Its result is checked and written out again
# by the final stage, as 7_final.
ECO_MODE_RUN = env SDC_FUNC=$(SDC_DIR)/flcs_$(1).sdc ECO_MODE=$(1) ECO_SOURCE=$(2) ECO_STAGE=$(3) \
	$(PNR_RUN) -log $(FLOW_DIR)/$(3).log flow/eco_test.tcl > /dev/null
SPEF_RUN     = env SPEF_STAGE=$(1) $(DB_RUN) flow/spef.tcl > $(FLOW_DIR)/$(1)_rc.log 2>&1 || \
	(tail -5 $(FLOW_DIR)/$(1)_rc.log; exit 1)

eco: $(FLOW_DIR)/7_final.odb

ECO_INPUTS      = flow/eco.tcl flow/eco_test.tcl flow/spef.tcl flow/fill.tcl flow/final.tcl \
                  $(SDC_DIR)/flcs_capture.sdc $(SDC_DIR)/flcs_shift.sdc $(BACKEND_COMMON)

$(FLOW_DIR)/7_final.odb: $(FLOW_DIR)/6_final.odb \
                         $(call stamp,7_final,$(ECO_INPUTS),$(BACKEND_VALUES) $(DB_VERSION))
	$(call SPEF_RUN,6_final)
	$(PNR_RUN) -log $(FLOW_DIR)/7_eco.log flow/eco.tcl > /dev/null
	$(check_stage_log) $(FLOW_DIR)/7_eco.log
	$(call SPEF_RUN,7_eco)
	$(call ECO_MODE_RUN,capture,7_eco,7_eco_capture)
	$(check_stage_log) $(FLOW_DIR)/7_eco_capture.log
	$(call SPEF_RUN,7_eco_capture)
	$(call ECO_MODE_RUN,shift,7_eco_capture,7_eco_shift)
	$(check_stage_log) $(FLOW_DIR)/7_eco_shift.log
	env FINAL_SOURCE=7_eco_shift FINAL_STAGE=7_final $(PNR_RUN) -log $(FLOW_DIR)/7_final.log flow/final.tcl > /dev/null
	$(check_stage_log) $(FLOW_DIR)/7_final.log
	$(call SPEF_RUN,7_final)

# The flow's own timing of the final database, one session per mode and
# corner, on the parasitics extracted from its DEF. The summary lines are
# compared with sign-off's slack.
TIMING_MODES    = func shift capture mbist
TIMING_CORNERS  = slow fast
TIMING_INPUTS   = flow/timing.tcl $(foreach m,$(TIMING_MODES),$(SDC_DIR)/flcs_$(m).sdc) $(BACKEND_COMMON)

timing-final: $(FLOW_DIR)/reports/7_final_timing.rpt

$(FLOW_DIR)/reports/7_final_timing.rpt: $(FLOW_DIR)/7_final.odb \
                                        $(call stamp,timing_final,$(TIMING_INPUTS),$(BACKEND_VALUES))
	rm -f $(foreach m,$(TIMING_MODES),$(foreach c,$(TIMING_CORNERS),$(FLOW_DIR)/reports/7_final_$(m)_$(c)_summary.rpt))
	status=0; pids=; \
	for mode in $(TIMING_MODES); do \
	    for corner in $(TIMING_CORNERS); do \
	        env TIMING_STAGE=7_final TIMING_MODE=$$mode TIMING_CORNER=$$corner \
	            $(PNR_TOOL) -no_splash -threads 1 -exit -log $(FLOW_DIR)/7_final_timing_$${mode}_$$corner.log \
	            flow/timing.tcl > /dev/null & \
	        pids="$$pids $$!"; \
	    done; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0
	for mode in $(TIMING_MODES); do \
	    for corner in $(TIMING_CORNERS); do \
	        $(check_stage_log) $(FLOW_DIR)/7_final_timing_$${mode}_$$corner.log || exit 1; \
	        cat $(FLOW_DIR)/reports/7_final_$${mode}_$${corner}_summary.rpt; \
	    done; \
	done > $@.tmp
	mv $@.tmp $@
	cat $@

# The final netlist against the RTL, with the scan chains left to the scan
# shift simulation.
equiv-final: $(EQ_DIR)/7_final.proved

$(EQ_DIR)/7_final.proved: $(FLOW_DIR)/7_final.odb $(SYNTH_DIR)/$(TOP).v $(EQ_STAMP)
	rm -f $@
	$(call run_equivalence,$(EQ_DIR)/7_final,$(FLOW_DIR)/7_final.v,scan)
	touch $@

# ---------------------------------------------------------------- hand-off
export: $(FLOW_DIR)/final.odb

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/7_final.odb \
                       $(call stamp,export,flow/export.tcl flow/settings.tcl,$(LAYOUT_VALUES) $(DB_VERSION))
	env EXPORT_STAGE=7_final $(DB_RUN) flow/export.tcl > $(FLOW_DIR)/export.log 2>&1 || \
	    (tail -5 $(FLOW_DIR)/export.log; exit 1)

gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/7_final_timing.rpt

GDS_VALUES      = $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR) $(KLAYOUT_PATH) $(GDS_VERSION)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(call stamp,gds,flow/gds.py flow/fill_space.py,$(GDS_VALUES))
	$(KLAYOUT_RUN) -r flow/gds.py \
	    -rd def_file=$(FLOW_DIR)/final.def \
	    -rd out_file=$@ \
	    -rd "lef_files=$(GDS_LEFS)" \
	    -rd "gds_files=$(GDS_CELLS)" \
	    -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	    > $(FLOW_DIR)/gds.log 2>&1 || (tail -5 $(FLOW_DIR)/gds.log; exit 1)
	grep "^GDS" $(FLOW_DIR)/gds.log

# ---------------------------------------------------------------- pictures
picture-final: $(FLOW_DIR)/7_final.odb
	env PICTURE_STAGE=7_final PICTURE_FILE=runs/flcs_final.png $(PICTURE_RUN) flow/picture.tcl \
	    > $(FLOW_DIR)/picture_final.log 2>&1

# The README's picture: pads, macros, keep-out and placed cells of the
# sign-off database, without the wires.
picture-overview: $(FLOW_DIR)/final.odb
	env PICTURE_STAGE=final PICTURE_VIEW=overview PICTURE_FILE=runs/flcs_overview.png $(PICTURE_RUN) \
	    flow/picture.tcl > $(FLOW_DIR)/picture_overview.log 2>&1 || (tail -5 $(FLOW_DIR)/picture_overview.log; exit 1)

congestion-map: $(FLOW_DIR)/4_cts.odb
	python3 flow/congestion_map.py --report $(FLOW_DIR)/reports/congestion.rpt \
	    --def $(FLOW_DIR)/4_cts.def --lef $(SRAM_LEFS) --output $(FLOW_DIR)/congestion.png

# ---------------------------------------------------------------- kit deck
# The kit's whole DRC deck with its extra rules, which sign-off leaves out.
# It runs outside make signoff, once on a closed layout.
DRC_EXTRA_DIR   = $(BUILD)/drc_extra
DRC_PARTS      ?= 4
PYTHON_EXE     ?= python3

.PHONY: drc-extra

drc-extra: $(FLOW_DIR)/final.gds
	rm -rf $(DRC_EXTRA_DIR) && mkdir -p $(DRC_EXTRA_DIR)
	env KLAYOUT_PATH=$(KLAYOUT_PATH) PDK=ihp-sg13g2 $(PYTHON_EXE) \
	    $(KLAYOUT_PATH)/tech/drc/run_drc.py --path=$(abspath $<) --topcell=$(TOP) \
	    --mp=$(DRC_PARTS) --no_density --run_dir=$(abspath $(DRC_EXTRA_DIR)) \
	    > $(DRC_EXTRA_DIR)/drc.log 2>&1 || (tail -5 $(DRC_EXTRA_DIR)/drc.log; exit 1)
	tail -5 $(DRC_EXTRA_DIR)/drc.log
