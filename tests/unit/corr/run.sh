#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the correlator unit test cases
# ============================================================================
# Usage, from the repository root: tests/unit/corr/run.sh [verilator|four-state] [CASE ...]
# The four-state simulator's command comes from FOUR_STATE_SIM (tools/tools.mk).

set -u

SIMULATOR=${1:-verilator}
shift || true
CASES=${*:-"random const1600 fullscale saturation burst sustained idle"}
WORK=${CORR_BUILD:-build/unit/corr}

mkdir -p "$WORK"
eval "echo \"$(cat tests/unit/corr/files.f)\"" > "$WORK/files.f"

# ---------------------------------------------------------------- build
if [ "$SIMULATOR" = verilator ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_corr -f "$WORK/files.f" --Mdir "$WORK/obj" -o tb_corr \
    > "$WORK/build.log" 2>&1 || { tail -20 "$WORK/build.log"; exit 1; }
fi

# ---------------------------------------------------------------- cases
passed=0
failed=0
for name in $CASES; do
  log="$WORK/$SIMULATOR.$name.log"
  if [ "$SIMULATOR" = verilator ]; then
    "$WORK/obj/tb_corr" +case="$name" +verilator+error+limit+100 > "$log" 2>&1
  else
    ${FOUR_STATE_SIM:?set by tools/tools.mk} -f "$WORK/files.f" --top tb_corr +case="$name" > "$log" 2>&1
  fi
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -h "worst 64\|cycles a lag\|queue fill" "$log" | tail -n 1)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
