// ============================================================================
// seimas_fdc_tb.sv  Self-checking top-level testbench of the slice
// ============================================================================

module seimas_fdc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import seimas_fdc_tb_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_clk    = 1'b0;
  logic        fab_rst_n;

  logic        in_valid   = 1'b0;
  logic [31:0] in_data    = '0;
  logic        in_ready;
  logic        tap_valid  = 1'b0;
  logic        tap_last   = 1'b0;
  logic [63:0] tap_data   = '0;
  logic        tap_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_ready  = 1'b0;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  // Checks wait for the first reset, because the design may start anywhere
  logic        armed      = 1'b0;

  seimas_fdc dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .tap_valid  (tap_valid),
    .tap_last   (tap_last),
    .tap_data   (tap_data),
    .tap_ready  (tap_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (out_ready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  seimas_fdc_tb_ahb bus (
    .fab_clk    (fab_clk),
    .armed      (armed),
    .fab_rst_n  (fab_rst_n),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name      = "";
  int          seed           = 1;
  real         period_ns      = 0.941;
  int          core_period_ps = 941;
  int          core_low_ps    = 471;
  int          fab_period_ps  = 2500;
  int          fab_phase_ps   = 0;
  int          core_reset_ps  = 0;
  int          fab_reset_ps   = 0;
  int          watchdog_us    = 300;

  fdc_random   test_random;
  fdc_random   source_random;
  fdc_random   tap_random;
  fdc_random   sink_random;
  fdc_twiddles twiddles;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_core_clock();
    forever begin
      #(core_low_ps * 1ps) core_clk = 1'b1;
      #((core_period_ps - core_low_ps) * 1ps) core_clk = 1'b0;
    end
  endtask

  task automatic run_fab_clock();
    #(fab_phase_ps * 1ps);
    forever begin
      #((fab_period_ps / 2) * 1ps) fab_clk = 1'b1;
      #((fab_period_ps / 2) * 1ps) fab_clk = 1'b0;
    end
  endtask

  // $realtime is copied first, because Verilator truncates it to whole ns
  // when it is scaled in the same expression.
  function automatic int now_ps();
    realtime now;
    now = $realtime;
    return int'(now * 1000.0);
  endfunction

  // Reset edges are kept 60 ps away from clock edges, so that the bench and
  // the design always agree on which edge saw the change first.
  task automatic avoid_clock_edges();
    int core_phase;
    int fab_phase;
    for (int attempt = 0; attempt < 8; attempt++) begin
      core_phase = (now_ps() - core_low_ps) % core_period_ps;
      fab_phase  = (now_ps() - fab_phase_ps - fab_period_ps / 2) % fab_period_ps;
      if (core_phase < 0)
        core_phase += core_period_ps;
      if (fab_phase < 0)
        fab_phase += fab_period_ps;
      if (core_phase >= 60 && core_phase <= core_period_ps - 60
          && fab_phase >= 60 && fab_phase <= fab_period_ps - 60)
        return;
      #(70 * 1ps);
    end
  endtask

  // ==========================================================================
  // Stream state
  // ==========================================================================

  fdc_pacer    source_pacer;
  fdc_pacer    tap_pacer;
  fdc_pacer    sink_pacer;

  fdc_case     source_case        = null;
  fdc_case     tap_case           = null;
  fdc_case     sink_case          = null;
  int          source_index       = 0;
  int          tap_index          = 0;
  int          out_index          = 0;
  int          mismatches         = 0;
  int          block_first_cycle[$];

  fdc_case     restart_case       = null;
  bit          restart_pending    = 1'b0;
  bit          restart_at_reset   = 1'b0;
  fdc_case     tap_switch_case    = null;
  bit          tap_switch_pending = 1'b0;

  int          throttle_after     = -1;
  int          tap_limit          = -1;
  int          sink_hold_at       = -1;
  int          stall_at[$];
  int          stall_cycles[$];

  int          core_cycle         = 0;
  bit          reset_was_high     = 1'b1;
  int          edges_after_fall   = 0;
  int          edges_after_rise   = 1000000;
  bit          stream_blocked     = 1'b0;
  int          in_ready_edge      = 0;
  int          tap_ready_edge     = 0;
  int          first_in_edge      = 0;

  logic        next_in_valid      = 1'b0;
  logic [31:0] next_in_data       = '0;
  logic        next_tap_valid     = 1'b0;
  logic [64:0] next_tap_beat      = '0;
  logic        next_out_ready     = 1'b0;

  // ==========================================================================
  // Stream sampling edge
  // ==========================================================================

  task automatic receive(input logic [31:0] value);
    if (sink_case == null || out_index >= sink_case.expected.size()) begin
      bench_fail($sformatf("unexpected output sample %0d (%08h)", out_index, value));
      return;
    end
    if (value !== sink_case.expected[out_index]) begin
      mismatches++;
      $display("MISMATCH run %s case %s sample %0d expected %08h received %08h", run_name,
               sink_case.name, out_index, sink_case.expected[out_index], value);
      if (mismatches >= 8)
        bench_fail("output samples differ from the expected stream");
    end
    if (out_index % BLOCK_OUTPUTS == 0)
      block_first_cycle.push_back(core_cycle);
    out_index++;
  endtask

  always @(posedge core_clk) begin
    bit in_transfer;
    bit tap_transfer;
    bit out_transfer;
    bit restarted;
    bit source_offer;
    bit tap_offer;
    bit sink_offer;

    core_cycle++;

    // Edge numbers after core_rst_n changes
    if (!core_rst_n) begin
      edges_after_fall = reset_was_high ? 1 : edges_after_fall + 1;
    end
    else begin
      if (!reset_was_high) begin
        edges_after_rise = 0;
        in_ready_edge    = 0;
        tap_ready_edge   = 0;
        first_in_edge    = 0;
      end
      if (edges_after_rise < 1000000)
        edges_after_rise++;
    end
    reset_was_high = core_rst_n;

    // In scan_mode the pin is the core reset, so no edge of its low time may
    // complete a transfer.
    if (scan_mode)
      stream_blocked = !core_rst_n;
    else
      stream_blocked = core_rst_n ? edges_after_rise <= 2 : edges_after_fall >= 3;

    in_transfer  = in_valid && in_ready;
    tap_transfer = tap_valid && tap_ready;
    out_transfer = out_valid && out_ready;

    // Reset, enable and pacing rules
    if (armed) begin
      if (stream_blocked && (in_ready || tap_ready || out_valid))
        bench_fail($sformatf("in_ready %0d tap_ready %0d out_valid %0d at edge %0d after core_rst_n %s",
                             in_ready, tap_ready, out_valid,
                             core_rst_n ? edges_after_rise : edges_after_fall,
                             core_rst_n ? "rose" : "fell"));
      if (!bus.enable_written && $realtime > bus.enable_time + 4.0 * period_ns + 0.0005
          && (in_ready || tap_ready))
        bench_fail($sformatf("in_ready %0d tap_ready %0d %0.3f ns after CTRL.ENABLE was cleared",
                             in_ready, tap_ready, $realtime - bus.enable_time));
      if (throttle_after >= 0 && source_index >= throttle_after && in_valid && !in_ready)
        bench_fail($sformatf("in_ready low with sample %0d offered at the line rate",
                             source_index));
    end

    // Release timing
    if (core_rst_n && edges_after_rise <= 20) begin
      if (in_ready && in_ready_edge == 0)
        in_ready_edge = edges_after_rise;
      if (tap_ready && tap_ready_edge == 0)
        tap_ready_edge = edges_after_rise;
      if (in_transfer && first_in_edge == 0)
        first_in_edge = edges_after_rise;
    end

    // Transfers
    if (in_transfer) begin
      source_index++;
      source_pacer.taken();
    end
    if (tap_transfer) begin
      tap_index++;
      tap_pacer.taken();
    end
    if (out_transfer) begin
      receive(out_data);
      sink_pacer.taken();
    end

    // Case changes
    restarted = 1'b0;
    if (restart_pending && (!restart_at_reset || (!core_rst_n && edges_after_fall >= 2))) begin
      source_case  = restart_case;
      tap_case     = restart_case;
      sink_case    = restart_case;
      source_index = 0;
      tap_index    = 0;
      out_index    = 0;
      mismatches   = 0;
      block_first_cycle.delete();
      restart_pending = 1'b0;
      restarted = 1'b1;
    end
    if (tap_switch_pending && !tap_valid) begin
      tap_case  = tap_switch_case;
      tap_index = 0;
      tap_switch_pending = 1'b0;
    end

    // Next offers
    source_offer = source_pacer.advance();
    tap_offer    = tap_pacer.advance();
    sink_offer   = sink_pacer.advance();

    if (restarted || !(in_valid && !in_transfer)) begin
      next_in_valid = 1'b0;
      if (source_case != null && source_index < source_case.samples.size() && source_offer) begin
        next_in_valid = 1'b1;
        next_in_data  = source_case.samples[source_index];
      end
    end

    if (restarted || !(tap_valid && !tap_transfer)) begin
      next_tap_valid = 1'b0;
      if (tap_case != null && tap_index < tap_case.beats.size() && tap_offer
          && !(tap_limit >= 0 && tap_index >= tap_limit)) begin
        next_tap_valid = 1'b1;
        next_tap_beat  = tap_case.beats[tap_index];
      end
    end

    if (stall_at.size() != 0 && out_index >= stall_at[0]) begin
      sink_pacer.stall(stall_cycles[0]);
      void'(stall_at.pop_front());
      void'(stall_cycles.pop_front());
      sink_offer = 1'b0;
    end
    next_out_ready = sink_offer && !(sink_hold_at >= 0 && out_index >= sink_hold_at);
  end

  // ==========================================================================
  // Stream driving edge
  // ==========================================================================

  always @(negedge core_clk) begin
    in_valid  <= next_in_valid;
    in_data   <= next_in_data;
    tap_valid <= next_tap_valid;
    tap_last  <= next_tap_beat[64];
    tap_data  <= next_tap_beat[63:0];
    out_ready <= next_out_ready;
  end

  // ==========================================================================
  // Stream protocol assertions
  // ==========================================================================

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !armed)
                   in_valid && !in_ready |=> in_valid && $stable(in_data))
    else $error("%s: bench dropped or changed an input sample before its transfer", run_name);

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !armed)
                   tap_valid && !tap_ready |=> tap_valid && $stable({tap_last, tap_data}))
    else $error("%s: bench dropped or changed a tap beat before its transfer", run_name);

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !armed)
                   out_valid && !out_ready |=> out_valid && $stable(out_data))
    else $error("%s: out_valid or out_data changed before the transfer", run_name);

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    ahb_response response;
    bus.transfer(word_request(1'b1, address, value), response);
    if (response.error || response.aborted)
      bench_fail($sformatf("write 0x%03h = %08h: %s", address, value,
                           response.error ? "ERROR" : "aborted"));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    ahb_response response;
    bus.transfer(word_request(1'b0, address, 32'h0), response);
    if (response.error || response.aborted)
      bench_fail($sformatf("read 0x%03h: %s", address, response.error ? "ERROR" : "aborted"));
    value = response.rdata;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string label, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      bench_fail($sformatf("%s: 0x%03h reads %08h, %08h expected (mask %08h)", label, address,
                           value, expected, mask));
  endtask

  task automatic reg_error(input ahb_request request, input string label);
    ahb_response response;
    bus.transfer(request, response);
    if (!response.error)
      bench_fail($sformatf("%s: %s, ERROR expected", label,
                           response.aborted ? "aborted" : "OKAY"));
  endtask

  task automatic set_enable(input bit enable);
    reg_write(CTRL_ADDR, {31'b0, enable});
  endtask

  // A STATUS read that shows IDLE before the given number of outputs has
  // been received fails.
  task automatic wait_idle(input int limit_ns, input int earliest_outputs = 0);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    forever begin
      reg_read(STATUS_ADDR, value);
      if (value[STATUS_IDLE]) begin
        if (out_index < earliest_outputs)
          bench_fail($sformatf("STATUS.IDLE set after %0d outputs, the core cannot be idle before %0d",
                               out_index, earliest_outputs));
        return;
      end
      if ($realtime - start > limit_ns)
        bench_fail($sformatf("STATUS.IDLE still clear after %0d ns", limit_ns));
    end
  endtask

  task automatic write_entry(input int index, input logic [127:0] entry);
    ahb_response response;
    for (int word = 0; word < 4; word++)
      bus.post(word_request(1'b1, TW_DATA0_ADDR + 12'(4 * word), entry[32 * word +: 32]));
    for (int word = 0; word < 4; word++) begin
      bus.collect(response);
      if (response.error || response.aborted)
        bench_fail($sformatf("twiddle entry %0d word %0d: %s", index, word,
                             response.error ? "ERROR" : "aborted"));
    end
  endtask

  task automatic load_twiddles();
    ahb_response response;
    set_enable(1'b0);
    wait_idle(20000);
    reg_write(TW_INDEX_ADDR, 32'h0);
    for (int index = 0; index < TWIDDLE_ENTRIES; index++) begin
      for (int word = 0; word < 4; word++)
        bus.post(word_request(1'b1, TW_DATA0_ADDR + 12'(4 * word),
                              twiddles.entries[index][32 * word +: 32]));
      if (index % 64 == 0)
        bus.post(word_request(1'b0, TW_INDEX_ADDR, 32'h0));
    end
    for (int index = 0; index < TWIDDLE_ENTRIES; index++) begin
      for (int word = 0; word < 4; word++) begin
        bus.collect(response);
        if (response.error || response.aborted)
          bench_fail($sformatf("twiddle entry %0d word %0d: %s", index, word,
                               response.error ? "ERROR" : "aborted"));
      end
      if (index % 64 == 0) begin
        bus.collect(response);
        if (response.error || response.rdata !== 32'(index + 1))
          bench_fail($sformatf("TW_INDEX reads %08h after entry %0d", response.rdata, index));
      end
    end
    reg_expect(TW_INDEX_ADDR, 32'h0, "TW_INDEX after 256 commits");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_pulse(input fdc_case next_case);
    avoid_clock_edges();
    restart_case     = next_case;
    restart_at_reset = 1'b1;
    restart_pending  = 1'b1;
    core_rst_n = 1'b0;
    #(core_reset_ps * 1ps);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_pulse(input ahb_request first[$]);
    avoid_clock_edges();
    bus.assert_reset();
    #(fab_reset_ps * 1ps);
    foreach (first[i])
      bus.post(first[i]);
    bus.release_reset();
  endtask

  // Mid-traffic core reset at a random core_clk phase
  task automatic core_reset(input fdc_case next_case);
    @(posedge core_clk);
    #(test_random.range(60, core_period_ps - 60) * 1ps);
    core_pulse(next_case);
  endtask

  task automatic fabric_reset(input ahb_request first[$]);
    @(posedge fab_clk);
    #(test_random.range(100, fab_period_ps - 100) * 1ps);
    fab_pulse(first);
  endtask

  // Both resets, the fabric one up to 3 ns before or after the core one
  task automatic both_resets(input fdc_case next_case, input bit random_phase);
    int          skew_ps;
    ahb_request  none[$];
    skew_ps = random_phase ? test_random.range(-3000, 3000) : 0;
    @(posedge core_clk);
    #(test_random.range(60, core_period_ps - 60) * 1ps);
    fork
      begin
        if (skew_ps > 0)
          #(skew_ps * 1ps);
        core_pulse(next_case);
      end
      begin
        if (skew_ps < 0)
          #(-skew_ps * 1ps);
        fab_pulse(none);
      end
    join
    repeat (16)
      @(posedge fab_clk);
  endtask

  task automatic power_up();
    repeat (40)
      @(posedge core_clk);
    bus.release_reset();
    repeat (3)
      @(posedge core_clk);
    #(test_random.range(60, core_period_ps - 60) * 1ps);
    core_rst_n = 1'b1;
    repeat (16)
      @(posedge fab_clk);
  endtask

  // in_ready and tap_ready must rise within 8 edges of the reset release,
  // which itself comes 2 or 3 edges after core_rst_n rises, or at once in
  // scan_mode (last_edge 8).
  task automatic check_release(input int last_edge = 11);
    while (!core_rst_n)
      @(posedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
    while (edges_after_rise < 12)
      @(negedge core_clk);
    if (in_ready_edge == 0 || in_ready_edge > last_edge || tap_ready_edge == 0
        || tap_ready_edge > last_edge)
      bench_fail($sformatf("in_ready at edge %0d and tap_ready at edge %0d after core_rst_n rose",
                           in_ready_edge, tap_ready_edge));
    if (first_in_edge != in_ready_edge)
      bench_fail($sformatf("first in_ready at edge %0d after the release, first transfer at %0d",
                           in_ready_edge, first_in_edge));
    $display("[%0t] %s: in_ready at edge %0d, tap_ready at edge %0d after core_rst_n rose",
             $realtime, run_name, in_ready_edge, tap_ready_edge);
  endtask

  // ==========================================================================
  // Stream control
  // ==========================================================================

  function automatic fdc_case load_case(input string name);
    fdc_case stream;
    string   problem;
    stream  = new(name);
    problem = stream.load();
    if (problem != "")
      bench_fail(problem);
    return stream;
  endfunction

  task automatic set_modes(input stream_mode source, input stream_mode taps,
                           input stream_mode sink);
    source_pacer.configure(source);
    tap_pacer.configure(taps);
    sink_pacer.configure(sink);
  endtask

  task automatic start_case(input fdc_case stream);
    restart_case     = stream;
    restart_at_reset = 1'b0;
    restart_pending  = 1'b1;
    while (restart_pending)
      @(posedge core_clk);
  endtask

  task automatic wait_outputs(input int count, input int limit_cycles);
    int start;
    start = core_cycle;
    while (out_index < count) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles)
        bench_fail($sformatf("case %s: %0d of %0d outputs after %0d core cycles",
                             sink_case == null ? "none" : sink_case.name, out_index, count,
                             limit_cycles));
    end
  endtask

  function automatic int case_limit(input fdc_case stream);
    return stream.blocks() * 9000 + 20000;
  endfunction

  task automatic check_tap_error(input bit expected, input string label);
    logic [31:0] value;
    reg_read(STATUS_ADDR, value);
    if (value[STATUS_TAP_ERROR] !== expected)
      bench_fail($sformatf("%s: STATUS.TAP_ERROR %0d, %0d expected", label,
                           value[STATUS_TAP_ERROR], expected));
    if (expected) begin
      reg_write(STATUS_ADDR, 32'h1 << STATUS_TAP_ERROR);
      reg_expect(STATUS_ADDR, 32'h0, "STATUS.TAP_ERROR after write 1",
                 32'h1 << STATUS_TAP_ERROR);
    end
  endtask

  task automatic finish_case(input int limit_cycles, input bit tap_error_cleared = 1'b0);
    wait_outputs(sink_case.expected.size(), limit_cycles);
    repeat (50)
      @(posedge core_clk);
    if (mismatches != 0)
      bench_fail($sformatf("case %s: %0d output samples differ", sink_case.name, mismatches));
    check_tap_error(sink_case.tap_error && !tap_error_cleared, {"case ", sink_case.name});
    $display("[%0t] %s: case %s, %0d blocks match", $realtime, run_name, sink_case.name,
             sink_case.blocks());
  endtask

  task automatic wait_out_valid(input int limit_cycles);
    int start;
    start = core_cycle;
    while (!out_valid) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles)
        bench_fail($sformatf("out_valid still low after %0d core cycles", limit_cycles));
    end
  endtask

  // ==========================================================================
  // Run workload
  // ==========================================================================

  task automatic run_workload();
    fdc_case stream;
    int      longest;
    stream = load_case("workload");
    power_up();
    load_twiddles();
    set_enable(1'b1);
    set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
    start_case(stream);
    finish_case(case_limit(stream));

    // With the output always ready, every block's first output follows its
    // start by the same latency, so the first outputs of consecutive blocks
    // (every 768th output) are as far apart as the block starts.
    if (block_first_cycle.size() < 2)
      bench_fail("fewer than two blocks to time");
    longest = 0;
    for (int block = 1; block < block_first_cycle.size(); block++)
      if (block_first_cycle[block] - block_first_cycle[block - 1] > longest)
        longest = block_first_cycle[block] - block_first_cycle[block - 1];
    $display("FIGURE block_cycles %0d", longest);
    if (longest > BLOCK_CYCLE_LIMIT)
      bench_fail($sformatf("block period %0d core cycles, limit %0d", longest,
                           BLOCK_CYCLE_LIMIT));
  endtask

  // ==========================================================================
  // Run paced
  // ==========================================================================

  task automatic run_paced();
    fdc_case stream;
    stream = load_case("paced");
    power_up();
    load_twiddles();
    set_enable(1'b1);
    set_modes(MODE_PACED, MODE_ALWAYS, MODE_PACED);
    throttle_after = 2 * BLOCK_OUTPUTS;
    start_case(stream);
    finish_case(case_limit(stream) + stream.blocks() * BLOCK_OUTPUTS * 9);
  endtask

  // ==========================================================================
  // Run backpressure
  // ==========================================================================

  task automatic run_backpressure();
    fdc_case stream;
    int      stall_total;
    stream = load_case("backpressure");
    power_up();
    load_twiddles();
    set_enable(1'b1);
    source_pacer.configure(MODE_RANDOM, 70, 4, 20, 400);
    tap_pacer.configure(MODE_RANDOM, 50, 4, 20, 300);
    sink_pacer.configure(MODE_RANDOM, 60, 2, 10, 200);
    // The second stall starts after the egress has passed word 160 of block
    // 1, so the I5 of block 2 ends while block 1 is still being read.
    stall_at.push_back(test_random.range(0, BLOCK_OUTPUTS - 100));
    stall_at.push_back(BLOCK_OUTPUTS + test_random.range(650, 760));
    stall_at.push_back(2 * BLOCK_OUTPUTS + test_random.range(0, BLOCK_OUTPUTS - 100));
    stall_cycles.push_back(test_random.range(1500, 4000));
    stall_cycles.push_back(test_random.range(4500, 5500));
    stall_cycles.push_back(test_random.range(1500, 4000));
    stall_total = 0;
    foreach (stall_cycles[stall])
      stall_total += stall_cycles[stall];
    start_case(stream);
    finish_case(2 * case_limit(stream) + stall_total);
  endtask

  // ==========================================================================
  // Run enable
  // ==========================================================================

  task automatic run_enable();
    fdc_case      stream;
    logic [127:0] last;
    logic [31:0]  value;
    ahb_response  response;
    int           stop;
    int           hold_at;
    stream = load_case("workload");
    power_up();

    // Stream offered before the first enable
    set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
    start_case(stream);
    repeat (300)
      @(posedge core_clk);
    load_twiddles();
    if (source_index != 0 || tap_index != 0)
      bench_fail($sformatf("%0d samples and %0d beats taken before CTRL.ENABLE was set",
                           source_index, tap_index));
    set_enable(1'b1);

    // Twiddle writes while enabled
    last = twiddles.entries[TWIDDLE_ENTRIES - 1];
    reg_error(word_request(1'b1, TW_DATA0_ADDR, ~last[31:0]), "TW_DATA0 write while enabled");
    reg_error(word_request(1'b1, TW_DATA3_ADDR, ~last[127:96]), "TW_DATA3 write while enabled");
    reg_expect(TW_DATA0_ADDR, last[31:0], "TW_DATA0 after a refused write");
    reg_expect(TW_DATA3_ADDR, last[127:96], "TW_DATA3 after a refused write");
    reg_expect(TW_INDEX_ADDR, 32'h0, "TW_INDEX after a refused commit");

    // Disable in mid-stream, then resume
    wait_outputs(BLOCK_OUTPUTS + test_random.range(100, 600), case_limit(stream));
    set_enable(1'b0);
    wait_idle(12000);
    repeat (1500)
      @(posedge core_clk);
    stop = out_index;
    if (stop % BLOCK_OUTPUTS != 0 || stop < 2 * BLOCK_OUTPUTS)
      bench_fail($sformatf("output stopped after %0d samples while disabled", stop));
    repeat (1000)
      @(posedge core_clk);
    if (out_index != stop)
      bench_fail($sformatf("%0d outputs while disabled and idle", out_index - stop));
    $display("[%0t] %s: disabled after block %0d", $realtime, run_name, stop / BLOCK_OUTPUTS);
    set_enable(1'b1);

    // Engine waits for output room while software disables it
    hold_at = (stream.blocks() - 2) * BLOCK_OUTPUTS;
    sink_hold_at = hold_at;
    wait_outputs(hold_at, case_limit(stream));
    wait_out_valid(10000);
    repeat (5000)
      @(posedge core_clk);
    set_enable(1'b0);
    bus.transfer(word_request(1'b1, TW_DATA3_ADDR, ~last[127:96]), response);
    if (!response.error)
      bench_fail("TW_DATA3 write accepted while the engine waits for output room");
    reg_expect(TW_INDEX_ADDR, 32'h0, "TW_INDEX after a refused commit");
    repeat (3) begin
      repeat (500)
        @(posedge core_clk);
      reg_read(STATUS_ADDR, value);
      if (value[STATUS_IDLE])
        bench_fail("STATUS.IDLE set while the engine waits for output room");
    end
    sink_hold_at = -1;
    wait_idle(20000, hold_at + BLOCK_OUTPUTS);
    finish_case(case_limit(stream));
  endtask

  // ==========================================================================
  // Run core_reset
  // ==========================================================================

  // The core is in reset before the request can cross into it, so the
  // commit cannot complete, must end with ERROR and must not write the table.
  task automatic commit_under_core_reset(input int index, input logic [127:0] entry);
    ahb_response response;
    for (int word = 0; word < 3; word++)
      reg_write(TW_DATA0_ADDR + 12'(4 * word), entry[32 * word +: 32]);
    bus.post(word_request(1'b1, TW_DATA3_ADDR, entry[127:96]));
    @(bus.accepted);
    #(test_random.range(60, 900) * 1ps);
    fork
      core_pulse(null);
      bus.collect(response);
    join
    if (!response.error)
      bench_fail($sformatf("commit of entry %0d completed across a core reset", index));
    reg_expect(TW_INDEX_ADDR, index, "TW_INDEX after a commit ended by a core reset");
    wait_idle(2000);
  endtask

  task automatic run_core_reset();
    fdc_case stream_a;
    fdc_case stream_b;
    int      broken;
    stream_a = load_case("restart_a");
    stream_b = load_case("restart_b");
    power_up();

    // Table load with a core reset against one commit
    broken = test_random.range(1, TWIDDLE_ENTRIES - 2);
    set_enable(1'b0);
    wait_idle(20000);
    reg_write(TW_INDEX_ADDR, 32'h0);
    for (int index = 0; index < TWIDDLE_ENTRIES; index++) begin
      if (index == broken)
        commit_under_core_reset(index, twiddles.entries[index]);
      write_entry(index, twiddles.entries[index]);
    end
    reg_expect(TW_INDEX_ADDR, 32'h0, "TW_INDEX after 256 commits");

    // A refused commit of a wrong entry leaves the loaded one, which the
    // streams below check
    broken = test_random.range(0, TWIDDLE_ENTRIES - 1);
    reg_write(TW_INDEX_ADDR, broken);
    commit_under_core_reset(broken, ~twiddles.entries[broken]);
    set_enable(1'b1);

    // Resets in mid-traffic
    set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
    start_case(stream_a);
    repeat (test_random.range(1000, 7000))
      @(posedge core_clk);
    core_reset(stream_b);
    check_release();
    reg_expect(CTRL_ADDR, 32'h1, "CTRL after a core reset");
    repeat (test_random.range(1000, 7000))
      @(posedge core_clk);
    core_reset(stream_a);
    check_release();
    reg_expect(CTRL_ADDR, 32'h1, "CTRL after a core reset");
    repeat (test_random.range(1000, 7000))
      @(posedge core_clk);
    core_reset(stream_b);
    check_release();
    finish_case(case_limit(stream_b));
    core_reset(stream_a);
    check_release();
    finish_case(case_limit(stream_a));
    reg_expect(CTRL_ADDR, 32'h1, "CTRL after a core reset");

    // Resets in scan_mode, idle and in mid-traffic. scan_en stays 0, so the
    // clock gates keep their function and only the reset path changes.
    @(negedge core_clk);
    scan_mode = 1'b1;
    repeat (test_random.range(20, 200))
      @(posedge core_clk);
    core_reset(stream_b);
    check_release(8);
    repeat (test_random.range(1000, 7000))
      @(posedge core_clk);
    core_reset(stream_a);
    check_release(8);
    @(negedge core_clk);
    scan_mode = 1'b0;
    finish_case(case_limit(stream_a));
    reg_expect(CTRL_ADDR, 32'h1, "CTRL after a core reset in scan_mode");
  endtask

  // ==========================================================================
  // Run fab_reset
  // ==========================================================================

  task automatic run_fab_reset();
    fdc_case     stream;
    ahb_request  first[$];
    ahb_response response;
    int          stop;
    stream = load_case("paced");
    power_up();
    load_twiddles();
    set_enable(1'b1);
    set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
    start_case(stream);
    reg_write(TW_INDEX_ADDR, 32'hA5);

    // Reset with a read first, then a write and a read back
    wait_outputs(test_random.range(100, 700), case_limit(stream));
    first.push_back(word_request(1'b0, TW_INDEX_ADDR, 32'h0));
    first.push_back(word_request(1'b1, TW_INDEX_ADDR, 32'h3C));
    first.push_back(word_request(1'b0, TW_INDEX_ADDR, 32'h0));
    fabric_reset(first);
    bus.collect(response);
    if (response.error || response.aborted || response.accept_edge != bus.release_edge + 1
        || response.rdata !== 32'h0)
      bench_fail($sformatf("first read after the fabric reset: error %0d, taken at edge %0d, data %08h",
                           response.error, response.accept_edge - bus.release_edge,
                           response.rdata));
    bus.collect(response);
    if (response.error || response.aborted)
      bench_fail("write after the fabric reset failed");
    bus.collect(response);
    if (response.error || response.aborted || response.rdata !== 32'h3C)
      bench_fail($sformatf("TW_INDEX reads %08h after the fabric reset, 0000003c expected",
                           response.rdata));
    reg_expect(CTRL_ADDR, 32'h0, "CTRL after the fabric reset");
    reg_expect(STATUS_ADDR, 32'h0, "STATUS after the fabric reset", 32'hFFFF_FFFE);
    for (int word = 0; word < 4; word++)
      reg_expect(TW_DATA0_ADDR + 12'(4 * word), 32'h0, "TW_DATA after the fabric reset");

    // The core finishes its block and stops
    wait_idle(12000);
    repeat (1500)
      @(posedge core_clk);
    stop = out_index;
    if (stop % BLOCK_OUTPUTS != 0)
      bench_fail($sformatf("output stopped after %0d samples", stop));
    repeat (500)
      @(posedge core_clk);
    if (out_index != stop)
      bench_fail($sformatf("%0d outputs after the fabric reset stopped the core", out_index - stop));
    set_enable(1'b1);

    // Reset with a write first, then reads
    wait_outputs(stop + test_random.range(200, 700), case_limit(stream));
    first.delete();
    first.push_back(word_request(1'b1, CTRL_ADDR, 32'h1));
    first.push_back(word_request(1'b0, CTRL_ADDR, 32'h0));
    first.push_back(word_request(1'b0, TW_INDEX_ADDR, 32'h0));
    fabric_reset(first);
    bus.collect(response);
    if (response.error || response.aborted || response.accept_edge != bus.release_edge + 1)
      bench_fail($sformatf("first write after the fabric reset: error %0d, taken at edge %0d",
                           response.error, response.accept_edge - bus.release_edge));
    bus.collect(response);
    if (response.error || response.aborted || response.rdata !== 32'h1)
      bench_fail($sformatf("CTRL reads %08h after the first write", response.rdata));
    bus.collect(response);
    if (response.error || response.aborted || response.rdata !== 32'h0)
      bench_fail($sformatf("TW_INDEX reads %08h after the fabric reset", response.rdata));
    finish_case(case_limit(stream));
  endtask

  // ==========================================================================
  // Run both_resets
  // ==========================================================================

  task automatic check_reset_values(input string label);
    reg_expect(CTRL_ADDR, 32'h0, label);
    reg_expect(STATUS_ADDR, 32'h0, label, 32'hFFFF_FFFE);
    reg_expect(TW_INDEX_ADDR, 32'h0, label);
    for (int word = 0; word < 4; word++)
      reg_expect(TW_DATA0_ADDR + 12'(4 * word), 32'h0, label);
  endtask

  task automatic run_both_resets();
    fdc_case stream_a;
    fdc_case stream_b;
    stream_a = load_case("restart_a");
    stream_b = load_case("restart_b");

    // Random start with both resets released
    core_rst_n = 1'b1;
    bus.start_released();
    repeat (4)
      @(posedge core_clk);
    fork
      both_resets(null, 1'b0);
      begin
        wait (!core_rst_n && !fab_rst_n);
        repeat (4)
          @(posedge core_clk);
        armed = 1'b1;
      end
    join
    check_reset_values("registers after both resets");
    load_twiddles();
    set_enable(1'b1);
    set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
    start_case(stream_a);
    finish_case(case_limit(stream_a));

    // Both at random phases in mid-traffic, table kept
    core_reset(stream_b);
    repeat (test_random.range(1000, 7000))
      @(posedge core_clk);
    both_resets(stream_a, 1'b1);
    check_reset_values("registers after both resets");
    set_enable(1'b1);
    repeat (test_random.range(1000, 7000))
      @(posedge core_clk);
    both_resets(stream_b, 1'b1);
    check_reset_values("registers after both resets");
    set_enable(1'b1);
    finish_case(case_limit(stream_b));
  endtask

  // ==========================================================================
  // Run framing
  // ==========================================================================

  task automatic wait_beats(input int count);
    int start;
    start = core_cycle;
    while (tap_index < count) begin
      @(posedge core_clk);
      if (core_cycle - start > 2000)
        bench_fail($sformatf("only %0d of %0d beats taken", tap_index, count));
    end
    repeat (30)
      @(posedge core_clk);
  endtask

  // The overflow set is 96 beats without tap_last, which close it, and one
  // with tap_last, which is dropped. The last beat is held until the set has
  // closed and is then released at a falling edge of core_clk, so that its
  // transfer, two rising edges later, falls in the given quarter of a
  // fab_clk cycle.
  task automatic drop_overflow_beat(input int quarter, output int transfer_ps);
    int start;
    int phase_ps;
    wait_beats(96);
    for (int attempt = 0; attempt < 8; attempt++) begin
      @(negedge core_clk);
      phase_ps = (now_ps() + core_period_ps + core_low_ps - fab_phase_ps - fab_period_ps / 2)
                 % fab_period_ps;
      if (phase_ps / (fab_period_ps / 4) == quarter)
        break;
    end
    tap_limit = 97;
    start = core_cycle;
    wait (tap_index == 97 || core_cycle - start > 20);
    if (tap_index != 97)
      bench_fail("beat after the overflow set not taken");
    transfer_ps = now_ps();
  endtask

  // core_rst_n falls fall_ps after the transfer of the dropped beat. The
  // source restarts the overflow set on the reset.
  task automatic drop_against_reset(input fdc_case overflow, input int fall_ps,
                                    input int quarter);
    int  transfer_ps;
    int  phase_ps;
    real fall_cycles;
    drop_overflow_beat(quarter, transfer_ps);
    #(fall_ps * 1ps);
    tap_limit = 96;
    core_pulse(overflow);
    fall_cycles = real'(now_ps() - core_reset_ps - transfer_ps) / core_period_ps;
    phase_ps = (transfer_ps - fab_phase_ps - fab_period_ps / 2) % fab_period_ps;
    repeat (40)
      @(posedge fab_clk);
    check_tap_error(1'b1,
                    $sformatf("core_rst_n fell %0.2f core cycles after a drop at fab_clk phase %0d ps",
                              fall_cycles, phase_ps));
  endtask

  task automatic run_framing();
    fdc_case stream;
    fdc_case restart;
    fdc_case partial;
    fdc_case overflow;
    int      start;
    int      overflow_ends[$];
    int      set_start;
    int      transfer_ps;
    stream  = load_case("framing");
    restart = load_case("restart_a");
    if (!stream.tap_error)
      bench_fail("case framing does not expect TAP_ERROR");
    set_start = 0;
    foreach (stream.beats[beat])
      if (stream.beats[beat][64]) begin
        if (beat - set_start + 1 > 96)
          overflow_ends.push_back(beat + 1);
        set_start = beat + 1;
      end
    if (overflow_ends.size() == 0)
      bench_fail("case framing holds no tap set of more than 96 beats");
    power_up();
    load_twiddles();
    set_enable(1'b1);
    check_tap_error(1'b0, "before the framing case");
    set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);

    // The taps pause after each long set until TAP_ERROR has been read and
    // cleared, so every drop must set it again and no other beat may.
    tap_limit = overflow_ends[0];
    start_case(stream);
    foreach (overflow_ends[set]) begin
      tap_limit = overflow_ends[set];
      start = core_cycle;
      while (tap_index < tap_limit) begin
        @(posedge core_clk);
        if (core_cycle - start > case_limit(stream))
          bench_fail($sformatf("only %0d of %0d beats taken", tap_index, tap_limit));
      end
      repeat (20)
        @(posedge fab_clk);
      check_tap_error(1'b1, $sformatf("after the tap set that ends at beat %0d", tap_limit));
    end
    tap_limit = -1;
    finish_case(case_limit(stream), 1'b1);

    // Core reset at beat 50 of an open tap set
    partial = new("open_set");
    for (int beat = 0; beat < 50; beat++)
      partial.beats.push_back({1'b0, test_random.next(), test_random.next()});
    tap_switch_case    = partial;
    tap_switch_pending = 1'b1;
    start = core_cycle;
    while (tap_switch_pending || tap_index < 50) begin
      @(posedge core_clk);
      if (core_cycle - start > 2000)
        bench_fail($sformatf("only %0d beats of the open set taken", tap_index));
    end
    core_reset(restart);
    check_release();
    finish_case(case_limit(restart));

    // TAP_ERROR across a core reset, first with no beat dropped
    overflow = new("overflow");
    for (int beat = 0; beat < 97; beat++)
      overflow.beats.push_back({beat == 96, test_random.next(), test_random.next()});
    tap_limit = 96;
    core_reset(overflow);
    wait_beats(96);
    core_reset(overflow);
    repeat (40)
      @(posedge fab_clk);
    check_tap_error(1'b0, "core reset with no beat dropped");

    // Drop up to three core cycles ahead of the fall, in each quarter of
    // fab_clk, then further ahead
    for (int tenths = 1; tenths < 30; tenths++)
      for (int quarter = 0; quarter < 4; quarter++)
        drop_against_reset(overflow, tenths * core_period_ps / 10, quarter);
    for (int cycles = 3; cycles <= 12; cycles += 3)
      drop_against_reset(overflow, cycles * core_period_ps, cycles % 4);

    // A cleared error stays clear across a core reset
    drop_overflow_beat(0, transfer_ps);
    repeat (40)
      @(posedge fab_clk);
    check_tap_error(1'b1, "drop with no core reset");
    core_reset(overflow);
    repeat (40)
      @(posedge fab_clk);
    check_tap_error(1'b0, "core reset after TAP_ERROR was cleared");
  endtask

  // ==========================================================================
  // Run ahb
  // ==========================================================================

  task automatic error_checks();
    logic [11:0] unmapped[$];
    logic [11:0] unaligned[$];
    logic [2:0]  sizes[$];
    ahb_request  request;
    sizes     = '{3'd0, 3'd1, 3'd3, 3'd4};
    unmapped  = '{12'h00C, ROT_STEP_ADDR, ROT_CTRL_ADDR, 12'h028, 12'h02C, 12'h030, 12'h040, 12'h080,
                  12'h100, 12'h200, 12'h400, 12'h800, 12'h808, 12'h81C, 12'hFFC};
    unaligned = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00A, 12'h011, 12'h01F};
    foreach (unmapped[i]) begin
      reg_error(word_request(1'b1, unmapped[i], 32'hFFFF_FFFF),
                $sformatf("write to unmapped 0x%03h", unmapped[i]));
      reg_error(word_request(1'b0, unmapped[i], 32'h0),
                $sformatf("read of unmapped 0x%03h", unmapped[i]));
    end
    foreach (unaligned[i]) begin
      reg_error(word_request(1'b1, unaligned[i], 32'hFFFF_FFFF),
                $sformatf("unaligned write to 0x%03h", unaligned[i]));
      reg_error(word_request(1'b0, unaligned[i], 32'h0),
                $sformatf("unaligned read of 0x%03h", unaligned[i]));
    end
    foreach (sizes[i]) begin
      for (int address = 0; address <= 8; address += 4) begin
        request = word_request(1'b1, 12'(address), 32'hFFFF_FFFF);
        request.size = sizes[i];
        reg_error(request, $sformatf("size %0d write to 0x%03h", request.size, address));
        request.write = 1'b0;
        reg_error(request, $sformatf("size %0d read of 0x%03h", request.size, address));
      end
    end
  endtask

  task automatic idle_settling(input bit enable_before);
    ahb_response response;
    ahb_response control;
    longint      distance;
    int          first_idle;
    bit          idle;
    bus.post(word_request(1'b1, CTRL_ADDR, 32'h0));
    for (int read = 0; read < 10; read++)
      bus.post(word_request(1'b0, STATUS_ADDR, 32'h0));
    bus.collect(control);
    first_idle = -1;
    for (int read = 0; read < 10; read++) begin
      bus.collect(response);
      distance = response.accept_edge - control.done_edge;
      idle = response.rdata[STATUS_IDLE];
      if (idle && first_idle < 0)
        first_idle = int'(distance);
      if (distance <= 5 && idle)
        bench_fail($sformatf("STATUS.IDLE set %0d fab_clk cycles after a CTRL write", distance));
      if (distance >= 10 && !idle)
        bench_fail($sformatf("STATUS.IDLE clear %0d fab_clk cycles after a CTRL write", distance));
    end
    $display("[%0t] %s: IDLE first read set %0d cycles after the CTRL write (enabled before %0d)",
             $realtime, run_name, first_idle, enable_before);
  endtask

  // STATUS read back to back, one wait state each, while core_rst_n falls at
  // the given phase of fab_clk and rises the minimum low time later. The
  // reads must go from 0x1 to 0x2 and back to 0x1, never through 0x3.
  task automatic status_across_core_reset(input int phase_ps);
    ahb_response response;
    longint      fall_edge;
    longint      rise_edge;
    int          fall_phase_ps;
    logic [1:0]  status;
    bit          reset_read;
    string       label;
    reg_expect(STATUS_ADDR, 32'h1, "STATUS before a core reset");
    for (int read = 0; read < 24; read++)
      bus.post(word_request(1'b0, STATUS_ADDR, 32'h0));
    @(bus.accepted);
    #((3 * fab_period_ps + phase_ps) * 1ps);
    fork
      core_pulse(null);
      begin
        wait (!core_rst_n);
        fall_edge = bus.edge_count;
        fall_phase_ps = (now_ps() - fab_phase_ps - fab_period_ps / 2) % fab_period_ps;
        wait (core_rst_n);
        rise_edge = bus.edge_count;
      end
    join

    reset_read = 1'b0;
    for (int read = 0; read < 24; read++) begin
      bus.collect(response);
      status = response.rdata[1:0];
      if (response.done_edge <= rise_edge)
        label = $sformatf("STATUS read %0d fab_clk cycles after core_rst_n fell at phase %0d ps",
                          response.done_edge - fall_edge, fall_phase_ps);
      else
        label = $sformatf("STATUS read %0d fab_clk cycles after core_rst_n rose",
                          response.done_edge - rise_edge);
      if (status == 2'h3)
        bench_fail($sformatf("%s: IDLE and CORE_RESET both set", label));
      if (status == 2'h0 && !reset_read)
        bench_fail($sformatf("%s: IDLE clear before CORE_RESET was set", label));
      if (status == 2'h2)
        reset_read = 1'b1;
    end
    if (!reset_read)
      bench_fail("no STATUS read during the core reset showed CORE_RESET");
    if (status != 2'h1)
      bench_fail($sformatf("%s: 0x%0h, 0x1 expected", label, status));
  endtask

  task automatic run_ahb();
    fdc_case      stream;
    ahb_request   request;
    ahb_response  response;
    logic [127:0] entry;
    logic [31:0]  value;
    stream = load_case("restart_a");
    power_up();

    // Reset values
    check_reset_values("reset value");
    wait_idle(2000);
    reg_expect(STATUS_ADDR, 32'h1, "STATUS when idle");

    // ERROR responses change nothing
    error_checks();
    check_reset_values("after ERROR responses");

    // Table load and enable
    load_twiddles();
    set_enable(1'b1);

    // Read and write, reserved bits
    reg_write(CTRL_ADDR, 32'hFFFF_FFFE);
    reg_expect(CTRL_ADDR, 32'h0, "CTRL reserved bits");
    reg_write(CTRL_ADDR, 32'hFFFF_FFFF);
    reg_expect(CTRL_ADDR, 32'h1, "CTRL reserved bits");
    reg_write(TW_INDEX_ADDR, 32'hFFFF_FF5A);
    reg_expect(TW_INDEX_ADDR, 32'h5A, "TW_INDEX reserved bits");
    reg_write(TW_INDEX_ADDR, 32'h0000_01A5);
    reg_expect(TW_INDEX_ADDR, 32'hA5, "TW_INDEX reserved bits");
    reg_write(STATUS_ADDR, 32'hFFFF_FFFB);
    reg_expect(STATUS_ADDR, 32'h0, "STATUS after a write without bit 2");

    // Twiddle writes while enabled
    entry = twiddles.entries[TWIDDLE_ENTRIES - 1];
    for (int word = 0; word < 4; word++) begin
      reg_error(word_request(1'b1, TW_DATA0_ADDR + 12'(4 * word), 32'h0),
                "twiddle write while enabled");
      reg_expect(TW_DATA0_ADDR + 12'(4 * word), entry[32 * word +: 32],
                 "twiddle register after a refused write");
    end
    reg_expect(TW_INDEX_ADDR, 32'hA5, "TW_INDEX after a refused commit");

    // Read after write in the data phase just before
    bus.post(word_request(1'b1, TW_INDEX_ADDR, 32'h33));
    bus.post(word_request(1'b0, TW_INDEX_ADDR, 32'h0));
    bus.post(word_request(1'b1, CTRL_ADDR, 32'h0));
    bus.post(word_request(1'b0, CTRL_ADDR, 32'h0));
    bus.post(word_request(1'b1, CTRL_ADDR, 32'h1));
    bus.post(word_request(1'b0, CTRL_ADDR, 32'h0));
    for (int transfer = 0; transfer < 6; transfer++) begin
      bus.collect(response);
      if (response.error || response.aborted)
        bench_fail("back-to-back transfer failed");
      if (transfer == 1 && response.rdata !== 32'h33)
        bench_fail($sformatf("TW_INDEX read after write gives %08h", response.rdata));
      if (transfer == 3 && response.rdata !== 32'h0)
        bench_fail($sformatf("CTRL read after write 0 gives %08h", response.rdata));
      if (transfer == 5 && response.rdata !== 32'h1)
        bench_fail($sformatf("CTRL read after write 1 gives %08h", response.rdata));
    end

    // Cycles that are no transfer for this slave
    request = word_request(1'b1, TW_INDEX_ADDR, 32'h11);
    request.select = 1'b0;
    bus.transfer(request, response);
    request = word_request(1'b1, TW_INDEX_ADDR, 32'h12);
    request.trans = 2'b00;
    bus.transfer(request, response);
    request = word_request(1'b1, TW_INDEX_ADDR, 32'h13);
    request.trans = 2'b01;
    bus.transfer(request, response);
    reg_expect(TW_INDEX_ADDR, 32'h33, "TW_INDEX after cycles with no transfer");
    request = word_request(1'b1, TW_INDEX_ADDR, 32'h44);
    request.trans = 2'b11;
    bus.transfer(request, response);
    reg_expect(TW_INDEX_ADDR, 32'h44, "TW_INDEX after a SEQ write");

    // IDLE settles eight fab_clk cycles after a CTRL write
    idle_settling(1'b1);
    idle_settling(1'b0);

    // Twiddle writes inside the settling time
    entry = twiddles.entries[7];
    bus.post(word_request(1'b1, CTRL_ADDR, 32'h0));
    bus.post(word_request(1'b1, TW_DATA0_ADDR, ~entry[31:0]));
    bus.collect(response);
    bus.collect(response);
    if (!response.error)
      bench_fail("TW_DATA0 write accepted right after a CTRL write");
    wait_idle(2000);

    // TW_INDEX increment and wrap
    reg_write(TW_INDEX_ADDR, 32'hFE);
    for (int index = 254; index < 257; index++) begin
      write_entry(index % TWIDDLE_ENTRIES, twiddles.entries[index % TWIDDLE_ENTRIES]);
      reg_expect(TW_INDEX_ADDR, (index + 1) % TWIDDLE_ENTRIES, "TW_INDEX after a commit");
    end
    for (int word = 0; word < 4; word++)
      reg_expect(TW_DATA0_ADDR + 12'(4 * word), twiddles.entries[0][32 * word +: 32],
                 "twiddle register read back");

    // Address phase held by hready low, taken exactly once
    for (int word = 0; word < 3; word++)
      reg_write(TW_DATA0_ADDR + 12'(4 * word), twiddles.entries[1][32 * word +: 32]);
    request = word_request(1'b1, TW_DATA3_ADDR, twiddles.entries[1][127:96]);
    request.hold = 3;
    bus.transfer(request, response);
    if (response.error)
      bench_fail("commit with a held address phase failed");
    reg_expect(TW_INDEX_ADDR, 32'h2, "TW_INDEX after a held commit");

    // STATUS read back to back across a core reset, at 20 phases of fab_clk
    for (int phase = 0; phase < 20; phase++)
      status_across_core_reset(fab_period_ps * (2 * phase + 1) / 40);

    // STATUS during a long core reset
    @(posedge core_clk);
    #(test_random.range(60, core_period_ps - 60) * 1ps);
    restart_case     = null;
    restart_at_reset = 1'b1;
    restart_pending  = 1'b1;
    core_rst_n = 1'b0;
    repeat (60)
      @(posedge core_clk);
    reg_expect(STATUS_ADDR, 32'h2, "STATUS during a core reset", 32'h3);
    reg_error(word_request(1'b1, TW_DATA0_ADDR, 32'h0), "TW_DATA0 write during a core reset");
    repeat (140)
      @(posedge core_clk);
    #(test_random.range(60, core_period_ps - 60) * 1ps);
    core_rst_n = 1'b1;
    wait_idle(200);
    reg_read(STATUS_ADDR, value);
    if (value[STATUS_CORE_RESET])
      bench_fail("STATUS.CORE_RESET set after the core reset ended");

    // Stream check of the table
    set_enable(1'b1);
    set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
    start_case(stream);
    finish_case(case_limit(stream));
  endtask

  // ==========================================================================
  // Run numerics
  // ==========================================================================

  task automatic run_numerics();
    fdc_case streams[$];
    streams.push_back(load_case("small_signal"));
    streams.push_back(load_case("full_scale"));
    streams.push_back(load_case("impulse"));
    streams.push_back(load_case("zero"));
    power_up();
    load_twiddles();
    set_enable(1'b1);
    set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
    foreach (streams[stream]) begin

      if (stream == 0)
        start_case(streams[stream]);
      else
        core_reset(streams[stream]);

      // Blocks with different tap sets have different output exponents. A
      // stall late in block 1 lets block 2 end its I5 while block 1 is still
      // being read, so each block must keep its own exponent.
      if (streams[stream].name == "full_scale" || streams[stream].name == "impulse") begin
        stall_at.push_back(BLOCK_OUTPUTS + test_random.range(650, 760));
        stall_cycles.push_back(5000);
      end
      finish_case(case_limit(streams[stream]) + 5000);
    end
  endtask

  // ==========================================================================
  // Run reset_handshake
  // ==========================================================================

  task automatic commit_against_reset(input int cycle, input int offset_ps, input bit fabric,
                                      output bit completed);
    int           index;
    logic [127:0] entry;
    ahb_response  response;
    ahb_request   none[$];
    index = test_random.range(0, TWIDDLE_ENTRIES - 1);
    entry = {test_random.next(), test_random.next(), test_random.next(), test_random.next()};
    reg_write(TW_INDEX_ADDR, index);
    for (int word = 0; word < 3; word++)
      reg_write(TW_DATA0_ADDR + 12'(4 * word), entry[32 * word +: 32]);
    bus.post(word_request(1'b1, TW_DATA3_ADDR, entry[127:96]));
    @(bus.accepted);
    #((cycle * fab_period_ps + offset_ps) * 1ps);
    fork
      if (fabric)
        fab_pulse(none);
      else
        core_pulse(null);
      bus.collect(response);
    join
    completed = !response.error && !response.aborted;
    if (fabric) begin
      if (response.error)
        bench_fail($sformatf("commit against a fabric reset in cycle %0d ended with ERROR", cycle));
      reg_expect(TW_INDEX_ADDR, 32'h0, "TW_INDEX after a fabric reset");
    end
    else begin
      if (response.aborted)
        bench_fail("commit against a core reset aborted");
      reg_expect(TW_INDEX_ADDR, completed ? (index + 1) % TWIDDLE_ENTRIES : index,
                 $sformatf("TW_INDEX after a commit %s against a core reset in cycle %0d",
                           completed ? "completed" : "refused", cycle));
    end
    wait_idle(2000);
  endtask

  task automatic run_reset_handshake();
    fdc_case     stream;
    ahb_response response;
    int          length;
    int          completed;
    bit          done;
    stream = load_case("restart_b");
    power_up();
    load_twiddles();
    set_enable(1'b1);
    set_enable(1'b0);
    wait_idle(2000);

    // Length of an undisturbed commit
    reg_write(TW_INDEX_ADDR, 32'h0);
    for (int word = 0; word < 3; word++)
      reg_write(TW_DATA0_ADDR + 12'(4 * word), twiddles.entries[0][32 * word +: 32]);
    bus.transfer(word_request(1'b1, TW_DATA3_ADDR, twiddles.entries[0][127:96]), response);
    if (response.error)
      bench_fail("undisturbed commit failed");
    length = response.wait_cycles;

    // Core reset in each cycle of a commit, at three core_clk phases
    completed = 0;
    for (int cycle = 0; cycle <= length; cycle++)
      for (int phase = 0; phase < 3; phase++) begin
        commit_against_reset(cycle, 200 + phase * 700 + test_random.range(0, 100), 1'b0, done);
        completed += done;
      end
    $display("[%0t] %s: %0d of %0d commits against a core reset completed", $realtime, run_name,
             completed, 3 * (length + 1));

    // Fabric reset in each cycle of a commit
    completed = 0;
    for (int cycle = 0; cycle <= length; cycle++) begin
      commit_against_reset(cycle, test_random.range(200, 2300), 1'b1, done);
      completed += done;
    end
    $display("[%0t] %s: %0d of %0d commits against a fabric reset completed", $realtime,
             run_name, completed, length + 1);

    load_twiddles();
    set_enable(1'b1);
    set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);
    core_reset(stream);
    finish_case(case_limit(stream));
  endtask

  // ==========================================================================
  // Run short_sets
  // ==========================================================================

  task automatic run_short_sets();
    fdc_case stream;
    int      set_ends[$];
    int      start;
    stream = load_case("short_sets");
    foreach (stream.beats[beat])
      if (stream.beats[beat][64])
        set_ends.push_back(beat);
    power_up();
    load_twiddles();
    set_enable(1'b1);
    set_modes(MODE_ALWAYS, MODE_ALWAYS, MODE_ALWAYS);

    // The last beat of each set is held until its block waits for nothing
    // else. The block then starts in the cycle after the set is staged and
    // takes the beat count that the closing write has just stored.
    tap_limit = set_ends[0];
    start_case(stream);
    foreach (set_ends[set]) begin
      tap_limit = set_ends[set];
      start = core_cycle;
      while (tap_index < set_ends[set] || source_index < (set + 1) * BLOCK_OUTPUTS
             || (set > 0 && out_index <= (set - 1) * BLOCK_OUTPUTS)) begin
        @(posedge core_clk);
        if (core_cycle - start > case_limit(stream))
          bench_fail($sformatf("set %0d: %0d beats, %0d samples and %0d outputs taken", set,
                               tap_index, source_index, out_index));
      end
      repeat (100)
        @(posedge core_clk);
    end
    tap_limit = -1;
    finish_case(case_limit(stream));
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic run_test();
    case (test_name)
      "workload":        run_workload();
      "paced":           run_paced();
      "backpressure":    run_backpressure();
      "enable":          run_enable();
      "core_reset":      run_core_reset();
      "fab_reset":       run_fab_reset();
      "both_resets":     run_both_resets();
      "framing":         run_framing();
      "ahb":             run_ahb();
      "numerics":        run_numerics();
      "reset_handshake": run_reset_handshake();
      "short_sets":      run_short_sets();
      default:           bench_fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("[%0t] %s: %0d core cycles", $realtime, run_name, core_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string problem;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    run_name = $sformatf("%s seed %0d", test_name, seed);

    core_period_ps = int'(period_ns * 1000.0);
    core_low_ps    = core_period_ps - core_period_ps / 2;
    core_reset_ps  = 32 * core_period_ps > 8 * fab_period_ps ? 32 * core_period_ps
                                                               : 8 * fab_period_ps;
    fab_reset_ps   = 2 * fab_period_ps;

    test_random   = new(seed, 1);
    source_random = new(seed, 2);
    tap_random    = new(seed, 3);
    sink_random   = new(seed, 4);
    source_pacer  = new(source_random);
    tap_pacer     = new(tap_random);
    sink_pacer    = new(sink_random);
    fab_phase_ps  = test_random.range(1, fab_period_ps - 1);

    armed = test_name != "both_resets";

    twiddles = new();
    problem  = twiddles.load();
    if (problem != "")
      bench_fail(problem);

    fork
      run_core_clock();
      run_fab_clock();
      run_test();
    join_none

    #(watchdog_us * 1us);
    bench_fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
  end

endmodule
