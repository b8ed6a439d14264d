#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the intake unit tests in Verilator
# ============================================================================
# Usage, from the repository root: tests/unit/intake/run.sh [TEST ...]

set -u

TESTS=${*:-"order order20 overflow20 overflow5 resets flush clear resume"}
PHASES=${INTAKE_PHASES:-"0 5100 11700"}
WORK=${INTAKE_BUILD:-build/unit/intake}

mkdir -p "$WORK"
eval "echo \"$(cat tests/unit/intake/files.f)\"" > "$WORK/files.f"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_intake -f "$WORK/files.f" --Mdir "$WORK/obj" -o tb_intake \
  > "$WORK/build.log" 2>&1 || { tail -20 "$WORK/build.log"; exit 1; }

passed=0
failed=0
for name in $TESTS; do
  for phase in $PHASES; do
    log="$WORK/$name.$phase.log"
    "$WORK/obj/tb_intake" +test="$name" +phase_ps="$phase" > "$log" 2>&1
    if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      passed=$((passed + 1))
      echo "PASS $name phase $phase ps"
    else
      failed=$((failed + 1))
      echo "FAIL $name phase $phase ps (see $log)"
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
