# ============================================================================
# tools.mk : tool commands and options behind the Makefile targets
# ============================================================================

THREADS        ?= 8
SEED           ?= 1

# ---------------------------------------------------------------- synthesis
SYNTH_TOOL      = gatesyn
SYNTH_SCRIPT    = tools/synth.tcl
SYNTH_VERSION  := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

define run_synth
	env SYNTH_DIR=$(SYNTH_DIR) DESIGN_TOP=$(TOP) THREADS=$(THREADS) \
	    DESIGN_FILES="$(DESIGN_FILES)" DESIGN_INCLUDES="$(DESIGN_INCLUDES)" \
	    DESIGN_DEFINES="$(DESIGN_DEFINES)" DESIGN_PARAMETERS="$(DESIGN_PARAMETERS)" \
	    DESIGN_SDC=$(SDC_FUNC) SRAM_MACROS="$(SRAM_MACROS)" \
	    $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
endef

# ---------------------------------------------------------------- layout
# The layout scripts in flow/ keep to OpenROAD's commands, so any
# OpenROAD-compatible executable can run them.
PNR_TOOL        = laypnr
PNR_RUN         = $(PNR_TOOL) -no_splash -threads $(THREADS) -exit
PNR_VERSION    := $(shell $(PNR_TOOL) -version 2>/dev/null)
PICTURE_RUN     = QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 2 -exit

# ---------------------------------------------------------------- equivalence
EQ_TOOL         = eqcheck
EQ_BUDGET_S    ?= 1800
EQ_VERSION     := $(shell $(EQ_TOOL) --version 2>/dev/null)

# The checker refuses links and inputs in its own folder, so it runs in a
# real folder, $(1), with its inputs one level down. $(2) is the netlist,
# and $(3) is set for a netlist with scan.
# The pads are boxes to the checker, so a port held at a constant does not
# reach the core. A placed netlist is therefore checked in a copy with its
# scan enables tied low and each scan output gate back on its scan input,
# as in the RTL. The chains themselves are left to the scan simulation.
SCAN_GATES = $(foreach k,0 1 2 3,--reconnect u_core.u_scan_gate_$(k) B u_pad_scan_in_$(k) p2c)

define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	cp $(SYNTH_DIR)/ref/$(TOP).ref.v $(SYNTH_DIR)/ref/$(TOP).ref.v.boxes $(1)/in/
	python3 tools/eq_netlist.py --drop-cell bondpad_70x70 --drop-cell sg13g2_Corner \
	    --drop-cell 'sg13g2_Filler\d+' --drop-unloaded spare_ $(if $(3),--tie-low 'sg13g2_sdf\w+:SCE' $(SCAN_GATES)) \
	    $(2) > $(1)/in/$(TOP).net.v
	python3 tools/eq_job.py --top $(TOP) --ref in/$(TOP).ref.v --net in/$(TOP).net.v \
	    --stages in/stages --clocks "$(CLOCK_PORTS)" --budget $(EQ_BUDGET_S) --threads $(THREADS) \
	    --liberty "$(EQ_LIBERTY)" > $(1)/job.yaml
	cd $(1) && $(EQ_TOOL) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -3 eqcheck.log; exit $$status
endef

# Unused spares go, a used one and one that drives a port stay.
.PHONY: test-eq-netlist
test-eq-netlist:
	python3 tools/eq_netlist.py --drop-unloaded spare_ tests/cases/equivalence/spares.v 2>&1 | \
	    awk '/4 unloaded spare_\* instances taken out/ {count = 1} /spare_g01_(tie0|inv1|nor0|flop) / {bad = 1} \
	         /spare_g01_inv0 / {used = 1} /spare_g02_buf / {port = 1} \
	         END {if (count && used && port && !bad) print "EQ NETLIST PASS"; else {print "EQ NETLIST FAIL"; exit 1}}'

# content stamp of a proof
EQ_INPUTS       = tools/eq_netlist.py tools/eq_job.py
EQ_VALUES       = $(TOP) $(CLOCK_PORTS) $(EQ_LIBERTY) $(EQ_BUDGET_S) $(SCAN_GATES) $(EQ_VERSION)

# ---------------------------------------------------------------- log checks
# Fails a layout stage on an error, an unconstrained endpoint, a
# constraint that matches nothing or an unconnected supply pin.
check_stage_log = python3 tools/check_log.py

# ---------------------------------------------------------------- simulation
# The unit tests build with Verilator. Their four-state runs take this
# command, for example tests/unit/corr/run.sh four-state.
export FOUR_STATE_SIM = poppy sim --seed 1 --threads 4

# The chip bench built outside sign-off, in two states as sign-off runs it,
# for the ECO's bench run on the frozen RTL.
BENCH_BUILD     = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                  -DFUNCTIONAL -DUNIT_DELAY= -j $(THREADS)
