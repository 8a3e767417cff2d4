#!/usr/bin/env bash
# ============================================================================
# run_engine.sh  Engine unit testbench over cases and widths
# ============================================================================
# usage: tests/unit/run_engine.sh [CASE ...]   (WIDTHS, RTL_DIR, OUT_DIR override)
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
OUT_DIR=${OUT_DIR:-$ROOT/build/engine/sim}
WIDTHS=${WIDTHS:-16 17 18 19 20}
CASES=${*:-workload impulse full_scale small_signal zero short_sets}

SOURCES="$ROOT/tb/models/ICGx1_ASAP7_75t_L.sv $ROOT/tb/models/fakeram7_256x32.sv
         $ROOT/tb/models/fakeram_256x64.sv $ROOT/tb/models/fakeram_256x128.sv
         $RTL_DIR/fdc_clock_gate.sv $RTL_DIR/fdc_sram_256x32.sv $RTL_DIR/fdc_sram_256x64.sv
         $RTL_DIR/fdc_sram_256x128.sv $RTL_DIR/fdc_cmul_booth.sv $RTL_DIR/fdc_cmul_dot.sv
         $RTL_DIR/fdc_cmul.sv $RTL_DIR/fdc_sequencer.sv $RTL_DIR/fdc_input_transpose.sv
         $RTL_DIR/fdc_output_transpose.sv $RTL_DIR/fdc_butterfly.sv $RTL_DIR/fdc_twiddle_path.sv
         $RTL_DIR/fdc_engine.sv $ROOT/tests/unit/fdc_engine_tb.sv"

pass=0
fail=0
mkdir -p "$OUT_DIR"

for width in $WIDTHS; do
  object=$OUT_DIR/obj_e$width
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
         --top-module fdc_engine_tb -GENGINE_WIDTH=$width -Mdir "$object" -o sim \
         $SOURCES >"$OUT_DIR/build_e$width.log" 2>&1; then
    echo "E=$width: build failed (see $OUT_DIR/build_e$width.log)"
    fail=$((fail + 1))
    continue
  fi
  for name in $CASES; do
    vectors=$OUT_DIR/vectors/${name}_e$width
    log=$OUT_DIR/${name}_e$width.log
    extra=""
    case $name in
      workload) extra="+stall" ;;
      short_sets) extra="+restart" ;;
    esac
    if python3 "$ROOT/tests/unit/engine_vectors.py" "$name" "$vectors" --width "$width" >/dev/null \
       && "$object/sim" +vectors="$vectors" $extra >"$log" 2>&1 \
       && grep -qx "BENCH PASS" "$log"; then
      pass=$((pass + 1))
      echo "E=$width $name: $(grep -h 'passes checked' "$log" | sed 's/^fdc_engine_tb //') -> pass"
    else
      fail=$((fail + 1))
      echo "E=$width $name: FAIL (see $log)"
      grep -h -m 8 -E 'MISMATCH|Error|error|timeout' "$log" 2>/dev/null
    fi
  done
done

echo "fdc_engine: $pass passed, $fail failed"
if [ $fail -eq 0 ] && [ $pass -gt 0 ]; then
  echo "BENCH PASS"
  exit 0
fi
echo "BENCH FAIL"
exit 1
