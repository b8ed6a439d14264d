# ============================================================================
# bench.mk : speed grade 133 MHz, bench cases and bench runs
# ============================================================================

# The grade's bins are 24 fe_clk cycles with one of 23 in every 16, the first
# of each group, so any 64 bins average 63.8 core cycles at 7.5 ns.
G133_BINS           = 23,24x15
G133_CASES          = tests/cases/bench_133
G133_CASES_WORK     = $(BUILD)/bench_cases
G133_BENCH_DIR     ?= $(G133_DIR)/bench

.PHONY: grade133-cases test-bench-cases grade133-bench grade133-test-mend

# ---------------------------------------------------------------- cases
# The folder is written whole, so that no case file of an older generator
# is left in it.
grade133-cases:
	rm -rf $(G133_CASES)
	python3 tests/gen/bench_cases.py --bins $(G133_BINS) --out $(G133_CASES)

# The release's and the grade's cases written again under the build folder
# must equal the committed ones, and the comparison must fail on a bad input.
test-bench-cases:
	python3 tests/gen/test_bench_cases.py --work $(G133_CASES_WORK) --grade-bins $(G133_BINS) \
	    --grade-cases $(G133_CASES)

# ---------------------------------------------------------------- bench runs
# The bench of the design description $(2), with the models of ECO 1's
# bench run and the extra files $(3), built in the folder $(1).
g133_bench_build = $(BENCH_BUILD) --Mdir $(1)/obj --top-module flcs_tb -o bench -I. $(ECO1_BENCH_MODELS) \
    $$(python3 -c 'import json; d = json.load(open("$(2)")); print(" ".join(d["files"] + d["bench"]["files"]))') \
    $(3) > $(1)/build.log 2>&1 || (tail -20 $(1)/build.log; exit 1)

# Every run of the grade's design.json, one after the other, at the first
# clock's period, as sign-off runs the bench, with the models of ECO 1's
# bench run. A run passes with exit code 0 within G133_RUN_LIMIT_S, a line
# BENCH PASS, and no BENCH FAIL, %Error or failed assertion. The workload
# run must also print bin_cycles of at most 64.
G133_RUN_LIMIT_S   ?= 300
G133_BIN_CYCLES_MAX = 64
G133_RUN_FAULTS     = BENCH FAIL|^%Error|Assertion failed

grade133-bench: $(G133_SRC)/design.json
	rm -rf $(G133_BENCH_DIR) && mkdir -p $(G133_BENCH_DIR)
	$(call g133_bench_build,$(G133_BENCH_DIR),$(G133_SRC)/design.json,)
	python3 -c 'import json; d = json.load(open("$(G133_SRC)/design.json")); print("\n".join(d["bench"]["plusargs"]))' \
	    > $(G133_BENCH_DIR)/runs.txt
	python3 -c 'import json; print(json.load(open("$(G133_SRC)/design.json"))["clocks"][0]["period_ns"])' \
	    > $(G133_BENCH_DIR)/period.txt
	@period=$$(cat $(G133_BENCH_DIR)/period.txt); failed=0; count=0; total=0; \
	while read -r arguments; do \
	    name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); log=$(G133_BENCH_DIR)/run.$$name.log; \
	    start=$$(date +%s.%N); \
	    timeout $(G133_RUN_LIMIT_S) $(G133_BENCH_DIR)/obj/bench $$arguments +period_ns=$$period < /dev/null > $$log 2>&1; \
	    status=$$?; seconds=$$(awk "BEGIN {print $$(date +%s.%N) - $$start}"); \
	    total=$$(awk "BEGIN {print $$total + $$seconds}"); count=$$((count + 1)); \
	    if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '$(G133_RUN_FAULTS)' $$log; then \
	        result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	    printf '%-16s %s %6.1f s  exit %-3d %s\n' "$$name" $$result $$seconds $$status \
	        "$$(grep -m1 -E '$(G133_RUN_FAULTS)' $$log || grep '^FIGURE bin_cycles' $$log | tail -1)"; \
	done < $(G133_BENCH_DIR)/runs.txt; \
	cycles=$$(grep -h '^FIGURE bin_cycles' $(G133_BENCH_DIR)/run.test=workload.log 2>/dev/null | tail -1 | awk '{print $$3}'); \
	if [ -z "$$cycles" ]; then \
	    echo "the workload run printed no bin_cycles"; failed=$$((failed + 1)); \
	elif awk "BEGIN {exit !($$cycles > $(G133_BIN_CYCLES_MAX))}"; then \
	    echo "bin_cycles $$cycles is above $(G133_BIN_CYCLES_MAX)"; failed=$$((failed + 1)); \
	fi; \
	printf '%d runs at %s ns, %.1f s in all, bin_cycles %s\n' $$count $$period $$total "$$cycles"; \
	if [ $$count -eq 0 ] || [ $$failed -ne 0 ]; then echo "GRADE133 BENCH FAIL: $$failed of $$count"; exit 1; fi; \
	echo "GRADE133 BENCH PASS"

