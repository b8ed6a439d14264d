# ============================================================================
# area.mk : speed grade cell area by stage and hold cells
# ============================================================================

# Release 1.1's layout (B9), from the top level's folder unless given.
G133_AREA_B9       ?= $(FLOW_DIR)
G133_AREA_LABEL    ?= flcs_133
G133_AREA_STAGES    = 1_synth 2_floorplan 3_place 4_cts 5_route 6_final 7_final
G133_AREA_DIR       = $(G133_DIR)/area
G133_AREA_TABLE    ?= doc/grade133_area_table.inc
G133_AREA_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                      $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                      $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)

# The grade's spare level closes its row. Set G133_AREA_SPARE empty for the
# measurement before the spares go in, which the spare count is taken from.
G133_AREA_SPARE    ?= $(G133_SPARE_FLOW)/7_final.def

.PHONY: grade133-area test-area-stages

# ---------------------------------------------------------------- area
# The DEF files that the flows left are read as they are and none is built,
# so a missing stage fails the target.
grade133-area:
	mkdir -p $(G133_AREA_DIR)
	python3 scripts/area_stages.py $(foreach f,$(G133_AREA_LEFS),--lef $(f)) \
	    --flow B9 $(G133_AREA_B9) $(G133_AREA_STAGES) \
	    --layout $(G133_AREA_LABEL) $(foreach s,$(G133_AREA_STAGES),$(G133_FLOW)/$(s).def) \
	        $(if $(G133_AREA_SPARE),spare=$(G133_AREA_SPARE)) \
	    --source "the stage DEF files of B9 and $(G133_AREA_LABEL) (scripts at commit $(MEASURE_COMMIT))" \
	    --report $(G133_AREA_DIR)/area.rpt --table $(G133_AREA_TABLE)

# ---------------------------------------------------------------- tests
# The figures of a small layout worked out by hand, and bad inputs.
test-area-stages:
	python3 scripts/test_area_stages.py
