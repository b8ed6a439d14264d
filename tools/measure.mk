# ============================================================================
# measure.mk : the project's own measurements and their bad inputs
# ============================================================================

MEASURE_DIR        ?= $(BUILD)/measure
MEASURE_THREADS    ?= 4
MEASURE_SEED       ?= 1
MEASURE_CASES       = tests/cases/measure
MEASURE_SCRIPTS     = scripts/measure

MEASURE_LIBERTY     = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Power is read at the typical corner, as sign-off reads the workload, and
# at the slow corner, each in a session of its own with its own Liberty
# files. The verdict is the typical corner's.
POWER_CORNERS       = typ slow
POWER_LIBERTY_typ   = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                      $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                      $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
POWER_LIBERTY_slow  = $(CAPTURE_LIBERTY_slow)
POWER_LIBERTY       = $(POWER_LIBERTY_typ)
POWER_SUPPLY_V      = 1.20
POWER_RC            = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
POWER_RUNS          = workload idle partial
POWER_LONGEST_US   ?= 400
POWER_TABLE        ?= doc/power_table.inc

# Generated tables name the run (MEASURE_RUN, for example "M6 on layout
# B7"), the database and the commit of the scripts.
MEASURE_RUN        ?=
MEASURE_COMMIT     := $(shell git describe --always --dirty 2>/dev/null)
comma              := ,
MEASURE_SOURCE      = $(if $(MEASURE_RUN),run $(MEASURE_RUN) ($(FINAL_STAGE) database$(comma) scripts at commit \
                      $(MEASURE_COMMIT)),the $(FINAL_STAGE) database (scripts at commit $(MEASURE_COMMIT)))

# ---------------------------------------------------------------- netlists
# The last layout database that the flow has saved is copied, with its SPEF
# (the one extracted from its DEF where the flow wrote one) and the scan
# chain record, and the final netlist is written from the
# copy. Every measurement then reads one consistent set, even while the
# flow rewrites its own files.
SYNTH_NETLIST       = $(SYNTH_DIR)/$(TOP).v
FINAL_STAGES        = 7_final 6_final 5_route 4_cts 3_place
FINAL_STAGE        ?= $(or $(firstword $(foreach s,$(FINAL_STAGES),$(if $(wildcard $(FLOW_DIR)/$(s).odb),$(s)))),none)
FINAL_DIR           = $(MEASURE_DIR)/final
FINAL_NETLIST       = $(FINAL_DIR)/$(FINAL_STAGE).v
FINAL_DB            = $(FINAL_DIR)/$(FINAL_STAGE).odb
FINAL_CHAINS        = $(FINAL_DIR)/$(FINAL_STAGE).chains
SCAN_CHAINS        ?= $(FLOW_DIR)/scan_chains.txt

# The capture simulation reads delays of the final database at both
# corners, with the macros' own views.
CAPTURE_LIBERTY_slow = $(MEASURE_LIBERTY) \
                      $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
CAPTURE_LIBERTY_fast = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                      $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
CAPTURE_DELAYS_slow = max
CAPTURE_DELAYS_fast = min
CAPTURE_SDC         = $(SDC_DIR)/flcs_capture.sdc
CAPTURE_PATTERNS   ?= 4

# Before the clock tree the clock is ideal, as in the placed stage's timing.
# The timer writes arcs that case analysis or a reset leaves out (the
# scan_en tree among them) with zero delay unless it computes them.
SDF_OPTIONS         = -compute_unused_arcs
CAPTURE_CLOCK       = $(if $(filter 3_place,$(FINAL_STAGE)),ideal,propagated)

# ---------------------------------------------------------------- tools
MEASURE_PNR         = laypnr -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_SIM         = poppy sim -nospecify +define+FUNCTIONAL --seed $(MEASURE_SEED) \
                      --threads $(MEASURE_THREADS) --build-threads $(MEASURE_THREADS)
# With delays: the cell and macro models keep their specify blocks, negative
# limits act, and a violated check makes its flop unknown.
TIMED_SIM           = poppy sim --seed $(MEASURE_SEED) --threads $(MEASURE_THREADS) \
                      --build-threads $(MEASURE_THREADS) +neg_tchk -tchk_xgen
