# ============================================================================
# clock.mk : speed grade macro clock advance and spare flop arrivals
# ============================================================================

G133_CLOCK_FLOW     = $(G133_SPARE_FLOW)
G133_CLOCK_STAGE    = 7_final
G133_CLOCK_SDC_DIR  = $(G133_SDC_DIR)
G133_CLOCK_DIR      = $(G133_DIR)/clock
G133_CLOCK_CORNERS  = slow fast

# Advance of every macro at the slow corner, and the window of a spare
# flop's arrival against the registers near it, in ns.
G133_ADVANCE_MIN   ?= 0.6
G133_ADVANCE_MAX   ?= 1.0
G133_SPARE_WINDOW  ?= 0.4
G133_CLOCK_OPTIONS ?=

.PHONY: grade133-clock test-clock-arrivals

# ---------------------------------------------------------------- arrivals
# One session per corner, side by side on one thread each, on the final
# database after the spares. Each report ends with a closing line, which
# the check requires.
grade133-clock: $(G133_CLOCK_FLOW)/$(G133_CLOCK_STAGE).odb
	mkdir -p $(G133_CLOCK_DIR)
	rm -f $(foreach c,$(G133_CLOCK_CORNERS),$(G133_CLOCK_DIR)/clock_$(c).rpt) $(G133_CLOCK_DIR)/clock_check.rpt
	status=0; pids=; \
	for corner in $(G133_CLOCK_CORNERS); do \
	    env FLOW_DIR=$(G133_CLOCK_FLOW) TIMING_STAGE=$(G133_CLOCK_STAGE) TIMING_CORNER=$$corner \
	        SDC_DIR=$(G133_CLOCK_SDC_DIR) CLOCK_REPORT=$(G133_CLOCK_DIR)/clock_$$corner.rpt \
	        $(PNR_TOOL) -no_splash -threads 1 -exit -log $(G133_CLOCK_DIR)/clock_$$corner.log \
	        scripts/clock_arrivals.tcl > /dev/null & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || (tail -n 5 $(foreach c,$(G133_CLOCK_CORNERS),$(G133_CLOCK_DIR)/clock_$(c).log); exit 1)
	for corner in $(G133_CLOCK_CORNERS); do \
	    $(check_stage_log) $(G133_CLOCK_DIR)/clock_$$corner.log || exit 1; \
	done
	python3 scripts/check_clock_arrivals.py \
	    --slow $(G133_CLOCK_DIR)/clock_slow.rpt --fast $(G133_CLOCK_DIR)/clock_fast.rpt \
	    --advance-min $(G133_ADVANCE_MIN) --advance-max $(G133_ADVANCE_MAX) \
	    --spare-window $(G133_SPARE_WINDOW) $(G133_CLOCK_OPTIONS) --table $(G133_CLOCK_DIR)/clock_check.rpt

# ---------------------------------------------------------------- tests
# The check on small reports, bad ones among them.
test-clock-arrivals:
	python3 scripts/test_check_clock_arrivals.py
