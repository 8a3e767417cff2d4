diff --git a/tb/seimas_fdc_scan_tb.sv b/tb/seimas_fdc_scan_tb.sv
index 4f19058..19ceb5d 100644
--- a/tb/seimas_fdc_scan_tb.sv
+++ b/tb/seimas_fdc_scan_tb.sv
@@ -233,8 +233,9 @@ module seimas_fdc_scan_tb;
   // the block before. A scan_en pulse then reloads the sequencer's output
   // shift from a stale exponent, and the queued last block must keep its own.
   // The samples behind out_data are lost, because the egress buffers load in
-  // every cycle of the pulse: one skid register, four pipeline stages and two
-  // words of four samples.
+  // every cycle of the pulse: one skid register, four pipeline stages, the
+  // rotator's three stages, which advance with them, and two words of four
+  // samples.
   task automatic run_queue_shift();
     fdc_case loaded;
     string   problem;
@@ -268,7 +269,7 @@ module seimas_fdc_scan_tb;
 
     // Pulse in shift mode
     skip_from = hold_at + 1;
-    skip_to   = hold_at + 14;
+    skip_to   = hold_at + 17;
     @(negedge core_clk);
     scan_mode = 1'b1;
     scan_en   = 1'b1;
diff --git a/tb/seimas_fdc_tb.sv b/tb/seimas_fdc_tb.sv
index aa308ab..92550cb 100644
--- a/tb/seimas_fdc_tb.sv
+++ b/tb/seimas_fdc_tb.sv
@@ -175,6 +175,10 @@ module seimas_fdc_tb;
   int          mismatches         = 0;
   int          block_first_cycle[$];
 
+  int          split_held         = -1;
+  bit          split_open[SPLIT_WINDOW];
+  int          split_taken[$];
+
   fdc_case     restart_case       = null;
   bit          restart_pending    = 1'b0;
   bit          restart_at_reset   = 1'b0;
@@ -206,12 +210,80 @@ module seimas_fdc_tb;
   // Stream sampling edge
   // ==========================================================================
 
+  // Expected output under the held setting before the given one
+  function automatic logic [31:0] before_split(input int held, input int sample);
+    if (held == 0)
+      return sink_case.expected[sample];
+    return sink_case.split_sample(held - 1, split_taken[held - 1], sample);
+  endfunction
+
+  // The split of a held setting is the one that every sample so far matched
+  task automatic close_split();
+    int open_count;
+    int taken;
+    open_count = 0;
+    taken = 0;
+    for (int split_offset = 0; split_offset < SPLIT_WINDOW; split_offset++)
+      if (split_open[split_offset]) begin
+        open_count++;
+        taken = split_offset;
+      end
+    if (open_count != 1) begin
+      bench_fail($sformatf("case %s: %0d splits of the rotator setting held at sample %0d match",
+                           sink_case.name, open_count, sink_case.held_first[split_held]));
+      return;
+    end
+    split_taken.push_back(taken);
+    $display("[%0t] %s: rotator setting held at sample %0d took effect at sample %0d", $realtime,
+             run_name, sink_case.held_first[split_held],
+             sink_case.held_first[split_held] + taken);
+  endtask
+
+  task automatic receive_split(input int held, input logic [31:0] value);
+    logic [31:0] expected;
+    string       candidates;
+    bit          matched;
+    if (held != split_held) begin
+      if (split_held >= 0)
+        close_split();
+      split_held = held;
+      foreach (split_open[split_offset])
+        split_open[split_offset] = 1'b1;
+    end
+    matched = 1'b0;
+    candidates = "";
+    for (int split_offset = 0; split_offset < SPLIT_WINDOW; split_offset++) begin
+      if (!split_open[split_offset])
+        continue;
+      if (out_index < sink_case.held_first[held] + split_offset)
+        expected = before_split(held, out_index);
+      else
+        expected = sink_case.split_sample(held, split_offset, out_index);
+      candidates = {candidates, $sformatf(" %08h (split %0d)", expected, split_offset)};
+      if (value === expected)
+        matched = 1'b1;
+      else
+        split_open[split_offset] = 1'b0;
+    end
+    if (!matched) begin
+      $display("MISMATCH run %s case %s sample %0d expected%s received %08h", run_name,
+               sink_case.name, out_index, candidates, value);
+      bench_fail($sformatf("output sample %0d matches no split of the rotator setting held at sample %0d",
+                           out_index, sink_case.held_first[held]));
+    end
+  endtask
+
   task automatic receive(input logic [31:0] value);
+    int held;
     if (sink_case == null || out_index >= sink_case.expected.size()) begin
       bench_fail($sformatf("unexpected output sample %0d (%08h)", out_index, value));
       return;
     end
