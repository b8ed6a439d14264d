#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the wrapper smoke test in Verilator
# ============================================================================
# Usage, from the repository root: tests/unit/common/run.sh

set -u

WORK=${COMMON_BUILD:-build/unit/common}

mkdir -p "$WORK"
eval "echo \"$(cat tests/unit/common/files.f)\"" > "$WORK/files.f"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_common -f "$WORK/files.f" --Mdir "$WORK/obj" -o tb_common \
  > "$WORK/build.log" 2>&1 || { tail -20 "$WORK/build.log"; exit 1; }

log="$WORK/smoke.log"
"$WORK/obj/tb_common" > "$log" 2>&1
if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
  echo "PASS smoke"
else
  echo "FAIL smoke (see $log)"
  exit 1
fi
