diff --git a/tests/unit/fdc_rotator_tb.sv b/tests/unit/fdc_rotator_tb.sv
new file mode 100644
index 0000000..69e25ed
--- /dev/null
+++ b/tests/unit/fdc_rotator_tb.sv
@@ -0,0 +1,183 @@
+// ============================================================================
+// fdc_rotator_tb.sv  Rotator testbench against reference vectors
+// ============================================================================
+
+module fdc_rotator_tb #(
+  parameter int MAX_SAMPLES = 8192
+);
+
+  localparam int TIMEOUT = 200000;
+
+  // ==========================================================================
+  // Clock and unit
+  // ==========================================================================
+  logic        clk = 1'b0;
+  logic        rst = 1'b1;
+  logic        scan_en = 1'b0;
+  logic        enable = 1'b0;
+  logic [31:0] step = '0;
+  logic        advance = 1'b1;
+  logic        sample_valid = 1'b0;
+  logic [31:0] sample_data = '0;
+  logic        result_valid;
+  logic [31:0] result_data;
+
+  always #5 clk = ~clk;
+
+  fdc_rotator dut (
+    .*
+  );
+
+  // ==========================================================================
+  // Vectors
+  // ==========================================================================
+  logic [3:0]  vector_flags  [MAX_SAMPLES];
+  logic [31:0] vector_step   [MAX_SAMPLES];
+  logic [31:0] vector_sample [MAX_SAMPLES];
+  logic [31:0] vector_result [MAX_SAMPLES];
+  int          sample_count;
+
+  task automatic read_vectors(string path);
+    int    file;
+    int    fields;
+    string line;
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      $display("fdc_rotator_tb cannot open %s", path);
+      $display("BENCH FAIL");
+      $finish;
+    end
+    sample_count = 0;
+    while ($fgets(line, file)) begin
+      if (line.substr(0, 1) == "//") continue;
+      fields = $sscanf(line, "%h %h %h %h", vector_flags[sample_count], vector_step[sample_count],
+                       vector_sample[sample_count], vector_result[sample_count]);
+      if (fields != 4) continue;
+      sample_count++;
+    end
+    $fclose(file);
+  endtask
+
+  // ==========================================================================
+  // Checker
+  // ==========================================================================
+  // A result leaves the rotator at an edge with advance and result_valid set.
+  int checked = 0;
+  int errors  = 0;
+  int sent    = 0;
+
+  always @(posedge clk) begin
+    if (!rst && advance && result_valid) begin
+      if (checked >= sample_count) begin
+        $display("fdc_rotator_tb EXTRA result %08h", result_data);
+        errors++;
+      end
+      else if (result_data !== vector_result[checked]) begin
+        if (errors < 10)
+          $display("fdc_rotator_tb MISMATCH sample %0d: step %08h input %08h got %08h expected %08h",
+                   checked, vector_step[checked], vector_sample[checked], result_data,
+                   vector_result[checked]);
+        errors++;
+      end
+      checked++;
+    end
+  end
+
+  // Stalls come from the output skid register in the egress, here at random
+  always @(negedge clk) begin
+    advance <= ($urandom_range(0, 3) != 0);
+  end
+
+  // ==========================================================================
+  // Stimulus
+  // ==========================================================================
+  // Every run starts at phase zero: the bench clears the enable for a few
+  // cycles before it, which also loads ROT_STEP, or resets the rotator with
+  // the enable held. While the enable is set, the step input carries
+  // arbitrary words, which the rotator must ignore.
+  task automatic wait_cycles(int count);
+    repeat (count) @(negedge clk);
+  endtask
+
+  task automatic start_run(int number);
+    if (vector_flags[number][1]) begin
+      rst    = 1'b1;
+      enable = vector_flags[number][0];
+      wait_cycles(3);
+      rst    = 1'b0;
+    end
+    else begin
+      enable = 1'b0;
+      wait_cycles(1);
+      step = vector_step[number];
+      wait_cycles(2);
+      enable = vector_flags[number][0];
+    end
+    wait_cycles(1);
+  endtask
+
+  // A run ends before a reset, an enable change or a new step, once the
+  // samples in flight have left.
+  task automatic drain();
+    int cycles;
+    cycles = 0;
+    while (checked < sent && cycles < 1000) begin
+      @(negedge clk);
+      cycles++;
+    end
+  endtask
+
+  initial begin
+    string path;
+    if (!$value$plusargs("vectors=%s", path)) begin
+      $display("fdc_rotator_tb needs +vectors=FILE");
+      $display("BENCH FAIL");
+      $finish;
+    end
+    read_vectors(path);
+    if (sample_count == 0) begin
+      $display("fdc_rotator_tb no vectors in %s", path);
+      $display("BENCH FAIL");
+      $finish;
+    end
+
+    wait_cycles(4);
+    rst = 1'b0;
+
+    for (int number = 0; number < sample_count; number++) begin
+      if (number == 0 || vector_flags[number][1]
+          || vector_flags[number][0] != vector_flags[number-1][0]
+          || vector_step[number] != vector_step[number-1]) begin
+        drain();
+        start_run(number);
+      end
+
+      // present the sample until it is taken
+      sample_valid = 1'b1;
+      sample_data  = vector_sample[number];
+      if (enable)
+        step = $urandom;
+      do @(posedge clk); while (!advance);
+      @(negedge clk);
+      sample_valid = 1'b0;
+      sent++;
+      wait_cycles($urandom_range(0, 1));
+    end
+    drain();
+
+    $display("fdc_rotator_tb %0d samples checked, %0d mismatches", checked, errors);
+    if (errors == 0 && checked == sample_count)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL");
+    $finish;
+  end
+
+  initial begin
+    #(TIMEOUT * 10);
+    $display("fdc_rotator_tb timeout after %0d samples", checked);
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/rotator_vectors.py b/tests/unit/rotator_vectors.py
new file mode 100644
index 0000000..1011b7c
--- /dev/null
+++ b/tests/unit/rotator_vectors.py
@@ -0,0 +1,109 @@
+#!/usr/bin/env python3
+# ============================================================================
+# rotator_vectors.py  Reference vectors for the rotator unit testbench
+# ============================================================================
+
+import argparse
+import math
+import random
+import sys
+from pathlib import Path
+
+# ----------------------------------------------------------------------------
+# Rotator numerics (specification, section Revision final)
+# ----------------------------------------------------------------------------
+
+INDEX_BITS  = 12
+ENTRIES     = 1 << (INDEX_BITS - 2)
+FRACTION    = 12
+HALF_INDEX  = 1 << (31 - INDEX_BITS)
+TABLE       = [math.floor((1 << FRACTION) * math.sin(math.pi * i / (2 * ENTRIES)) + 0.5)
+               for i in range(ENTRIES + 1)]
+
+
+def signed16(value):
+    value &= 0xFFFF
+    return value - 0x10000 if value & 0x8000 else value
+
+
+def saturate16(value):
+    return max(-32768, min(32767, value))
+
+
+def rotate(sample, phase):
+    real = signed16(sample)
+    imag = signed16(sample >> 16)
+    index = ((phase + HALF_INDEX) & 0xFFFFFFFF) >> (32 - INDEX_BITS)
+    quadrant = index >> (INDEX_BITS - 2)
+    position = index & (ENTRIES - 1)
+    c = TABLE[ENTRIES - position]
+    s = TABLE[position]
+    cosine, sine = [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]
+    half = 1 << (FRACTION - 1)
+    out_real = saturate16((real * cosine - imag * sine + half) >> FRACTION)
+    out_imag = saturate16((real * sine + imag * cosine + half) >> FRACTION)
+    return ((out_imag & 0xFFFF) << 16) | (out_real & 0xFFFF)
+
+
+# ----------------------------------------------------------------------------
+# Stimulus
+# ----------------------------------------------------------------------------
+
+# Each run is (reset before it, enable, ROT_STEP, sample count, sample kind).
+# Every run starts at phase zero, since the bench clears the enable or resets
+# the rotator between runs.
+RUNS = [
+    (False, 0, 0x00000000, 40, "random"),
+    (False, 1, 0x00000000, 40, "random"),
+    (False, 1, 0x80000000, 48, "corners"),
+    (False, 1, 0x7FFFF000, 200, "random"),
+    (False, 0, 0x12345678, 30, "random"),
+    (False, 1, 0x80001000, 200, "random"),
+    (False, 1, 0x00580000, 120, "random"),
+    (False, 1, 0x20000000, 24, "full"),
+    (False, 1, 0x00010000, 100, "random"),
+    (False, 1, 0xFFF00000, 150, "random"),
+    (False, 1, 0x01234567, 1500, "random"),
+    (True,  1, 0x01234567, 200, "random"),
+    (False, 1, 0x9E3779B9, 300, "random"),
+    (True,  0, 0x9E3779B9, 30, "corners"),
+    (False, 1, 0x40000000, 16, "corners"),
+]
+
+CORNERS = [0x0000, 0x0001, 0x7FFF, 0x8000, 0x8001, 0xFFFF, 0x4000, 0xC000]
+
+
+def samples(kind, count, rng):
+    if kind == "random":
+        return [rng.getrandbits(32) for _ in range(count)]
+    if kind == "full":
+        return [0x7FFF7FFF] * count
+    return [(CORNERS[(n // len(CORNERS)) % len(CORNERS)] << 16) | CORNERS[n % len(CORNERS)]
+            for n in range(count)]
+
+
+def main():
+    parser = argparse.ArgumentParser(
+        description="Writes the rotator unit testbench's vectors: one line per sample "
+                    "with its flags (bit 0 enable, bit 1 reset before it), ROT_STEP, "
+                    "input and expected result.")
+    parser.add_argument("path", help="vector file (written)")
+    parser.add_argument("--seed", type=int, default=1)
+    arguments = parser.parse_args()
+
+    rng = random.Random(arguments.seed)
+    lines = ["// flags step sample result"]
+    for reset, enable, step, count, kind in RUNS:
+        phase = 0
+        for number, sample in enumerate(samples(kind, count, rng)):
+            flags = enable | (2 if reset and number == 0 else 0)
+            result = rotate(sample, phase) if enable else sample
+            lines.append(f"{flags:x} {step:08x} {sample:08x} {result:08x}")
+            phase = (phase + step) & 0xFFFFFFFF
+    Path(arguments.path).write_text("\n".join(lines) + "\n")
+    print(f"{len(lines) - 1} samples written to {arguments.path}")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/tests/unit/run_rotator.sh b/tests/unit/run_rotator.sh
new file mode 100755
index 0000000..866a50b
--- /dev/null
+++ b/tests/unit/run_rotator.sh
@@ -0,0 +1,54 @@
+#!/usr/bin/env bash
+# ============================================================================
+# run_rotator.sh  Rotator unit testbench against its reference vectors
+# ============================================================================
+# usage: tests/unit/run_rotator.sh [SEED ...]   (RTL_DIR, OUT_DIR override)
+set -u
+
+ROOT=$(cd "$(dirname "$0")/../.." && pwd)
+RTL_DIR=${RTL_DIR:-$ROOT/rtl}
+OUT_DIR=${OUT_DIR:-$ROOT/build/rotator/sim}
+SEEDS=${*:-1 2 3}
+
+SOURCES="$ROOT/tb/models/ICGx1_ASAP7_75t_L.sv $RTL_DIR/fdc_clock_gate.sv
+         $RTL_DIR/fdc_rotator.sv $ROOT/tests/unit/fdc_rotator_tb.sv"
+
+pass=0
+fail=0
+mkdir -p "$OUT_DIR"
+
+object=$OUT_DIR/obj
+if ! verilator --binary --timing -Wno-fatal -j 3 \
+       --top-module fdc_rotator_tb -Mdir "$object" -o sim \
+       $SOURCES >"$OUT_DIR/build.log" 2>&1; then
+  echo "build failed (see $OUT_DIR/build.log)"
+  grep -h -m 12 -E '%Error' "$OUT_DIR/build.log" 2>/dev/null
+  echo "fdc_rotator: 0 passed, 1 failed"
+  echo "BENCH FAIL"
+  exit 1
+fi
+
+# Verilator prints its own "- ..." lines after $finish. They are skipped, and
+# the last line of the testbench decides.
+for seed in $SEEDS; do
+  vectors=$OUT_DIR/vectors_$seed.txt
+  log=$OUT_DIR/seed$seed.log
+  if python3 "$ROOT/tests/unit/rotator_vectors.py" "$vectors" --seed "$seed" >/dev/null \
+     && "$object/sim" +vectors="$vectors" +verilator+seed+$seed +verilator+quiet >"$log" 2>&1 \
+     && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
+    pass=$((pass + 1))
+    echo "seed $seed: $(grep -h 'samples checked' "$log" | sed 's/^fdc_rotator_tb //') -> pass"
+  else
+    fail=$((fail + 1))
+    echo "seed $seed: FAIL (see $log)"
+    grep -h -m 12 -E 'MISMATCH|EXTRA|timeout|cannot|%Error' "$log" 2>/dev/null
+  fi
+done
+
+echo "fdc_rotator: $pass passed, $fail failed"
+if [ $fail -eq 0 ] && [ $pass -gt 0 ]; then
+  echo "BENCH PASS"
+  exit 0
+fi
+echo "BENCH FAIL"
+exit 1
