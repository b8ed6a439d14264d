#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the photon path unit tests in Verilator
# ============================================================================
# Usage, from the repository root: tests/unit/photon/run.sh [TEST ...]
# The model cases are rewritten first with tests/unit/photon/gen_cases.py.

set -u

TESTS=${*:-"forward collide saturate hold hclr sparse stall model:narrow model:wide"}
WORK=${PHOTON_BUILD:-build/unit/photon}

mkdir -p "$WORK"
eval "echo \"$(cat tests/unit/photon/files.f)\"" > "$WORK/files.f"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_photon -f "$WORK/files.f" --Mdir "$WORK/obj" -o tb_photon \
  > "$WORK/build.log" 2>&1 || { tail -20 "$WORK/build.log"; exit 1; }

passed=0
failed=0
for item in $TESTS; do
  name=${item%%:*}
  case_name=${item#*:}
  log="$WORK/${item/:/.}.log"
  "$WORK/obj/tb_photon" +test="$name" +case="$case_name" > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    echo "PASS $item"
  else
    failed=$((failed + 1))
    echo "FAIL $item (see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
