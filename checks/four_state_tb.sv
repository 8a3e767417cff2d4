// ============================================================================
// four_state_tb.sv  Control outputs known after reset and enable
// ============================================================================

`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_RESET_CORE_CYCLES = 32;
  localparam int CORE_RESET_FAB_CYCLES  = 8;
  localparam int FAB_RESET_CYCLES       = 2;
  localparam int WATCH_CYCLES           = 400;
  localparam int DETAIL_LINES           = 5;
  localparam int INPUT_DELAY_PS         = 200;

  // --------------------------------------------------------------------------
  // Clocks and idle inputs
  // --------------------------------------------------------------------------
  logic        core_clk   = 1'b0;
  logic        fab_clk    = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n  = 1'b0;
  logic        in_valid   = 1'b0;
  logic [31:0] in_data    = 32'b0;
  logic        tap_valid  = 1'b0;
  logic        tap_last   = 1'b0;
  logic [63:0] tap_data   = 64'b0;
  logic        out_ready  = 1'b1;
  logic        hsel       = 1'b0;
  logic [11:0] haddr      = 12'b0;
  logic [1:0]  htrans     = 2'b00;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'b000;
  logic [31:0] hwdata     = 32'b0;
  logic        hready     = 1'b1;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic [7:0]  scan_in    = 8'b0;
  wire         in_ready;
  wire         tap_ready;
  wire         out_valid;
  wire  [31:0] out_data;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire  [7:0]  scan_out;

  // 941 ps has no even split, so the high phase is the shorter one
  always begin
    #470;
    core_clk = 1'b1;
    #470;
    core_clk = 1'b0;
    #1;
  end

  always begin
    #1250;
    fab_clk = ~fab_clk;
  end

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

  // --------------------------------------------------------------------------
  // Watch of the control outputs
  // --------------------------------------------------------------------------
  string phase    = "";
  int    samples  = 0;
  int    unknowns = 0;
  int    details  = 0;

  task automatic judge(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknowns += 1;
      if (details < DETAIL_LINES) begin
        $display("UNKNOWN %s %s is %b at %0t ps", phase, name, value, $time);
        details += 1;
      end
    end
  endtask

  task automatic sample();
    if (phase != "") begin
      samples += 1;
      judge("in_ready", in_ready);
      judge("tap_ready", tap_ready);
      judge("out_valid", out_valid);
      judge("hreadyout", hreadyout);
      judge("hresp", hresp);
    end
  endtask

  always @(core_clk) begin
    sample();
  end

  always @(fab_clk) begin
    sample();
  end

  task automatic finish_phase();
    $display("PHASE %s SAMPLES %0d UNKNOWN %0d", phase, samples, unknowns);
    phase = "";
    samples = 0;
    unknowns = 0;
    details = 0;
  endtask

  task automatic watch(input string name);
    phase = name;
    repeat (WATCH_CYCLES) @(posedge core_clk);
    finish_phase();
  endtask

  // --------------------------------------------------------------------------
  // Resets, watch, CTRL.ENABLE write, watch
  // --------------------------------------------------------------------------
  int core_edges       = 0;
  int core_reset_fabric = 0;
  int fab_edges        = 0;
  int waits            = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      core_edges += 1;
  end

  always @(posedge fab_clk) begin
    if (!core_rst_n)
      core_reset_fabric += 1;
    if (!fab_rst_n)
      fab_edges += 1;
  end

  // A hung bench ends without its closing line, which fails the check
  initial begin
    #(20_000_000);
    $display("TIMEOUT at %0t ps", $time);
    $finish;
  end

  initial begin
    fork
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        #(INPUT_DELAY_PS);
        fab_rst_n = 1'b1;
      end
      begin
        wait (core_edges >= CORE_RESET_CORE_CYCLES && core_reset_fabric >= CORE_RESET_FAB_CYCLES);
        #(INPUT_DELAY_PS);
        core_rst_n = 1'b1;
      end
    join
    $display("RESET core %0d core_clk and %0d fab_clk edges, fabric %0d fab_clk edges", core_edges, core_reset_fabric, fab_edges);
    watch("release");

    // STATUS read, every bit known and TAP_ERROR clear after power-up
    @(posedge fab_clk);
    #(INPUT_DELAY_PS);
    hsel = 1'b1;
    haddr = 12'h004;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'b010;
    @(posedge fab_clk);
    #(INPUT_DELAY_PS);
    hsel = 1'b0;
    htrans = 2'b00;
    hsize = 3'b000;
    @(posedge fab_clk);
    while (hreadyout !== 1'b1 && waits < 16) begin
      waits += 1;
      @(posedge fab_clk);
    end
    $display("READ STATUS hrdata %b hresp %b waits %0d", hrdata[2:0], hresp, waits);
    waits = 0;

    // Address phase, then data phase until the slave is ready
    @(posedge fab_clk);
    #(INPUT_DELAY_PS);
    hsel = 1'b1;
    haddr = 12'h000;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(posedge fab_clk);
    #(INPUT_DELAY_PS);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b000;
    hwdata = 32'h0000_0001;
    @(posedge fab_clk);
    while (hreadyout !== 1'b1 && waits < 16) begin
      waits += 1;
      @(posedge fab_clk);
    end
    $display("WRITE CTRL hreadyout %b hresp %b waits %0d", hreadyout, hresp, waits);
    #(INPUT_DELAY_PS);
    hwdata = 32'b0;
    watch("enable");

    $display("ENABLE in_ready %b tap_ready %b", in_ready, tap_ready);
    $display("FOUR STATE BENCH DONE");
    $finish;
  end

endmodule
