# ============================================================================
# views.mk : hand-off views of the chip for integration
# ============================================================================

VIEWS_DIR       = $(BUILD)/views
VIEWS_WORK      = $(VIEWS_DIR)/work
VIEWS_CASES     = tests/cases/views
VIEW_CORNERS    = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES      = func shift capture mbist
VIEW_SPEF       = $(VIEWS_DIR)/$(TOP)_nom.spef
VIEW_MODEL_SDC  = $(VIEWS_WORK)/flcs_func_model.sdc

# Four sessions side by side at most, on one thread each.
VIEWS_JOBS      = 4
VIEWS_THREADS   = 1

VIEW_FILES      = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef \
                  $(foreach c,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(c).lib) \
                  $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v $(VIEW_SPEF) \
                  $(foreach m,$(VIEW_MODES),$(VIEWS_DIR)/flcs_$(m).sdc)

$(VIEW_FILES) $(VIEW_MODEL_SDC): THREADS = $(VIEWS_THREADS)

VIEWS_CHECK     = python3 scripts/check_views.py --def $(FLOW_DIR)/final.def --interface doc/interface.rst \
                  --signoff $(SIGNOFF_CONFIG) --top $(TOP)

.PHONY: flow-views view-files test-views

# A flow folder of the build's own is brought up to date first. One named
# on the command line (FLOW_DIR=...) is only read.
flow-views:
	$(if $(filter $(BUILD)/flow,$(FLOW_DIR)),$(MAKE) --no-print-directory $(FLOW_DIR)/final.gds)
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) view-files
	$(VIEWS_CHECK) --views $(VIEWS_DIR) > $(VIEWS_WORK)/check.rpt; \
	    status=$$?; cat $(VIEWS_WORK)/check.rpt; exit $$status

view-files: $(VIEW_FILES)

# ---------------------------------------------------------------- layout stamps
# The layout's files run to hundreds of megabytes, so only the make that
# writes the views hashes them.
ifneq ($(filter view-files $(VIEW_FILES),$(MAKECMDGOALS)),)
VIEWS_DB_STAMP  := $(call stamp,views_db,$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def,)
VIEWS_GDS_STAMP := $(call stamp,views_gds,$(FLOW_DIR)/final.gds,)
endif

# ---------------------------------------------------------------- GDS
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS_STAMP)
	mkdir -p $(@D)
	cp $(FLOW_DIR)/final.gds $@

# ---------------------------------------------------------------- abstract and netlists
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v &: $(VIEWS_DB_STAMP) \
        $(call stamp,views_abstract,flow/abstract.tcl flow/settings.tcl,$(LAYOUT_VALUES))
	mkdir -p $(VIEWS_WORK)
	env VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) -log $(VIEWS_WORK)/abstract.log flow/abstract.tcl > /dev/null
	$(check_stage_log) $(VIEWS_WORK)/abstract.log

# ---------------------------------------------------------------- parasitics
$(VIEW_SPEF): $(VIEWS_DB_STAMP) \
        $(call stamp,views_spef,flow/views_spef.tcl flow/settings.tcl flow/corners.tcl,$(LAYOUT_VALUES) $(DB_VERSION))
	mkdir -p $(VIEWS_WORK)
	env VIEWS_DIR=$(VIEWS_DIR) $(DB_RUN) flow/views_spef.tcl > $(VIEWS_WORK)/spef.log 2>&1 || \
	    (tail -5 $(VIEWS_WORK)/spef.log; exit 1)

# ---------------------------------------------------------------- timing models
# The models take the functional mode without its set_driving_cell lines,
# which name the library of the corner that synthesis reads.
$(VIEW_MODEL_SDC): $(call stamp,views_model_sdc,$(SDC_FUNC),)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_SPEF) $(VIEW_MODEL_SDC) $(VIEWS_DB_STAMP) \
        $(call stamp,views_timing,flow/views.tcl flow/settings.tcl,$(LAYOUT_VALUES))
	env VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* VIEWS_SDC=$(VIEW_MODEL_SDC) VIEWS_SPEF=$(VIEW_SPEF) \
	    $(PNR_RUN) -log $(VIEWS_WORK)/$*.log flow/views.tcl > /dev/null
	$(check_stage_log) $(VIEWS_WORK)/$*.log

# ---------------------------------------------------------------- constraints
$(VIEWS_DIR)/flcs_%.sdc: $(call stamp,views_sdc,$(foreach m,$(VIEW_MODES),$(SDC_DIR)/flcs_$(m).sdc),)
	mkdir -p $(@D)
	cp $(SDC_DIR)/flcs_$*.sdc $@

# ---------------------------------------------------------------- bad inputs
# Each bad case stands in for one view of the finished set, and the check
# must fail on it for the stated reason.
test-views:
	python3 scripts/test_check_views.py --views $(VIEWS_DIR) --cases $(VIEWS_CASES) \
	    --work $(VIEWS_WORK)/test -- $(VIEWS_CHECK)
