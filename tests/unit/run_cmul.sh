#!/usr/bin/env bash
# ============================================================================
# run_cmul.sh  Complex multiplier unit testbench over widths
# ============================================================================
# usage: tests/unit/run_cmul.sh [WIDTH ...]   (RTL_DIR, OUT_DIR override)
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
OUT_DIR=${OUT_DIR:-$ROOT/build/cmul/sim}
WIDTHS=${*:-16 17 18 19 20}

SOURCES="$RTL_DIR/fdc_cmul_booth.sv $RTL_DIR/fdc_cmul_dot.sv $RTL_DIR/fdc_cmul.sv
         $ROOT/tests/unit/fdc_cmul_tb.sv"

pass=0
fail=0
mkdir -p "$OUT_DIR"

for width in $WIDTHS; do
  object=$OUT_DIR/obj_w$width
  log=$OUT_DIR/w$width.log
  if ! verilator --binary --timing -Wno-fatal -j 4 \
         --top-module fdc_cmul_tb -GWIDTH=$width -Mdir "$object" -o sim \
         $SOURCES >"$log.build" 2>&1; then
    echo "WIDTH=$width: build failed (see $log.build)"
    grep -h -m 12 -E '%Error' "$log.build" 2>/dev/null
    fail=$((fail + 1))
    continue
  fi

  # Verilator prints its own "- ..." lines after $finish. They are skipped, and
  # the last line of the testbench decides.
  if "$object/sim" +verilator+quiet >"$log" 2>&1 \
     && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    pass=$((pass + 1))
    echo "$(grep -h 'vectors checked' "$log" | sed 's/^fdc_cmul_tb //') -> pass"
  else
    fail=$((fail + 1))
    echo "WIDTH=$width: FAIL (see $log)"
    grep -h -m 12 -E 'MISMATCH|RANGE|timeout|%Error' "$log" 2>/dev/null
  fi
done

echo "fdc_cmul: $pass passed, $fail failed"
if [ $fail -eq 0 ] && [ $pass -gt 0 ]; then
  echo "BENCH PASS"
  exit 0
fi
echo "BENCH FAIL"
exit 1