MEASURE_PY          = python3 -B $(MEASURE_SCRIPTS)

# The kit's pad models declare the pad pin inout, so ring_cells.sv stands
# in for the ring.
CELL_MODELS         = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(MEASURE_SCRIPTS)/ring_cells.sv
SRAM_CORES          = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SRAM_MODELS         = $(SRAM_CORES) $(foreach m,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(m).v)
STUCK_MACRO         = RM_IHPSG13_1P_256x64_c2_bm_bist
# One read-data bit of hist1 stuck at 0 in the final netlist's own BIST run
BIST_FAULT         ?= +stuck_macro=hist1 +stuck_port=A_DOUT +stuck_bit=5 +stuck_value=0
STUCK_MODELS        = $(SRAM_CORES) $(MEASURE_CASES)/bist_stuck_macro.v \
                      $(foreach m,$(filter-out $(STUCK_MACRO),$(SRAM_MACROS)),$(KIT_REF)/sg13g2_sram/verilog/$(m).v)
SPI_HOST            = tb/flcs_tb_pkg.sv tb/flcs_tb_spi.sv
BENCH_FILES         = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

VERDICT             = $(MEASURE_PY)/verdict.py
GATING              = $(MEASURE_PY)/gated_flops.py --liberty $(MEASURE_LIBERTY)
EDIT                = $(MEASURE_PY)/netlist_edit.py --liberty $(MEASURE_LIBERTY)

# The core clock runs at the design's own period in every run.
MEASURE_PERIOD_NS  := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
PERIOD_ARG          = +period_ns=$(MEASURE_PERIOD_NS)

xcheck_sim = $(MEASURE_SIM) --top xcheck_tb $(CELL_MODELS) $(SRAM_MODELS) $(SPI_HOST) $(MEASURE_SCRIPTS)/xcheck_tb.sv $(1) \
             $(PERIOD_ARG)
bist_sim   = $(MEASURE_SIM) --top bist_tb $(CELL_MODELS) $(2) $(SPI_HOST) $(MEASURE_SCRIPTS)/bist_tb.sv $(1) $(PERIOD_ARG)
scan_sim   = $(MEASURE_SIM) --top scan_tb $(CELL_MODELS) $(SRAM_MODELS) $(MEASURE_SCRIPTS)/scan_tb.sv -f $(2) $(1)
bench_sim  = $(MEASURE_SIM) --top flcs_tb -I. $(CELL_MODELS) $(SRAM_MODELS) $(BENCH_FILES) +test=$(2) $(1) $(PERIOD_ARG)
capture_sim = $(TIMED_SIM) --top capture_tb $(CELL_MODELS) $(SRAM_MODELS) $(MEASURE_SCRIPTS)/capture_tb.sv \
             -f $(2) $(1) -sdf $(CAPTURE_DELAYS_$(3)):capture_tb.dut=$(4) $(PERIOD_ARG)
capture_run = $(VERDICT) --name capture --label "$(FINAL_STAGE) $(1), $(CAPTURE_CLOCK) clock" \
             --log $(MEASURE_DIR)/capture/$(FINAL_STAGE)_$(1).log -- \
             $(call capture_sim,$(FINAL_NETLIST),$(MEASURE_DIR)/capture/chains.f,$(1),$(FINAL_DIR)/$(FINAL_STAGE)_$(1).sdf) \
             +patterns=$(CAPTURE_PATTERNS)
write_sdf   = env SDF_LIBERTY="$(CAPTURE_LIBERTY_$(2))" SDF_DB=$(1).odb SDF_SDC=$(CAPTURE_SDC) \
             SDF_SPEF="$(wildcard $(1).spef)" SDF_RC=$(POWER_RC) SDF_CLOCK=$(CAPTURE_CLOCK) SDF_OPTIONS="$(SDF_OPTIONS)" SDF_OUT=$(1)_$(2).sdf \
             $(MEASURE_PNR) $(MEASURE_SCRIPTS)/write_sdf.tcl > $(1)_$(2).sdf.log 2>&1 || (tail -5 $(1)_$(2).sdf.log; exit 1)

.PHONY: measure measure-gating measure-xcheck measure-bist measure-scan measure-capture \
        measure-power measure-final ir-maps test-measure

