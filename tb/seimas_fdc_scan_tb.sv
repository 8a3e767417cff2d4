// ============================================================================
// seimas_fdc_scan_tb.sv  RTL testbench of the clock gates' test enable
// ============================================================================

// The RTL has no scan chains, so scan_en at 1 only opens every clock gate.
// The final netlist shifts its chains instead, which is why this bench is
// run on the RTL alone and not among the gate-level runs.
module seimas_fdc_scan_tb;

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
    .armed      (1'b1),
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
  // Run settings and clocks
  // ==========================================================================

  string       test_name      = "";
  int          seed           = 1;
  real         period_ns      = 0.941;
  int          core_period_ps = 941;
  int          fab_period_ps  = 2500;
  int          fab_phase_ps   = 0;
  int          watchdog_us    = 100;

  fdc_random   test_random;
  fdc_twiddles twiddles;

  task automatic run_core_clock();
    forever begin
      #((core_period_ps - core_period_ps / 2) * 1ps) core_clk = 1'b1;
      #((core_period_ps / 2) * 1ps) core_clk = 1'b0;
    end
  endtask

  task automatic run_fab_clock();
    #(fab_phase_ps * 1ps);
    forever begin
      #((fab_period_ps / 2) * 1ps) fab_clk = 1'b1;
      #((fab_period_ps / 2) * 1ps) fab_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  fdc_case     stream       = null;
  int          source_index = 0;
  int          tap_index    = 0;
  int          out_index    = 0;
  int          mismatches   = 0;
  int          hold_at      = -1;
  int          skip_from    = -1;
  int          skip_to      = -1;

  always @(posedge core_clk) begin
    if (stream != null) begin
      if (in_valid && in_ready)
        source_index++;
      if (tap_valid && tap_ready)
        tap_index++;
      if (out_valid && out_ready) begin
        if (out_index >= stream.expected.size())
          bench_fail($sformatf("unexpected output sample %0d (%08h)", out_index, out_data));
        else if (!(out_index >= skip_from && out_index < skip_to)
                 && out_data !== stream.expected[out_index]) begin
          mismatches++;
          $display("MISMATCH run %s case %s sample %0d expected %08h received %08h", run_name,
                   stream.name, out_index, stream.expected[out_index], out_data);
          if (mismatches >= 8)
            bench_fail("output samples differ from the expected stream");
        end
        out_index++;
      end
    end
  end

  // Valid stays up and data stays put until the transfer, since the indices
  // move only at a transfer.
  always @(negedge core_clk) begin
    if (stream != null) begin
      in_valid  <= source_index < stream.samples.size();
      in_data   <= stream.samples[source_index];
      tap_valid <= tap_index < stream.beats.size();
      {tap_last, tap_data} <= stream.beats[tap_index];
      out_ready <= hold_at < 0 || out_index < hold_at;
    end
  end

  function automatic int case_limit(input fdc_case stream_case);
    return stream_case.blocks() * 9000 + 20000;
  endfunction

  task automatic wait_outputs(input int count, input int limit_cycles);
    repeat (limit_cycles) begin
      if (out_index >= count)
        return;
      @(posedge core_clk);
    end
    bench_fail($sformatf("case %s: %0d of %0d outputs after %0d core cycles", stream.name,
                         out_index, count, limit_cycles));
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    ahb_response response;
    bus.transfer(word_request(1'b1, address, value), response);
    if (response.error || response.aborted)
      bench_fail($sformatf("write 0x%03h = %08h failed", address, value));
  endtask

  task automatic wait_idle(input int limit_ns);
    ahb_response response;
    realtime     start;
    start = $realtime;
    do begin
      bus.transfer(word_request(1'b0, STATUS_ADDR, 32'h0), response);
      if ($realtime - start > limit_ns)
        bench_fail($sformatf("STATUS.IDLE still clear after %0d ns", limit_ns));
    end while (!response.rdata[STATUS_IDLE]);
  endtask

  task automatic load_twiddles();
    ahb_response response;
    reg_write(CTRL_ADDR, 32'h0);
    wait_idle(20000);
    reg_write(TW_INDEX_ADDR, 32'h0);
    for (int index = 0; index < TWIDDLE_ENTRIES; index++)
      for (int word = 0; word < 4; word++)
        bus.post(word_request(1'b1, TW_DATA0_ADDR + 12'(4 * word),
                              twiddles.entries[index][32 * word +: 32]));
    for (int transfer = 0; transfer < 4 * TWIDDLE_ENTRIES; transfer++) begin
      bus.collect(response);
      if (response.error || response.aborted)
        bench_fail($sformatf("twiddle word %0d failed", transfer));
    end
  endtask

  // ==========================================================================
  // Run queue_shift
  // ==========================================================================

  // The sink holds the last block but one near its end, so that the engine
  // ends the I5 of the last block and goes idle while the egress still reads
  // the block before. A scan_en pulse then reloads the sequencer's output
  // shift from a stale exponent, and the queued last block must keep its own.
  // The samples behind out_data are lost, because the egress buffers load in
  // every cycle of the pulse: one skid register, four pipeline stages and two
  // words of four samples.
  task automatic run_queue_shift();
    fdc_case loaded;
    string   problem;
    loaded  = new("backpressure");
    problem = loaded.load();
    if (problem != "")
      bench_fail(problem);
    if (loaded.blocks() < 3)
      bench_fail("case backpressure has fewer than three blocks");

    // Power-up and table load
    repeat (40)
      @(posedge core_clk);
    bus.release_reset();
    repeat (3)
      @(posedge core_clk);
    #((core_period_ps / 3) * 1ps);
    core_rst_n = 1'b1;
    repeat (16)
      @(posedge fab_clk);
    load_twiddles();

    // Sink held late in the last block but one
    hold_at = (loaded.blocks() - 1) * BLOCK_OUTPUTS - test_random.range(20, 100);
    reg_write(CTRL_ADDR, 32'h1);
    @(posedge core_clk);
    stream = loaded;
    wait_outputs(hold_at, case_limit(stream));
    reg_write(CTRL_ADDR, 32'h0);
    wait_idle(12000);

    // Pulse in shift mode
    skip_from = hold_at + 1;
    skip_to   = hold_at + 14;
    @(negedge core_clk);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (test_random.range(2, 6))
      @(negedge core_clk);
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    $display("[%0t] %s: scan_en pulse with output %0d held", $realtime, run_name, hold_at);

    // Drain
    hold_at = -1;
    wait_outputs(stream.expected.size(), 20000);
    repeat (50)
      @(posedge core_clk);
    if (mismatches != 0)
      bench_fail($sformatf("case %s: %0d output samples differ", stream.name, mismatches));
    $display("[%0t] %s: case %s, %0d blocks match outside samples %0d to %0d", $realtime,
             run_name, stream.name, stream.blocks(), skip_from, skip_to - 1);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic run_test();
    case (test_name)
      "queue_shift": run_queue_shift();
      default:       bench_fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string problem;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "queue_shift";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    run_name = $sformatf("%s seed %0d", test_name, seed);

    core_period_ps = int'(period_ns * 1000.0);
    test_random    = new(seed, 1);
    fab_phase_ps   = test_random.range(1, fab_period_ps - 1);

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