-    if (value !== sink_case.expected[out_index]) begin
+    held = sink_case.held_at(out_index);
+    if (held >= 0) begin
+      receive_split(held, value);
+    end
+    else if (value !== sink_case.expected[out_index]) begin
       mismatches++;
       $display("MISMATCH run %s case %s sample %0d expected %08h received %08h", run_name,
                sink_case.name, out_index, sink_case.expected[out_index], value);
@@ -312,6 +384,8 @@ module seimas_fdc_tb;
       out_index    = 0;
       mismatches   = 0;
       block_first_cycle.delete();
+      split_held   = -1;
+      split_taken.delete();
       restart_pending = 1'b0;
       restarted = 1'b1;
     end
@@ -504,6 +578,49 @@ module seimas_fdc_tb;
     bus.release_reset();
   endtask
 
+  function automatic bit edges_clear(input int time_ps);
+    int core_phase;
+    int fab_phase;
+    core_phase = (time_ps - core_low_ps) % core_period_ps;
+    fab_phase  = (time_ps - fab_phase_ps - fab_period_ps / 2) % fab_period_ps;
+    if (core_phase < 0)
+      core_phase += core_period_ps;
+    if (fab_phase < 0)
+      fab_phase += fab_period_ps;
+    return core_phase >= 60 && core_phase <= core_period_ps - 60
+           && fab_phase >= 60 && fab_phase <= fab_period_ps - 60;
+  endfunction
+
+  // Core reset of minimum length, released 100 ps or more after a falling
+  // edge of fab_clk. The transfers are posted before that edge, so the first
+  // takes its address phase in the first fab_clk cycle after the release.
+  // Both reset edges keep 60 ps from the clock edges, as in
+  // avoid_clock_edges, where the core period leaves room for it.
+  task automatic core_reset_then_access(input fdc_case next_case, input ahb_request first[$],
+                                        output longint release_edge);
+    int falling_ps;
+    int lead_ps;
+    @(negedge fab_clk);
+    falling_ps = now_ps() + (core_reset_ps / fab_period_ps + 2) * fab_period_ps;
+    lead_ps = test_random.range(100, fab_period_ps / 2 - 400);
+    for (int attempt = 0; attempt < 16; attempt++) begin
+      if (edges_clear(falling_ps + lead_ps) && edges_clear(falling_ps + lead_ps - core_reset_ps))
+        break;
+      lead_ps += 20;
+    end
+    #((falling_ps + lead_ps - core_reset_ps - now_ps()) * 1ps);
+    fork
+      core_pulse(next_case);
+      begin
+        #((falling_ps - fab_period_ps / 2 + 100 - now_ps()) * 1ps);
+        foreach (first[i])
+          bus.post(first[i]);
+        wait (core_rst_n);
+        release_edge = bus.edge_count;
+      end
+    join
+  endtask
+
   // Mid-traffic core reset at a random core_clk phase
   task automatic core_reset(input fdc_case next_case);
     @(posedge core_clk);
@@ -637,6 +754,9 @@ module seimas_fdc_tb;
       @(posedge core_clk);
     if (mismatches != 0)
       bench_fail($sformatf("case %s: %0d output samples differ", sink_case.name, mismatches));
+    if (split_held >= 0)
+      close_split();
+    split_held = -1;
     check_tap_error(sink_case.tap_error && !tap_error_cleared, {"case ", sink_case.name});
     $display("[%0t] %s: case %s, %0d blocks match", $realtime, run_name, sink_case.name,
              sink_case.blocks());
@@ -652,6 +772,54 @@ module seimas_fdc_tb;
     end
   endtask
 