measure: measure-gating measure-xcheck measure-bist measure-scan measure-capture measure-power

# ---------------------------------------------------------------- final netlist
measure-final: $(FINAL_NETLIST)

$(FINAL_DIR)/none.v:
	@echo "MEASURE FAIL: no layout database in $(FLOW_DIR)"; exit 1

$(FINAL_DIR)/%.v: $(FLOW_DIR)/%.odb $(MEASURE_SCRIPTS)/write_netlist.tcl
	mkdir -p $(@D)
	rm -f $(@D)/$*.*
	cp $< $(@D)/$*.odb
	$(if $(wildcard $(FLOW_DIR)/$*_rc.spef),cp $(FLOW_DIR)/$*_rc.spef $(@D)/$*.spef)
	$(if $(wildcard $(FLOW_DIR)/$*_rc.spef),,$(if $(wildcard $(FLOW_DIR)/$*.spef),cp $(FLOW_DIR)/$*.spef $(@D)/$*.spef))
	$(if $(wildcard $(SCAN_CHAINS)),cp $(SCAN_CHAINS) $(@D)/$*.chains)
	env NETLIST_DB=$(@D)/$*.odb NETLIST_OUT=$@ $(MEASURE_PNR) $(MEASURE_SCRIPTS)/write_netlist.tcl \
	    > $(@D)/$*.log 2>&1 || (tail -5 $(@D)/$*.log; exit 1)

# ---------------------------------------------------------------- gated flops
measure-gating: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	mkdir -p $(MEASURE_DIR)
	status=0; \
	$(GATING) --netlist $(SYNTH_NETLIST) --report $(MEASURE_DIR)/gating_synth.rpt || status=1; \
	$(GATING) --netlist $(FINAL_NETLIST) --report $(MEASURE_DIR)/gating_$(FINAL_STAGE).rpt || status=1; \
	exit $$status

# ---------------------------------------------------------------- four states
measure-xcheck: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	mkdir -p $(MEASURE_DIR)/xcheck
	status=0; \
	$(VERDICT) --name xcheck --label synth --log $(MEASURE_DIR)/xcheck/synth.log -- \
	    $(call xcheck_sim,$(SYNTH_NETLIST)) || status=1; \
	$(VERDICT) --name xcheck --label $(FINAL_STAGE) --log $(MEASURE_DIR)/xcheck/$(FINAL_STAGE).log -- \
	    $(call xcheck_sim,$(FINAL_NETLIST)) || status=1; \
	exit $$status

# ---------------------------------------------------------------- memory BIST
measure-bist: $(SYNTH_NETLIST) $(FINAL_NETLIST)
	mkdir -p $(MEASURE_DIR)/bist
	status=0; \
	$(VERDICT) --name bist --label synth --log $(MEASURE_DIR)/bist/synth.log -- \
	    $(call bist_sim,$(SYNTH_NETLIST),$(SRAM_MODELS)) || status=1; \
	$(VERDICT) --name bist --label $(FINAL_STAGE) --log $(MEASURE_DIR)/bist/$(FINAL_STAGE).log -- \
	    $(call bist_sim,$(FINAL_NETLIST),$(SRAM_MODELS)) || status=1; \
	$(VERDICT) --name bist_fault --label $(FINAL_STAGE) --log $(MEASURE_DIR)/bist/$(FINAL_STAGE)_fault.log -- \
	    $(call bist_sim,$(FINAL_NETLIST),$(SRAM_MODELS)) $(BIST_FAULT) || status=1; \
	exit $$status

# ---------------------------------------------------------------- scan shift
measure-scan: $(FINAL_NETLIST)
	mkdir -p $(MEASURE_DIR)/scan
	$(MEASURE_PY)/scan_lengths.py --chains $(FINAL_CHAINS) --netlist $(FINAL_NETLIST) \
	    --liberty $(MEASURE_LIBERTY) --output $(MEASURE_DIR)/scan/chains.f
	$(VERDICT) --name scan --label $(FINAL_STAGE) --log $(MEASURE_DIR)/scan/$(FINAL_STAGE).log -- \
	    $(call scan_sim,$(FINAL_NETLIST),$(MEASURE_DIR)/scan/chains.f)

