#!/usr/bin/env bash
# ============================================================================
# synth_cmul.sh  Complex multiplier synthesis and timing in ASAP7
# ============================================================================
# usage: tests/unit/synth_cmul.sh [WIDTH] [plain|fa]
#        (SYNTH_ARGS, ABC_SCRIPT, ABC_D, PERIOD, TAG override)
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WIDTH=${1:-18}
MODE=${2:-plain}
: "${FLOW_HOME:=/opt/orfs/flow}"
PLATFORM=$FLOW_HOME/platforms/asap7

# ============================================================================
# Libraries (LVT, SS)
# ============================================================================
LIB_DIR=$ROOT/build/cmul/lib
mkdir -p "$LIB_DIR"

for group in SIMPLE AO OA INVBUF; do
  source_lib=$(ls "$PLATFORM"/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz | head -n 1)
  [ -s "$LIB_DIR/$group.lib" ] || zcat "$source_lib" > "$LIB_DIR/$group.lib"
done
[ -s "$LIB_DIR/SEQ.lib" ] || cp "$PLATFORM"/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$LIB_DIR/SEQ.lib"

LIBS="$LIB_DIR/SIMPLE.lib $LIB_DIR/AO.lib $LIB_DIR/OA.lib $LIB_DIR/INVBUF.lib"
LIB_ARGS=""
for lib in $LIBS; do
  LIB_ARGS="$LIB_ARGS -liberty $lib"
done
DONT_USE="-dont_use *x1p* -dont_use *xp* -dont_use DFFHQx4*"

# ============================================================================
# Yosys
# ============================================================================
PERIOD=${PERIOD:-941}
ABC_D=${ABC_D:-$PERIOD}
ABC_SCRIPT=${ABC_SCRIPT:-}
TAG=${TAG:-}
OUT=$ROOT/build/cmul/synth_w${WIDTH}_${MODE}${TAG}
mkdir -p "$OUT"

# The fa mode maps full adders with the stock platform adder map ahead of abc.
# ORFS does the same unless ADDER_MAP_FILE is cleared.
ADDERS=""
if [ "$MODE" = fa ]; then
  ADDERS="extract_fa; techmap -map $PLATFORM/yoSys/cells_adders_L.v; techmap; opt -fast -purge;"
fi

printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > "$OUT/abc.constr"

yosys -q -l "$OUT/yosys.log" -p "
  read_slang -G WIDTH=$WIDTH --top fdc_cmul $ROOT/rtl/fdc_cmul_booth.sv $ROOT/rtl/fdc_cmul_dot.sv $ROOT/rtl/fdc_cmul.sv;
  synth -top fdc_cmul -flatten ${SYNTH_ARGS:-};
  opt -purge;
  rename -wire t:\$_DFF_*;
  $ADDERS
  dfflibmap -liberty $LIB_DIR/SEQ.lib $DONT_USE;
  opt;
  setundef -zero;
  abc ${ABC_SCRIPT:+-script $ABC_SCRIPT} -D $ABC_D -constr $OUT/abc.constr $LIB_ARGS -liberty $LIB_DIR/SEQ.lib $DONT_USE;
  splitnets;
  opt_clean -purge;
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L;
  tee -o $OUT/stat.txt stat $LIB_ARGS -liberty $LIB_DIR/SEQ.lib;
  write_verilog -noattr -noexpr $OUT/fdc_cmul.v
"

# ============================================================================
# OpenSTA
# ============================================================================
# Flops are named after their register by the rename above, so the stage
# patterns must follow the register names in the RTL.
cat > "$OUT/sta.tcl" <<TCL
foreach lib {$LIBS $LIB_DIR/SEQ.lib} {
  read_liberty \$lib
}
read_verilog $OUT/fdc_cmul.v
link_design fdc_cmul

create_clock -name clk -period $PERIOD [get_ports clk]
set_input_delay   0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay  0 -clock clk [all_outputs]
set_driving_cell  -lib_cell BUFx4_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load          5 [all_outputs]

puts "=== worst register-to-register path"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max -format full -digits 1

foreach {stage pattern} {
  s1 *stage1_*
  s2 {*g_level* *g_reduce* *stage2_*}
  s3 *stage3_*
  s4 *product_*
} {
  set flops [get_cells -quiet \$pattern]
  if {[llength \$flops] == 0} {
    puts "stage end \$stage: no flops match"
    continue
  }
  set paths [find_timing_paths -to [get_pins -of_objects \$flops -filter "direction == input"] -path_delay max]
  foreach path \$paths {
    set slack [get_property \$path slack]
    puts [format "stage end %s (%d flops): worst slack %.1f ps (arrival + setup %.1f ps)" \\
              \$stage [llength \$flops] \$slack [expr {$PERIOD - \$slack}]]
  }
}

puts "=== worst path from inputs"
report_checks -from [all_inputs] -path_delay max -digits 1
puts "=== worst path to outputs"
report_checks -to [all_outputs] -path_delay max -digits 1
report_wns
report_tns
exit
TCL

if ! sta -no_splash "$OUT/sta.tcl" > "$OUT/sta.log" 2>&1; then
  echo "fdc_cmul WIDTH=$WIDTH mode=$MODE: sta failed (see $OUT/sta.log)"
  exit 1
fi

# ============================================================================
# Summary
# ============================================================================
cells=$(awk '/cells$/ {print $1; exit}' "$OUT/stat.txt")
flops=$(grep -E 'DFF' "$OUT/stat.txt" | awk '{s+=$1} END {print s+0}')
area=$(grep -i 'chip area' "$OUT/stat.txt" | awk '{print $NF}' | head -n 1)
arrival=$(awk '/=== worst register-to-register/ {f=1} f && /data arrival time/ {print $1; exit}' "$OUT/sta.log")
slack=$(awk '/=== worst register-to-register/ {f=1} f && /slack/ {print $1; exit}' "$OUT/sta.log")

if [ -z "$cells" ] || [ -z "$slack" ]; then
  echo "fdc_cmul WIDTH=$WIDTH mode=$MODE: no cell count or slack found (see $OUT/stat.txt, $OUT/sta.log)"
  exit 1
fi

echo "fdc_cmul WIDTH=$WIDTH mode=$MODE abc -D $ABC_D${ABC_SCRIPT:+ -script $(basename $ABC_SCRIPT)}:" \
     "cells=$cells (flops $flops) area=$area um2;" \
     "worst reg-to-reg arrival ${arrival} ps, slack ${slack} ps at ${PERIOD} ps"