# ---------------------------------------------------------------- bench runs on the unmended copy
# The runs resume and sat_limit must fail on a copy without the RTL mend,
# each with its own first failure, at the grade's period. A run that passes,
# stops short of its own verdict line (a crash, a time-out or the watchdog)
# or fails first on another check fails this target.
G133_MEND_SRC       = $(G133_DIR)/mend-frozen/src
G133_MEND_RUN      ?= $(G133_DIR)/mend-frozen/run
G133_MEND_PATCHES   = $(filter-out grade133/rtl_mend.patch,$(G133_PATCHES))
G133_MEND_RESUME    = LOST0 after CTRL.run rose, case a
G133_MEND_SAT       = FLAGS.sat with lag 0 at its limits, P0 and P2 landing on them
# G133_MEND_TEST_SRC=$(G133_SRC) runs the same test on the mended copy, the
# bad input on which this check must fail.
G133_MEND_TEST_SRC ?= $(G133_MEND_SRC)

$(G133_MEND_SRC)/design.json: $(call stamp,grade133_mend_source,$(G133_SOURCE_INPUTS),)
	python3 eco/eco_source.py --out $(G133_MEND_SRC) $(foreach p,$(G133_MEND_PATCHES),--patch $(p))

grade133-test-mend: $(G133_MEND_SRC)/design.json $(G133_SRC)/design.json
	rm -rf $(G133_MEND_RUN) && mkdir -p $(G133_MEND_RUN)
	$(call g133_bench_build,$(G133_MEND_RUN),$(G133_MEND_TEST_SRC)/design.json,)
	python3 -c 'import json; print(json.load(open("$(G133_MEND_TEST_SRC)/design.json"))["clocks"][0]["period_ns"])' \
	    > $(G133_MEND_RUN)/period.txt
	@period=$$(cat $(G133_MEND_RUN)/period.txt); failed=0; \
	for item in "resume|$(G133_MEND_RESUME)" "sat_limit|$(G133_MEND_SAT)"; do \
	    name=$${item%%|*}; fault=$${item#*|}; log=$(G133_MEND_RUN)/run.$$name.log; \
	    start=$$(date +%s.%N); \
	    timeout $(G133_RUN_LIMIT_S) $(G133_MEND_RUN)/obj/bench +test=$$name +period_ns=$$period < /dev/null > $$log 2>&1; \
	    status=$$?; seconds=$$(awk "BEGIN {print $$(date +%s.%N) - $$start}"); \
	    first=$$(grep -m1 'BENCH FAIL' $$log); \
	    if [ $$status -ne 0 ] || grep -qE '^%Error|Assertion failed' $$log || ! grep -qE ' checks, [0-9]+ failures$$' $$log; then \
	        echo "GRADE133 MEND FAIL: the $$name run ended without its verdict (exit $$status), see $$log"; failed=1; \
	    elif grep -qx 'BENCH PASS' $$log || [ -z "$$first" ]; then \
	        echo "GRADE133 MEND FAIL: the $$name run did not fail at $$period ns on $(G133_MEND_TEST_SRC)"; failed=1; \
	    else \
	        case "$$first" in \
	            *"$$fault"*) printf 'GRADE133 MEND PASS: %s at %s ns, %.1f s: %s\n' $$name $$period $$seconds "$$first" ;; \
	            *) echo "GRADE133 MEND FAIL: the first failure of the $$name run is not '$$fault': $$first"; failed=1 ;; \
	        esac; \
	    fi; \
	done; \
	exit $$failed