# ---------------------------------------------------------------- scan capture
# Random chain loads go through the capture procedure at each corner, with
# the delays of the final database written for the capture mode.
$(FINAL_DIR)/%_slow.sdf $(FINAL_DIR)/%_fast.sdf: $(FINAL_DIR)/%.v $(MEASURE_SCRIPTS)/write_sdf.tcl $(CAPTURE_SDC)
	$(call write_sdf,$(FINAL_DIR)/$*,slow)
	$(call write_sdf,$(FINAL_DIR)/$*,fast)

measure-capture: $(FINAL_NETLIST) $(FINAL_DIR)/$(FINAL_STAGE)_slow.sdf
	mkdir -p $(MEASURE_DIR)/capture
	$(MEASURE_PY)/scan_lengths.py --chains $(FINAL_CHAINS) --netlist $(FINAL_NETLIST) \
	    --liberty $(MEASURE_LIBERTY) --output $(MEASURE_DIR)/capture/chains.f
	status=0; \
	$(call capture_run,slow) || status=1; \
	$(call capture_run,fast) || status=1; \
	exit $$status

# ---------------------------------------------------------------- power
# Each run goes twice on the final netlist: once whole, which gives the
# window from its FIGURE lines and must pass, and once with the activity
# recorded from the window's start. That run is stopped at the window's end,
# so the simulator's exit status is not read; a short or missing activity
# file fails the pin conversion instead. A failing bench run still yields
# its figure, and the summary then fails.
POWER_ACTIVITY      = $(foreach run,$(POWER_RUNS),$(MEASURE_DIR)/power/$(run)/pins.saif)

power_env = env POWER_LIBERTY="$(POWER_LIBERTY_$(1))" POWER_DB=$(FINAL_DB) POWER_SDC=$(SDC_FUNC) \
            POWER_SPEF="$(wildcard $(FINAL_DIR)/$(FINAL_STAGE).spef)" POWER_RC=$(POWER_RC) POWER_SAIF=$(2) \
            POWER_SCOPE=flcs_tb/dut
power_run = $(call power_env,$(2),$(MEASURE_DIR)/power/$(1)/pins.saif) $(MEASURE_PNR) $(MEASURE_SCRIPTS)/power.tcl \
            > $(MEASURE_DIR)/power/$(1)/power_$(2).log 2>&1

$(MEASURE_DIR)/power/%/pins.saif: $(FINAL_NETLIST) $(BENCH_FILES) $(MEASURE_SCRIPTS)/power_window.py \
                                   $(MEASURE_SCRIPTS)/saif_pins.py
	mkdir -p $(@D)
	$(call bench_sim,$(FINAL_NETLIST),$*) > $(@D)/bench.log 2>&1; \
	$(MEASURE_PY)/power_window.py --log $(@D)/bench.log --run $* \
	    --longest-us $(POWER_LONGEST_US) --output $(@D)/window.txt
	$(call bench_sim,$(FINAL_NETLIST),$*) --activity $(@D)/nets.saif \
	    --activity-from $$(sed -n 1p $(@D)/window.txt) -timeout $$(sed -n 2p $(@D)/window.txt) \
	    > $(@D)/activity.log 2>&1; \
	$(MEASURE_PY)/saif_pins.py --saif $(@D)/nets.saif --scope flcs_tb/dut --netlist $(FINAL_NETLIST) \
	    --window $(@D)/window.txt --output $@