+  // ==========================================================================
+  // Rotator
+  // ==========================================================================
+
+  task automatic rotator_write(input bit enable, input logic [31:0] step);
+    reg_write(ROT_CTRL_ADDR, 32'h0);
+    if (enable) begin
+      reg_write(ROT_STEP_ADDR, step);
+      reg_write(ROT_CTRL_ADDR, 32'h1);
+    end
+  endtask
+
+  // Base's cases run with the rotator off
+  task automatic rotator_start(input fdc_case stream);
+    rotator_write(stream.rotated && stream.start_enable, stream.start_step);
+  endtask
+
+  // The sink holds the output at a held setting's sample, so that no sample
+  // is transferred between the setting's write and the cycle in which the
+  // core sees it.
+  task automatic hold_output(input int sample);
+    sink_hold_at = sample;
+    wait_outputs(sample, case_limit(sink_case));
+    wait_out_valid(20000);
+    repeat (200)
+      @(posedge core_clk);
+  endtask
+
+  task automatic release_output();
+    repeat (10)
+      @(posedge core_clk);
+    sink_hold_at = -1;
+  endtask
+
+  // The run makes the case's held settings in its own way, so their number
+  // and enables must be those that it was written for.
+  task automatic require_held(input fdc_case stream, input bit enables[$]);
+    if (stream.held_enable != enables)
+      bench_fail($sformatf("case %s: held rotator enables %p, %p expected", stream.name,
+                           stream.held_enable, enables));
+  endtask
+
+  task automatic held_setting(input int held);
+    hold_output(sink_case.held_first[held]);
+    rotator_write(sink_case.held_enable[held], sink_case.held_step[held]);
+    release_output();
+  endtask
+
   // ==========================================================================
   // Run workload
   // ==========================================================================
@@ -659,9 +827,10 @@ module seimas_fdc_tb;
   task automatic run_workload();
     fdc_case stream;
     int      longest;
-    stream = load_case("workload");
+    stream = load_case("rotator_workload");
     power_up();
     load_twiddles();
+    rotator_start(stream);
     set_enable(1'b1);
     set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
     start_case(stream);
@@ -705,9 +874,10 @@ module seimas_fdc_tb;
   task automatic run_backpressure();
     fdc_case stream;
     int      stall_total;
-    stream = load_case("backpressure");
+    stream = load_case("rotator_backpressure");
     power_up();
     load_twiddles();
+    rotator_start(stream);
     set_enable(1'b1);
     source_pacer.configure(MODE_RANDOM, 70, 4, 20, 400);
     tap_pacer.configure(MODE_RANDOM, 50, 4, 20, 300);
@@ -738,8 +908,10 @@ module seimas_fdc_tb;
     ahb_response  response;
     int           stop;
     int           hold_at;
-    stream = load_case("workload");
+    stream = load_case("rotator_enable");
+    require_held(stream, '{1'b1, 1'b1, 1'b0});
     power_up();
+    rotator_start(stream);
 
     // Stream offered before the first enable
     set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
@@ -760,7 +932,13 @@ module seimas_fdc_tb;
     reg_expect(TW_DATA3_ADDR, last[127:96], "TW_DATA3 after a refused write");
     reg_expect(TW_INDEX_ADDR, 32'h0, "TW_INDEX after a refused commit");
 
-    // Disable in mid-stream, then resume
+    // Rotator enabled in mid-block, then a step write that must be refused
+    held_setting(0);
+    reg_error(word_request(1'b1, ROT_STEP_ADDR, ~stream.held_step[0]),
+              "ROT_STEP write while the rotator runs");
+    reg_expect(ROT_STEP_ADDR, stream.held_step[0], "ROT_STEP after a refused write");
+
+    // Disable in mid-stream, then resume, with the rotator running through
     wait_outputs(BLOCK_OUTPUTS + test_random.range(100, 600), case_limit(stream));
     set_enable(1'b0);
     wait_idle(12000);
@@ -776,6 +954,10 @@ module seimas_fdc_tb;
     $display("[%0t] %s: disabled after block %0d", $realtime, run_name, stop / BLOCK_OUTPUTS);
     set_enable(1'b1);
 
+    // Step changed and rotator disabled in mid-block
+    held_setting(1);
+    held_setting(2);
+
     // Engine waits for output room while software disables it
     hold_at = (stream.blocks() - 2) * BLOCK_OUTPUTS;
     sink_hold_at = hold_at;
@@ -823,12 +1005,24 @@ module seimas_fdc_tb;
     wait_idle(2000);
   endtask
 
+  task automatic check_rotator_registers(input fdc_case stream, input string label);
+    reg_expect(ROT_STEP_ADDR, stream.start_step, label);
+    reg_expect(ROT_CTRL_ADDR, 32'(stream.start_enable), label);
+  endtask
+
   task automatic run_core_reset();
-    fdc_case stream_a;
-    fdc_case stream_b;
-    int      broken;
-    stream_a = load_case("restart_a");
-    stream_b = load_case("restart_b");
+    fdc_case     stream_a;
+    fdc_case     stream_b;
+    fdc_case     stream_a2;
+    fdc_case     stream_b2;
+    ahb_request  first[$];
+    ahb_response response;
+    longint      release_edge;
+    int          broken;
+    stream_a  = load_case("rotator_restart_a");
+    stream_b  = load_case("rotator_restart_b");
+    stream_a2 = load_case("rotator_restart_a2");
+    stream_b2 = load_case("rotator_restart_b2");
     power_up();
 
     // Table load with a core reset against one commit
@@ -850,7 +1044,9 @@ module seimas_fdc_tb;
     commit_under_core_reset(broken, ~twiddles.entries[broken]);
     set_enable(1'b1);
 
-    // Resets in mid-traffic
+    // Resets in mid-traffic. The rotator registers are kept, and each new
+    // stream starts at phase zero.
+    rotator_start(stream_a);
     set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
     start_case(stream_a);
     repeat (test_random.range(1000, 7000))
@@ -858,20 +1054,35 @@ module seimas_fdc_tb;
     core_reset(stream_b);
     check_release();
     reg_expect(CTRL_ADDR, 32'h1, "CTRL after a core reset");
+    check_rotator_registers(stream_b, "rotator registers after a core reset");
     repeat (test_random.range(1000, 7000))
       @(posedge core_clk);
     core_reset(stream_a);
     check_release();
     reg_expect(CTRL_ADDR, 32'h1, "CTRL after a core reset");
+
+    // A new step written from the first fab_clk cycle after a core reset
     repeat (test_random.range(1000, 7000))
       @(posedge core_clk);
-    core_reset(stream_b);
+    first.push_back(word_request(1'b1, ROT_CTRL_ADDR, 32'h0));
+    first.push_back(word_request(1'b1, ROT_STEP_ADDR, stream_b2.start_step));
+    first.push_back(word_request(1'b1, ROT_CTRL_ADDR, 32'h1));
+    core_reset_then_access(stream_b2, first, release_edge);
     check_release();
-    finish_case(case_limit(stream_b));
-    core_reset(stream_a);
+    foreach (first[i]) begin
+      bus.collect(response);
+      if (response.error || response.aborted)
+        bench_fail($sformatf("rotator write %0d after the core reset failed", i));
+      if (i == 0 && response.accept_edge != release_edge + 1)
+        bench_fail($sformatf("first write after the core reset taken at fab_clk edge %0d after the release",
+                             response.accept_edge - release_edge));
+    end
+    finish_case(case_limit(stream_b2));
+    core_reset(stream_a2);
     check_release();
-    finish_case(case_limit(stream_a));
+    finish_case(case_limit(stream_a2));
     reg_expect(CTRL_ADDR, 32'h1, "CTRL after a core reset");
+    check_rotator_registers(stream_a2, "rotator registers after a core reset");
 
     // Resets in scan_mode, idle and in mid-traffic. scan_en stays 0, so the
     // clock gates keep their function and only the reset path changes.
@@ -879,54 +1090,75 @@ module seimas_fdc_tb;
     scan_mode = 1'b1;
     repeat (test_random.range(20, 200))
       @(posedge core_clk);
-    core_reset(stream_b);
+    core_reset(stream_b2);
     check_release(8);
     repeat (test_random.range(1000, 7000))
       @(posedge core_clk);
-    core_reset(stream_a);
+    core_reset(stream_a2);
     check_release(8);
     @(negedge core_clk);
     scan_mode = 1'b0;
-    finish_case(case_limit(stream_a));
+    finish_case(case_limit(stream_a2));
     reg_expect(CTRL_ADDR, 32'h1, "CTRL after a core reset in scan_mode");
+    check_rotator_registers(stream_a2, "rotator registers after a core reset in scan_mode");
   endtask
 
   // ==========================================================================
   // Run fab_reset
   // ==========================================================================
 
+  // The first transfer is taken in the first fab_clk cycle after the
+  // release, every transfer ends OKAY, and each read returns its value.
+  task automatic collect_after_reset(input ahb_request first[$], input logic [31:0] reads[$]);
+    ahb_response response;
+    int          read;
+    read = 0;
+    foreach (first[i]) begin
+      bus.collect(response);
+      if (response.error || response.aborted)
+        bench_fail($sformatf("transfer %0d after the fabric reset (%s 0x%03h): %s", i,
+                             first[i].write ? "write" : "read", first[i].address,
+                             response.error ? "ERROR" : "aborted"));
+      if (i == 0 && response.accept_edge != bus.release_edge + 1)
+        bench_fail($sformatf("first transfer after the fabric reset taken at edge %0d",
+                             response.accept_edge - bus.release_edge));
+      if (!first[i].write) begin
+        if (response.rdata !== reads[read])
+          bench_fail($sformatf("read of 0x%03h after the fabric reset gives %08h, %08h expected",
+                               first[i].address, response.rdata, reads[read]));
+        read++;
+      end
+    end
+  endtask
+
   task automatic run_fab_reset();
     fdc_case     stream;
     ahb_request  first[$];
-    ahb_response response;
+    logic [31:0] reads[$];
     int          stop;
-    stream = load_case("paced");
+    stream = load_case("rotator_fab_reset");
+    require_held(stream, '{1'b0, 1'b1});
     power_up();
     load_twiddles();
+    rotator_start(stream);
     set_enable(1'b1);
     set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
     start_case(stream);
     reg_write(TW_INDEX_ADDR, 32'hA5);
 
-    // Reset with a read first, then a write and a read back
-    wait_outputs(test_random.range(100, 700), case_limit(stream));
+    // Reset in mid-block with a read first, then a write and a read back.
+    // The reset clears ROT_CTRL, so the rotator stops within the window of
+    // the held output.
+    hold_output(stream.held_first[0]);
+    first.push_back(word_request(1'b0, ROT_STEP_ADDR, 32'h0));
     first.push_back(word_request(1'b0, TW_INDEX_ADDR, 32'h0));
     first.push_back(word_request(1'b1, TW_INDEX_ADDR, 32'h3C));
     first.push_back(word_request(1'b0, TW_INDEX_ADDR, 32'h0));
+    first.push_back(word_request(1'b0, ROT_CTRL_ADDR, 32'h0));
+    reads = '{32'h0, 32'h0, 32'h3C, 32'h0};
     fabric_reset(first);
-    bus.collect(response);
-    if (response.error || response.aborted || response.accept_edge != bus.release_edge + 1
-        || response.rdata !== 32'h0)
-      bench_fail($sformatf("first read after the fabric reset: error %0d, taken at edge %0d, data %08h",
-                           response.error, response.accept_edge - bus.release_edge,
-                           response.rdata));
-    bus.collect(response);
-    if (response.error || response.aborted)
-      bench_fail("write after the fabric reset failed");
-    bus.collect(response);
-    if (response.error || response.aborted || response.rdata !== 32'h3C)
-      bench_fail($sformatf("TW_INDEX reads %08h after the fabric reset, 0000003c expected",
-                           response.rdata));
+    collect_after_reset(first, reads);
+    release_output();
     reg_expect(CTRL_ADDR, 32'h0, "CTRL after the fabric reset");
     reg_expect(STATUS_ADDR, 32'h0, "STATUS after the fabric reset", 32'hFFFF_FFFE);
     for (int word = 0; word < 4; word++)
@@ -945,23 +1177,20 @@ module seimas_fdc_tb;
       bench_fail($sformatf("%0d outputs after the fabric reset stopped the core", out_index - stop));
     set_enable(1'b1);
 
-    // Reset with a write first, then reads
-    wait_outputs(stop + test_random.range(200, 700), case_limit(stream));
+    // Reset in mid-block with a step write first, then the enables and reads
+    hold_output(stream.held_first[1]);
     first.delete();
+    first.push_back(word_request(1'b1, ROT_STEP_ADDR, stream.held_step[1]));
     first.push_back(word_request(1'b1, CTRL_ADDR, 32'h1));
     first.push_back(word_request(1'b0, CTRL_ADDR, 32'h0));
     first.push_back(word_request(1'b0, TW_INDEX_ADDR, 32'h0));
+    first.push_back(word_request(1'b1, ROT_CTRL_ADDR, 32'h1));
+    first.push_back(word_request(1'b0, ROT_STEP_ADDR, 32'h0));
+    first.push_back(word_request(1'b0, ROT_CTRL_ADDR, 32'h0));
+    reads = '{32'h1, 32'h0, stream.held_step[1], 32'h1};
     fabric_reset(first);
-    bus.collect(response);
-    if (response.error || response.aborted || response.accept_edge != bus.release_edge + 1)
-      bench_fail($sformatf("first write after the fabric reset: error %0d, taken at edge %0d",
-                           response.error, response.accept_edge - bus.release_edge));
-    bus.collect(response);
-    if (response.error || response.aborted || response.rdata !== 32'h1)
-      bench_fail($sformatf("CTRL reads %08h after the first write", response.rdata));
-    bus.collect(response);
-    if (response.error || response.aborted || response.rdata !== 32'h0)
-      bench_fail($sformatf("TW_INDEX reads %08h after the fabric reset", response.rdata));
+    collect_after_reset(first, reads);
+    release_output();
     finish_case(case_limit(stream));
   endtask
 
@@ -975,13 +1204,17 @@ module seimas_fdc_tb;
     reg_expect(TW_INDEX_ADDR, 32'h0, label);
     for (int word = 0; word < 4; word++)
       reg_expect(TW_DATA0_ADDR + 12'(4 * word), 32'h0, label);
+    reg_expect(ROT_STEP_ADDR, 32'h0, label);
+    reg_expect(ROT_CTRL_ADDR, 32'h0, label);
   endtask
 
   task automatic run_both_resets();
     fdc_case stream_a;
     fdc_case stream_b;
-    stream_a = load_case("restart_a");
-    stream_b = load_case("restart_b");
+    fdc_case rotated_b;
+    stream_a  = load_case("restart_a");
+    stream_b  = load_case("restart_b");
+    rotated_b = load_case("rotator_restart_b");
 
     // Random start with both resets released
     core_rst_n = 1'b1;
@@ -1004,8 +1237,9 @@ module seimas_fdc_tb;
     start_case(stream_a);
     finish_case(case_limit(stream_a));
 
-    // Both at random phases in mid-traffic, table kept
-    core_reset(stream_b);
+    // Both at random phases in mid-traffic, table kept and rotator cleared
+    rotator_start(rotated_b);
+    core_reset(rotated_b);
     repeat (test_random.range(1000, 7000))
       @(posedge core_clk);
     both_resets(stream_a, 1'b1);
@@ -1092,12 +1326,15 @@ module seimas_fdc_tb;
   task automatic error_checks();
     logic [11:0] unmapped[$];
     logic [11:0] unaligned[$];
+    logic [11:0] mapped[$];
     logic [2:0]  sizes[$];
     ahb_request  request;
     sizes     = '{3'd0, 3'd1, 3'd3, 3'd4};
-    unmapped  = '{12'h00C, ROT_STEP_ADDR, ROT_CTRL_ADDR, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h080,
-                  12'h100, 12'h200, 12'h400, 12'h800, 12'h808, 12'h81C, 12'hFFC};
-    unaligned = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00A, 12'h011, 12'h01F};
+    unmapped  = '{12'h00C, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
+                  12'h800, 12'h808, 12'h81C, 12'h820, 12'h824, 12'hFFC};
+    unaligned = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00A, 12'h011, 12'h01F, 12'h021, 12'h022,
+                  12'h023, 12'h025, 12'h026, 12'h027};
+    mapped    = '{CTRL_ADDR, STATUS_ADDR, TW_INDEX_ADDR, ROT_STEP_ADDR, ROT_CTRL_ADDR};
     foreach (unmapped[i]) begin
       reg_error(word_request(1'b1, unmapped[i], 32'hFFFF_FFFF),
                 $sformatf("write to unmapped 0x%03h", unmapped[i]));
@@ -1111,12 +1348,12 @@ module seimas_fdc_tb;
                 $sformatf("unaligned read of 0x%03h", unaligned[i]));
     end
     foreach (sizes[i]) begin
-      for (int address = 0; address <= 8; address += 4) begin
-        request = word_request(1'b1, 12'(address), 32'hFFFF_FFFF);
+      foreach (mapped[address]) begin
+        request = word_request(1'b1, mapped[address], 32'hFFFF_FFFF);
         request.size = sizes[i];
-        reg_error(request, $sformatf("size %0d write to 0x%03h", request.size, address));
+        reg_error(request, $sformatf("size %0d write to 0x%03h", request.size, mapped[address]));
         request.write = 1'b0;
-        reg_error(request, $sformatf("size %0d read of 0x%03h", request.size, address));
+        reg_error(request, $sformatf("size %0d read of 0x%03h", request.size, mapped[address]));
       end
     end
   endtask
@@ -1181,6 +1418,44 @@ module seimas_fdc_tb;
     reg_write(STATUS_ADDR, 32'hFFFF_FFFB);
     reg_expect(STATUS_ADDR, 32'h0, "STATUS after a write without bit 2");
 
+    // Rotator registers, and ROT_STEP refused while ROT_CTRL.ENABLE is 1
+    reg_write(ROT_STEP_ADDR, 32'hFFFF_FFFF);
+    reg_expect(ROT_STEP_ADDR, 32'hFFFF_FFFF, "ROT_STEP read back");
+    reg_write(ROT_STEP_ADDR, 32'h5A3C_96E1);
+    reg_expect(ROT_STEP_ADDR, 32'h5A3C_96E1, "ROT_STEP read back");
+    reg_write(ROT_CTRL_ADDR, 32'hFFFF_FFFE);
+    reg_expect(ROT_CTRL_ADDR, 32'h0, "ROT_CTRL reserved bits");
+    reg_write(ROT_CTRL_ADDR, 32'hFFFF_FFFF);
+    reg_expect(ROT_CTRL_ADDR, 32'h1, "ROT_CTRL reserved bits");
+    reg_error(word_request(1'b1, ROT_STEP_ADDR, 32'h0), "ROT_STEP write while ROT_CTRL.ENABLE is 1");
+    reg_expect(ROT_STEP_ADDR, 32'h5A3C_96E1, "ROT_STEP after a refused write");
+    reg_write(ROT_CTRL_ADDR, 32'h1);
+    reg_expect(ROT_CTRL_ADDR, 32'h1, "ROT_CTRL written while set");
+
+    // Back to back, a ROT_STEP write sees the ROT_CTRL write just before it
+    bus.post(word_request(1'b1, ROT_CTRL_ADDR, 32'h0));
+    bus.post(word_request(1'b1, ROT_STEP_ADDR, 32'h0F1E_2D3C));
+    bus.post(word_request(1'b0, ROT_STEP_ADDR, 32'h0));
+    bus.post(word_request(1'b1, ROT_CTRL_ADDR, 32'h1));
+    bus.post(word_request(1'b1, ROT_STEP_ADDR, 32'hC3D2_E1F0));
+    bus.post(word_request(1'b0, ROT_STEP_ADDR, 32'h0));
+    bus.post(word_request(1'b0, ROT_CTRL_ADDR, 32'h0));
+    bus.post(word_request(1'b1, ROT_CTRL_ADDR, 32'h0));
+    bus.post(word_request(1'b0, ROT_CTRL_ADDR, 32'h0));
+    for (int transfer = 0; transfer < 9; transfer++) begin
+      bus.collect(response);
+      if (response.aborted || response.error != (transfer == 4))
+        bench_fail($sformatf("back-to-back rotator transfer %0d: %s", transfer,
+                             response.error ? "ERROR" : "OKAY"));
+      if ((transfer == 2 || transfer == 5) && response.rdata !== 32'h0F1E_2D3C)
+        bench_fail($sformatf("ROT_STEP reads %08h after transfer %0d", response.rdata,
+                             transfer - 1));
+      if (transfer == 6 && response.rdata !== 32'h1)
+        bench_fail($sformatf("ROT_CTRL read after write 1 gives %08h", response.rdata));
+      if (transfer == 8 && response.rdata !== 32'h0)
+        bench_fail($sformatf("ROT_CTRL read after write 0 gives %08h", response.rdata));
+    end
+
     // Twiddle writes while enabled
     entry = twiddles.entries[TWIDDLE_ENTRIES - 1];
     for (int word = 0; word < 4; word++) begin
@@ -1271,6 +1546,9 @@ module seimas_fdc_tb;
       @(posedge core_clk);
     reg_expect(STATUS_ADDR, 32'h2, "STATUS during a core reset", 32'h3);
     reg_error(word_request(1'b1, TW_DATA0_ADDR, 32'h0), "TW_DATA0 write during a core reset");
+    reg_expect(ROT_STEP_ADDR, 32'h0F1E_2D3C, "ROT_STEP during a core reset");
+    reg_write(ROT_STEP_ADDR, 32'h7A6B_5C4D);
+    reg_expect(ROT_STEP_ADDR, 32'h7A6B_5C4D, "ROT_STEP written during a core reset");
     repeat (140)
       @(posedge core_clk);
     #(test_random.range(60, core_period_ps - 60) * 1ps);
@@ -1280,7 +1558,8 @@ module seimas_fdc_tb;
     if (value[STATUS_CORE_RESET])
       bench_fail("STATUS.CORE_RESET set after the core reset ended");
 
-    // Stream check of the table
+    // Stream check of the table, with a step written and the rotator off
+    reg_expect(ROT_CTRL_ADDR, 32'h0, "ROT_CTRL after a core reset");
     set_enable(1'b1);
     set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
     start_case(stream);
@@ -1293,9 +1572,9 @@ module seimas_fdc_tb;
 
   task automatic run_numerics();
     fdc_case streams[$];
-    streams.push_back(load_case("small_signal"));
-    streams.push_back(load_case("full_scale"));
-    streams.push_back(load_case("impulse"));
+    streams.push_back(load_case("rotator_small_signal"));
+    streams.push_back(load_case("rotator_full_scale"));
+    streams.push_back(load_case("rotator_impulse"));
     streams.push_back(load_case("zero"));
     power_up();
     load_twiddles();
@@ -1303,6 +1582,8 @@ module seimas_fdc_tb;
     set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
     foreach (streams[stream]) begin
 
+      // Each stream's step is set while the slice has no sample in flight
+      rotator_start(streams[stream]);
       if (stream == 0)
         start_case(streams[stream]);
       else
@@ -1311,7 +1592,8 @@ module seimas_fdc_tb;
       // Blocks with different tap sets have different output exponents. A
       // stall late in block 1 lets block 2 end its I5 while block 1 is still
       // being read, so each block must keep its own exponent.
-      if (streams[stream].name == "full_scale" || streams[stream].name == "impulse") begin
+      if (streams[stream].name == "rotator_full_scale"
+          || streams[stream].name == "rotator_impulse") begin
         stall_at.push_back(BLOCK_OUTPUTS + test_random.range(650, 760));
         stall_cycles.push_back(5000);
       end
diff --git a/tb/seimas_fdc_tb_pkg.sv b/tb/seimas_fdc_tb_pkg.sv
index ae898f6..0b00b3a 100644
--- a/tb/seimas_fdc_tb_pkg.sv
+++ b/tb/seimas_fdc_tb_pkg.sv
@@ -25,6 +25,7 @@ package seimas_fdc_tb_pkg;
   localparam int BLOCK_CYCLE_LIMIT = 4608;
   localparam int COMMIT_WAIT_LIMIT = 12;
   localparam int AHB_HANG_LIMIT    = 32;
+  localparam int SPLIT_WINDOW      = 6;
 
   localparam string CASE_ROOT = "tests/cases";
 
@@ -258,6 +259,15 @@ package seimas_fdc_tb_pkg;
     return "";
   endfunction
 
+  function automatic bit file_exists(input string path);
+    int file;
+    file = $fopen(path, "r");
+    if (file == 0)
+      return 1'b0;
+    $fclose(file);
+    return 1'b1;
+  endfunction
+
   // ==========================================================================
   // Twiddle table
   // ==========================================================================
@@ -281,6 +291,11 @@ package seimas_fdc_tb_pkg;
   // Stream cases
   // ==========================================================================
 
+  // A case of revision final has rotator settings. The first one holds from
+  // output sample 0. Each later one is held: the testbench makes it while the
+  // sink holds the output at its first sample, so it takes effect at one of
+  // the SPLIT_WINDOW samples from there, and split holds the expected outputs
+  // for each of them.
   class fdc_case;
     string        name;
     logic [31:0]  samples[$];
@@ -288,9 +303,22 @@ package seimas_fdc_tb_pkg;
     logic [31:0]  expected[$];
     bit           tap_error;
 
+    bit           rotated;
+    bit           start_enable;
+    logic [31:0]  start_step;
+    int           held_first[$];
+    int           held_end[$];
+    bit           held_enable[$];
+    logic [31:0]  held_step[$];
+    int           split_start[$];
+    logic [31:0]  split[$];
+
     function new(input string case_name);
       name = case_name;
       tap_error = 1'b0;
+      rotated = 1'b0;
+      start_enable = 1'b0;
+      start_step = '0;
     endfunction
 
     function string load();
@@ -340,12 +368,78 @@ package seimas_fdc_tb_pkg;
       if (expected.size() == 0 || expected.size() % BLOCK_OUTPUTS != 0)
         return $sformatf("%s: %0d outputs is not a whole number of blocks", folder,
                          expected.size());
+      if (file_exists({folder, "/rotator.hex"}))
+        return load_rotator(folder);
+      return "";
+    endfunction
+
+    function string load_rotator(input string folder);
+      logic [127:0] values[$];
+      string        problem;
+      int           lines;
+
+      problem = read_hex({folder, "/rotator.hex"}, 17, 17, values);
+      if (problem != "")
+        return problem;
+      if (values.size() == 0 || values[0][65] || values[0][63:32] != 0)
+        return $sformatf("%s/rotator.hex: the first setting must hold from sample 0", folder);
+      rotated      = 1'b1;
+      start_enable = values[0][64];
+      start_step   = values[0][31:0];
+      for (int index = 1; index < values.size(); index++) begin
+        if (!values[index][65])
+          return $sformatf("%s/rotator.hex line %0d: only held settings can follow the first",
+                           folder, index + 1);
+        held_first.push_back(int'(values[index][63:32]));
+        held_enable.push_back(values[index][64]);
+        held_step.push_back(values[index][31:0]);
+      end
+
+      // Each held setting's splits run to the window of the next one
+      lines = 0;
+      foreach (held_first[index]) begin
+        if (held_first[index] <= (index == 0 ? 0 : held_first[index - 1] + SPLIT_WINDOW)
+            || held_first[index] + SPLIT_WINDOW > expected.size())
+          return $sformatf("%s/rotator.hex: held setting %0d at sample %0d is out of order",
+                           folder, index, held_first[index]);
+        held_end.push_back(index + 1 < held_first.size()
+                           ? held_first[index + 1] + SPLIT_WINDOW - 1 : expected.size());
+        for (int split_offset = 0; split_offset < SPLIT_WINDOW; split_offset++) begin
+          split_start.push_back(lines);
+          lines += held_end[index] - held_first[index] - split_offset;
+        end
+      end
+      if (held_first.size() == 0)
+        return "";
+
+      problem = read_hex({folder, "/split.hex"}, 8, 8, values);
+      if (problem != "")
+        return problem;
+      if (values.size() != lines)
+        return $sformatf("%s/split.hex holds %0d lines, %0d expected", folder, values.size(),
+                         lines);
+      foreach (values[i])
+        split.push_back(values[i][31:0]);
       return "";
     endfunction
 
     function int blocks();
       return expected.size() / BLOCK_OUTPUTS;
     endfunction
+
+    // Held setting in force at an output sample, or -1 before the first
+    function int held_at(input int sample);
+      held_at = -1;
+      foreach (held_first[index])
+        if (held_first[index] <= sample)
+          held_at = index;
+    endfunction
+
+    // Output sample of a held setting that took effect split_offset samples late
+    function logic [31:0] split_sample(input int held, input int split_offset, input int sample);
+      return split[split_start[SPLIT_WINDOW * held + split_offset] + sample - held_first[held]
+                   - split_offset];
+    endfunction
   endclass
 
 endpackage
