#!/bin/bash
# ============================================================================
# run.sh : SPI clock gate test, test mode and a bad input
# ============================================================================
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
WORK=${BUILD:-$ROOT/build}/unit/grade133
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$ROOT"
mkdir -p "$WORK"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module spi_gates_tb "$KIT/sg13g2_udp.v" "$KIT/sg13g2_stdcell.v" rtl/common/flcs_icg.sv rtl/host/flcs_spi.sv \
  tests/unit/grade133/spi_gates_tb.sv --Mdir "$WORK/obj" -o spi_gates_tb \
  > "$WORK/build.log" 2>&1 || { tail -20 "$WORK/build.log"; exit 1; }

# Test mode: the gates pass every edge
"$WORK/obj/spi_gates_tb" +test_mode=1 > "$WORK/test_mode.log" 2>&1
grep "SPI GATES" "$WORK/test_mode.log"
if [ "$(grep -v "^- " "$WORK/test_mode.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "FAIL spi gates in test mode (see $WORK/test_mode.log)"
  exit 1
fi

# Bad input: in the functional mode the gates do gate, so the check must fail
"$WORK/obj/spi_gates_tb" +test_mode=0 > "$WORK/functional.log" 2>&1
grep "SPI GATES" "$WORK/functional.log"
if ! grep -q "BENCH FAIL a gated clock differs" "$WORK/functional.log"; then
  echo "FAIL spi gates: the check did not fail with the gates enabled by their enables"
  exit 1
fi
echo "PASS spi gates"