# The table and the tree report are written before the verdict, so that a
# failing run still leaves its figures.
measure-power: $(POWER_ACTIVITY)
	for run in $(POWER_RUNS); do \
	    $(foreach corner,$(POWER_CORNERS),$(call power_run,$$run,$(corner)) &&) true || \
	        { tail -5 $(MEASURE_DIR)/power/$$run/power_*.log; exit 1; }; \
	done
	$(MEASURE_PY)/power_table.py \
	    $(foreach corner,$(POWER_CORNERS),--corner $(corner) \
	        $(foreach run,$(POWER_RUNS),$(MEASURE_DIR)/power/$(run)/power_$(corner).log) \
	        --sram-liberty $(corner) $(filter $(KIT_REF)/sg13g2_sram/%,$(POWER_LIBERTY_$(corner)))) \
	    --source "$(MEASURE_SOURCE)" --output $(POWER_TABLE)
	for run in idle workload; do \
	    $(call power_env,typ,$(MEASURE_DIR)/power/$$run/pins.saif) $(MEASURE_PNR) $(MEASURE_SCRIPTS)/power_trees.tcl \
	        > $(MEASURE_DIR)/power/$$run/trees.log 2>&1 || exit 1; \
	    $(MEASURE_PY)/power_trees.py --netlist $(FINAL_NETLIST) --liberty $(POWER_LIBERTY) \
	        --power $(MEASURE_DIR)/power/$$run/trees.log > $(MEASURE_DIR)/power/$$run/trees.rpt || exit 1; \
	done
	cat $(MEASURE_DIR)/power/idle/trees.rpt
	$(MEASURE_PY)/power_summary.py --full $(MEASURE_DIR)/power/workload/power_typ.log \
	    --idle $(MEASURE_DIR)/power/idle/power_typ.log --partial $(MEASURE_DIR)/power/partial/power_typ.log \
	    --windows $(foreach run,$(POWER_RUNS),$(MEASURE_DIR)/power/$(run)/window.txt) \
	    --saifs $(foreach run,$(POWER_RUNS),$(MEASURE_DIR)/power/$(run)/nets.saif) --netlist $(FINAL_NETLIST) \
	    --source "$(FINAL_STAGE), windows of at most $(POWER_LONGEST_US) us" \
	    --report $(MEASURE_DIR)/power/summary.rpt

# ---------------------------------------------------------------- IR maps
# Static drop of the core rails at full-load power on the typical corner,
# fed at the bond pads of their supply pads. The drop is linear in the
# current, so the maps and tables scale it to IR_SCALE times that power.
IR_DIR              = $(MEASURE_DIR)/ir
IR_NETS             = VDD VSS
IR_SCALE            = 1.25
IR_PICTURES        ?= runs
IR_TABLE           ?= doc/ir_table.inc

ir-maps: $(MEASURE_DIR)/power/workload/pins.saif
	rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	$(call power_env,typ,$<) IR_DIR=$(IR_DIR) IR_NETS="$(IR_NETS)" IR_SUPPLY_V=$(POWER_SUPPLY_V) \
	    $(MEASURE_PNR) $(MEASURE_SCRIPTS)/ir_drop.tcl > $(IR_DIR)/ir.log 2>&1 || (tail -5 $(IR_DIR)/ir.log; exit 1)
	$(check_stage_log) $(IR_DIR)/ir.log
	$(MEASURE_PY)/ir_maps.py --dir $(IR_DIR) --log $(IR_DIR)/ir.log --nets $(IR_NETS) --scale $(IR_SCALE) \
	    --pictures $(IR_PICTURES) --table $(IR_TABLE) --source "$(MEASURE_SOURCE)"

