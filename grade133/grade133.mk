# ============================================================================
# grade133.mk : speed grade 133 MHz, a new layout of ECO 1's patched copy
# ============================================================================

G133_DIR            = $(BUILD)/grade133
G133_SRC            = $(G133_DIR)/src
G133_SDC_DIR        = sdc/grade133
G133_CONFIG         = signoff/flcs_133.toml
G133_PATCHES        = eco/eco1/rtl.patch eco/eco1/tb.patch grade133/design.patch $(wildcard grade133/tb.patch)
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
                      CTS_HOOK=grade133/clock_advance.tcl

.PHONY: grade133-source grade133-synth grade133-layout grade133-timing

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

include grade133/clock.mk
