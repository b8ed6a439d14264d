#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the update engine unit test
# ============================================================================
# Usage, from the repository root: tests/unit/update/run.sh [MULTIPLIERS ...]

set -u

COUNTS=${*:-"1 2"}
WORK=${UPDATE_BUILD:-build/unit/update}

mkdir -p "$WORK"
eval "echo \"$(cat tests/unit/update/files.f)\"" > "$WORK/files.f"

passed=0
failed=0
for count in $COUNTS; do
  obj="$WORK/obj$count"
  log="$WORK/update$count.log"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --top-module tb_update -GMULTIPLIERS="$count" -f "$WORK/files.f" --Mdir "$obj" -o tb_update \
       > "$WORK/build$count.log" 2>&1 && "$obj/tb_update" > "$log" 2>&1 \
     && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $count multipliers: $(grep -h 'FIGURE cycles' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $count multipliers (see $log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