# ---------------------------------------------------------------- bad inputs
# Each measurement must fail on its bad input for the stated reason.
test-measure: $(SYNTH_NETLIST) $(FINAL_NETLIST) $(FINAL_DIR)/$(FINAL_STAGE)_slow.sdf
	mkdir -p $(MEASURE_DIR)/test
	$(VERDICT) --name gating --expect fail --reason "40.00 % of 10 flops" --log $(MEASURE_DIR)/test/gating_low.log -- \
	    $(GATING) --netlist $(MEASURE_CASES)/gating_low.v
	$(VERDICT) --name gating --expect fail --reason "cannot read" --log $(MEASURE_DIR)/test/gating_broken.log -- \
	    $(GATING) --netlist $(MEASURE_CASES)/gating_broken.v
	$(VERDICT) --name trees --expect fail --reason "not in the netlist" --log $(MEASURE_DIR)/test/trees_unknown.log -- \
	    $(MEASURE_PY)/power_trees.py --netlist $(MEASURE_CASES)/gating_low.v --liberty $(MEASURE_LIBERTY) \
	        --power $(MEASURE_CASES)/trees_unknown.rpt
	$(VERDICT) --name gating --label gating_high.v --log $(MEASURE_DIR)/test/gating_high.log -- \
	    $(GATING) --netlist $(MEASURE_CASES)/gating_high.v
	$(GATING) --netlist $(MEASURE_CASES)/gating_spare.v --limit 90 > $(MEASURE_DIR)/test/gating_spare.log; \
	    grep -q "PASS: 90.00 % of 10 flops .* 3 spare flops counted apart (1 behind a gate)" \
	        $(MEASURE_DIR)/test/gating_spare.log || (cat $(MEASURE_DIR)/test/gating_spare.log; exit 1)
	$(EDIT) --netlist $(SYNTH_NETLIST) --edit $(MEASURE_CASES)/xcheck_unreset.edit \
	    --output $(MEASURE_DIR)/test/unreset.v
	$(VERDICT) --name xcheck --expect fail --reason "unknown after reset: irq;" --log $(MEASURE_DIR)/test/xcheck.log -- \
	    $(call xcheck_sim,$(MEASURE_DIR)/test/unreset.v)
	$(VERDICT) --name bist --expect fail --reason "failing macros: acc0 acc1 acc2 hst," --log $(MEASURE_DIR)/test/bist.log -- \
	    $(call bist_sim,$(SYNTH_NETLIST),$(STUCK_MODELS))
	$(VERDICT) --name bist_fault --expect fail --reason "B_DOUT\[5\] stuck at 0, failing macros: none," \
	    --log $(MEASURE_DIR)/test/bist_fault.log -- \
	    $(call bist_sim,$(FINAL_NETLIST),$(SRAM_MODELS)) -f $(MEASURE_CASES)/bist_unread_bit.f
	$(EDIT) --netlist $(FINAL_NETLIST) --edit $(MEASURE_CASES)/scan_cut.edit --output $(MEASURE_DIR)/test/cut.v
	$(MEASURE_PY)/scan_lengths.py --chains $(FINAL_CHAINS) --netlist $(MEASURE_DIR)/test/cut.v \
	    --liberty $(MEASURE_LIBERTY) --output $(MEASURE_DIR)/test/chains.f
	$(VERDICT) --name scan --expect fail --reason "latency on.* chain 0\b" --log $(MEASURE_DIR)/test/scan.log -- \
	    $(call scan_sim,$(MEASURE_DIR)/test/cut.v,$(MEASURE_DIR)/test/chains.f)
	$(MEASURE_PY)/scan_lengths.py --chains $(FINAL_CHAINS) --netlist $(FINAL_NETLIST) \
	    --liberty $(MEASURE_LIBERTY) --output $(MEASURE_DIR)/test/capture_chains.f
	$(VERDICT) --name capture --expect fail --reason "outputs not settled at the strobe" \
	    --log $(MEASURE_DIR)/test/capture.log -- \
	    $(call capture_sim,$(FINAL_NETLIST),$(MEASURE_DIR)/test/capture_chains.f,slow,$(FINAL_DIR)/$(FINAL_STAGE)_slow.sdf) \
	    -f $(MEASURE_CASES)/capture_early_strobe.f
	$(VERDICT) --name power --expect fail --reason "; idle 40.0 % > 15 %" --log $(MEASURE_DIR)/test/power.log -- \
	    $(MEASURE_PY)/power_summary.py --full $(MEASURE_CASES)/power_full.rpt \
	    --idle $(MEASURE_CASES)/power_idle_busy.rpt --partial $(MEASURE_CASES)/power_partial.rpt
	$(VERDICT) --name power --expect fail --reason "cannot read" --log $(MEASURE_DIR)/test/power_missing.log -- \
	    $(MEASURE_PY)/power_summary.py --full $(MEASURE_CASES)/power_full.rpt \
	    --idle $(MEASURE_DIR)/test/absent.rpt --partial $(MEASURE_CASES)/power_partial.rpt
	$(VERDICT) --name ir --expect fail --reason "pad currents add up to 3.00 of 6.00 mA" \
	    --log $(MEASURE_DIR)/test/ir_unfed.log -- \
	    $(MEASURE_PY)/ir_maps.py --dir $(MEASURE_CASES)/ir_unfed --log $(MEASURE_CASES)/ir_unfed/ir.log --nets VDD
