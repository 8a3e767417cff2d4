// ============================================================================
// seimas_fdc.sv  Seimas-FDC slice top level
// ============================================================================

module seimas_fdc #(
  parameter int ENGINE_WIDTH = 20
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  input  logic        tap_valid,
  input  logic        tap_last,
  input  logic [63:0] tap_data,
  output logic        tap_ready,
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  // The chains are stitched after placement, so scan_in has no RTL load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Reset, enable and idle
  // --------------------------------------------------------------------------
  logic rst;
  logic enable_fabric;
  logic enable_core;
  logic engine_busy;
  logic core_idle;

  fdc_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  fdc_sync u_sync_enable (
    .clk (core_clk),
    .d   (enable_fabric),
    .q   (enable_core)
  );

  // Registered so that the fabric synchronizers never sample a glitch of the
  // two inputs changing together.
  always_ff @(posedge core_clk) begin
    core_idle <= ~enable_core & ~engine_busy;
  end

  assign scan_out = 8'b0;

  // --------------------------------------------------------------------------
  // Engine side nets
  // --------------------------------------------------------------------------
  logic [3:0]         ws_a_req;
  logic [3:0]         ws_a_write;
  logic [3:0][7:0]    ws_a_addr;
  logic [3:0][31:0]   ws_a_wdata;
  logic [3:0][31:0]   ws_a_rdata;
  logic [3:0]         ws_b_req;
  logic [3:0]         ws_b_write;
  logic [3:0][7:0]    ws_b_addr;
  logic [3:0][31:0]   ws_b_wdata;
  logic [3:0][31:0]   ws_b_rdata;

  logic               tf_req;
  logic               tf_write;
  logic [7:0]         tf_addr;
  logic [127:0]       tf_wdata;
  logic [127:0]       tf_rdata;

  logic               tw_req;
  logic [7:0]         tw_addr;
  logic [127:0]       tw_rdata;

  logic               ts_req;
  logic [7:0]         ts_addr;
  logic [63:0]        ts_rdata;
  logic               tap_set_staged;
  logic               tap_set_index;
  logic [6:0]         tap_set_beats;
  logic               tap_set_take;
  logic               tap_set_release;

  logic [1:0]         ir_req;
  logic [7:0]         ir_addr;
  logic [127:0]       ir0_rdata;
  logic [127:0]       ir1_rdata;
  logic               ring_window_ready;
  logic [8:0]         ring_window_start;
  logic               ring_release;

  logic               or_req;
  logic [7:0]         or_addr;
  logic [127:0]       or_wdata;
  logic [127:0]       or_rdata;
  logic               or_room;
  logic [7:0]         or_region_start;
  logic               or_allocate;
  logic               or_block_done;
  logic signed [5:0]  or_block_shift;

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------
  fdc_engine #(
    .ENGINE_WIDTH (ENGINE_WIDTH)
  ) u_engine (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .enable            (enable_core),
    .busy              (engine_busy),
    .ws_a_req          (ws_a_req),
    .ws_a_write        (ws_a_write),
    .ws_a_addr         (ws_a_addr),
    .ws_a_wdata        (ws_a_wdata),
    .ws_a_rdata        (ws_a_rdata),
    .ws_b_req          (ws_b_req),
    .ws_b_write        (ws_b_write),
    .ws_b_addr         (ws_b_addr),
    .ws_b_wdata        (ws_b_wdata),
    .ws_b_rdata        (ws_b_rdata),
    .tf_req            (tf_req),
    .tf_write          (tf_write),
    .tf_addr           (tf_addr),
    .tf_wdata          (tf_wdata),
    .tf_rdata          (tf_rdata),
    .tw_req            (tw_req),
    .tw_addr           (tw_addr),
    .tw_rdata          (tw_rdata),
    .ts_req            (ts_req),
    .ts_addr           (ts_addr),
    .ts_rdata          (ts_rdata),
    .tap_set_staged    (tap_set_staged),
    .tap_set_index     (tap_set_index),
    .tap_set_beats     (tap_set_beats),
    .tap_set_take      (tap_set_take),
    .tap_set_release   (tap_set_release),
    .ir_req            (ir_req),
    .ir_addr           (ir_addr),
    .ir0_rdata         (ir0_rdata),
    .ir1_rdata         (ir1_rdata),
    .ring_window_ready (ring_window_ready),
    .ring_window_start (ring_window_start),
    .ring_release      (ring_release),
    .or_req            (or_req),
    .or_addr           (or_addr),
    .or_wdata          (or_wdata),
    .or_room           (or_room),
    .or_region_start   (or_region_start),
    .or_allocate       (or_allocate),
    .or_block_done     (or_block_done),
    .or_block_shift    (or_block_shift)
  );

  // --------------------------------------------------------------------------
  // Working set A
  // --------------------------------------------------------------------------
  fdc_sram_256x32 u_ws_a_bank0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (ws_a_req[0]),
    .write   (ws_a_write[0]),
    .addr    (ws_a_addr[0]),
    .wdata   (ws_a_wdata[0]),
    .rdata   (ws_a_rdata[0])
  );

  fdc_sram_256x32 u_ws_a_bank1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (ws_a_req[1]),
    .write   (ws_a_write[1]),
    .addr    (ws_a_addr[1]),
    .wdata   (ws_a_wdata[1]),
    .rdata   (ws_a_rdata[1])
  );

  fdc_sram_256x32 u_ws_a_bank2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (ws_a_req[2]),
    .write   (ws_a_write[2]),
    .addr    (ws_a_addr[2]),
    .wdata   (ws_a_wdata[2]),
    .rdata   (ws_a_rdata[2])
  );

  fdc_sram_256x32 u_ws_a_bank3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (ws_a_req[3]),
    .write   (ws_a_write[3]),
    .addr    (ws_a_addr[3]),
    .wdata   (ws_a_wdata[3]),
    .rdata   (ws_a_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Working set B
  // --------------------------------------------------------------------------
  fdc_sram_256x32 u_ws_b_bank0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (ws_b_req[0]),
    .write   (ws_b_write[0]),
    .addr    (ws_b_addr[0]),
    .wdata   (ws_b_wdata[0]),
    .rdata   (ws_b_rdata[0])
  );

  fdc_sram_256x32 u_ws_b_bank1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (ws_b_req[1]),
    .write   (ws_b_write[1]),
    .addr    (ws_b_addr[1]),
    .wdata   (ws_b_wdata[1]),
    .rdata   (ws_b_rdata[1])
  );

  fdc_sram_256x32 u_ws_b_bank2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (ws_b_req[2]),
    .write   (ws_b_write[2]),
    .addr    (ws_b_addr[2]),
    .wdata   (ws_b_wdata[2]),
    .rdata   (ws_b_rdata[2])
  );

  fdc_sram_256x32 u_ws_b_bank3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (ws_b_req[3]),
    .write   (ws_b_write[3]),
    .addr    (ws_b_addr[3]),
    .wdata   (ws_b_wdata[3]),
    .rdata   (ws_b_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Transfer function
  // --------------------------------------------------------------------------
  fdc_sram_256x128 u_tf (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (tf_req),
    .write   (tf_write),
    .addr    (tf_addr),
    .wdata   (tf_wdata),
    .rdata   (tf_rdata)
  );

  // --------------------------------------------------------------------------
  // Twiddle table and loader
  // --------------------------------------------------------------------------
  logic               twiddle_request;
  logic [7:0]         twiddle_index;
  logic [127:0]       twiddle_entry;
  logic               twiddle_acknowledge;
  logic               tw_write_req;
  logic [7:0]         tw_write_addr;
  logic [127:0]       tw_write_data;
  logic               tw_write_grant;
  logic               tw_memory_req;
  logic               tw_memory_write;
  logic [7:0]         tw_memory_addr;
  logic [127:0]       tw_memory_wdata;

  fdc_twiddle_load u_twiddle_load (
    .clk                 (core_clk),
    .rst                 (rst),
    .twiddle_request     (twiddle_request),
    .twiddle_index       (twiddle_index),
    .twiddle_entry       (twiddle_entry),
    .core_idle           (core_idle),
    .twiddle_acknowledge (twiddle_acknowledge),
    .tw_write_req        (tw_write_req),
    .tw_write_addr       (tw_write_addr),
    .tw_write_data       (tw_write_data),
    .tw_write_grant      (tw_write_grant)
  );

  fdc_port_mux #(
    .WIDTH (128)
  ) u_tw_mux (
    .primary_req     (tw_req),
    .primary_write   (1'b0),
    .primary_addr    (tw_addr),
    .primary_wdata   (128'b0),
    .secondary_req   (tw_write_req),
    .secondary_write (1'b1),
    .secondary_addr  (tw_write_addr),
    .secondary_wdata (tw_write_data),
    .secondary_grant (tw_write_grant),
    .memory_req      (tw_memory_req),
    .memory_write    (tw_memory_write),
    .memory_addr     (tw_memory_addr),
    .memory_wdata    (tw_memory_wdata)
  );

  fdc_sram_256x128 u_tw (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (tw_memory_req),
    .write   (tw_memory_write),
    .addr    (tw_memory_addr),
    .wdata   (tw_memory_wdata),
    .rdata   (tw_rdata)
  );

  // --------------------------------------------------------------------------
  // Fabric registers
  // --------------------------------------------------------------------------
  logic               tap_error_toggle;

  fdc_regs u_regs (
    .clk                 (fab_clk),
    .rst_n               (fab_rst_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .scan_en             (scan_en),
    .enable              (enable_fabric),
    .twiddle_request     (twiddle_request),
    .twiddle_index       (twiddle_index),
    .twiddle_entry       (twiddle_entry),
    .twiddle_acknowledge (twiddle_acknowledge),
    .core_idle           (core_idle),
    .core_in_reset       (rst),
    .tap_error_toggle    (tap_error_toggle)
  );

  // --------------------------------------------------------------------------
  // Input ring
  // --------------------------------------------------------------------------
  logic [1:0]         ring_write_req;
  logic [7:0]         ring_write_addr;
  logic [127:0]       ring_write_data;
  logic [1:0]         ring_write_grant;
  logic               ir0_memory_req;
  logic               ir0_memory_write;
  logic [7:0]         ir0_memory_addr;
  logic [127:0]       ir0_memory_wdata;
  logic               ir1_memory_req;
  logic               ir1_memory_write;
  logic [7:0]         ir1_memory_addr;
  logic [127:0]       ir1_memory_wdata;

  fdc_ingress u_ingress (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .enable            (enable_core),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_ready          (in_ready),
    .ring_write_req    (ring_write_req),
    .ring_write_addr   (ring_write_addr),
    .ring_write_data   (ring_write_data),
    .ring_write_grant  (ring_write_grant),
    .ring_window_ready (ring_window_ready),
    .ring_window_start (ring_window_start),
    .ring_release      (ring_release)
  );

  fdc_port_mux #(
    .WIDTH (128)
  ) u_ir0_mux (
    .primary_req     (ir_req[0]),
    .primary_write   (1'b0),
    .primary_addr    (ir_addr),
    .primary_wdata   (128'b0),
    .secondary_req   (ring_write_req[0]),
    .secondary_write (1'b1),
    .secondary_addr  (ring_write_addr),
    .secondary_wdata (ring_write_data),
    .secondary_grant (ring_write_grant[0]),
    .memory_req      (ir0_memory_req),
    .memory_write    (ir0_memory_write),
    .memory_addr     (ir0_memory_addr),
    .memory_wdata    (ir0_memory_wdata)
  );

  fdc_port_mux #(
    .WIDTH (128)
  ) u_ir1_mux (
    .primary_req     (ir_req[1]),
    .primary_write   (1'b0),
    .primary_addr    (ir_addr),
    .primary_wdata   (128'b0),
    .secondary_req   (ring_write_req[1]),
    .secondary_write (1'b1),
    .secondary_addr  (ring_write_addr),
    .secondary_wdata (ring_write_data),
    .secondary_grant (ring_write_grant[1]),
    .memory_req      (ir1_memory_req),
    .memory_write    (ir1_memory_write),
    .memory_addr     (ir1_memory_addr),
    .memory_wdata    (ir1_memory_wdata)
  );

  fdc_sram_256x128 u_ir0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (ir0_memory_req),
    .write   (ir0_memory_write),
    .addr    (ir0_memory_addr),
    .wdata   (ir0_memory_wdata),
    .rdata   (ir0_rdata)
  );

  fdc_sram_256x128 u_ir1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (ir1_memory_req),
    .write   (ir1_memory_write),
    .addr    (ir1_memory_addr),
    .wdata   (ir1_memory_wdata),
    .rdata   (ir1_rdata)
  );

  // --------------------------------------------------------------------------
  // Tap staging
  // --------------------------------------------------------------------------
  logic               ts_write_req;
  logic [7:0]         ts_write_addr;
  logic [63:0]        ts_write_data;
  logic               ts_write_grant;
  logic               ts_memory_req;
  logic               ts_memory_write;
  logic [7:0]         ts_memory_addr;
  logic [63:0]        ts_memory_wdata;

  fdc_tap_stage u_tap_stage (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .enable           (enable_core),
    .tap_valid        (tap_valid),
    .tap_last         (tap_last),
    .tap_data         (tap_data),
    .tap_ready        (tap_ready),
    .ts_write_req     (ts_write_req),
    .ts_write_addr    (ts_write_addr),
    .ts_write_data    (ts_write_data),
    .ts_write_grant   (ts_write_grant),
    .tap_set_staged   (tap_set_staged),
    .tap_set_index    (tap_set_index),
    .tap_set_beats    (tap_set_beats),
    .tap_set_take     (tap_set_take),
    .tap_set_release  (tap_set_release),
    .tap_error_toggle (tap_error_toggle)
  );

  fdc_port_mux #(
    .WIDTH (64)
  ) u_ts_mux (
    .primary_req     (ts_req),
    .primary_write   (1'b0),
    .primary_addr    (ts_addr),
    .primary_wdata   (64'b0),
    .secondary_req   (ts_write_req),
    .secondary_write (1'b1),
    .secondary_addr  (ts_write_addr),
    .secondary_wdata (ts_write_data),
    .secondary_grant (ts_write_grant),
    .memory_req      (ts_memory_req),
    .memory_write    (ts_memory_write),
    .memory_addr     (ts_memory_addr),
    .memory_wdata    (ts_memory_wdata)
  );

  fdc_sram_256x64 u_ts (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (ts_memory_req),
    .write   (ts_memory_write),
    .addr    (ts_memory_addr),
    .wdata   (ts_memory_wdata),
    .rdata   (ts_rdata)
  );

  // --------------------------------------------------------------------------
  // Output ring
  // --------------------------------------------------------------------------
  logic               or_read_req;
  logic [7:0]         or_read_addr;
  logic               or_read_grant;
  logic               or_memory_req;
  logic               or_memory_write;
  logic [7:0]         or_memory_addr;
  logic [127:0]       or_memory_wdata;

  fdc_port_mux #(
    .WIDTH (128)
  ) u_or_mux (
    .primary_req     (or_req),
    .primary_write   (1'b1),
    .primary_addr    (or_addr),
    .primary_wdata   (or_wdata),
    .secondary_req   (or_read_req),
    .secondary_write (1'b0),
    .secondary_addr  (or_read_addr),
    .secondary_wdata (128'b0),
    .secondary_grant (or_read_grant),
    .memory_req      (or_memory_req),
    .memory_write    (or_memory_write),
    .memory_addr     (or_memory_addr),
    .memory_wdata    (or_memory_wdata)
  );

  fdc_sram_256x128 u_or (
    .clk     (core_clk),
    .scan_en (scan_en),
    .req     (or_memory_req),
    .write   (or_memory_write),
    .addr    (or_memory_addr),
    .wdata   (or_memory_wdata),
    .rdata   (or_rdata)
  );

  fdc_egress u_egress (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_ready       (out_ready),
    .or_read_req     (or_read_req),
    .or_read_addr    (or_read_addr),
    .or_read_grant   (or_read_grant),
    .or_rdata        (or_rdata),
    .or_room         (or_room),
    .or_region_start (or_region_start),
    .or_allocate     (or_allocate),
    .or_block_done   (or_block_done),
    .or_block_shift  (or_block_shift)
  );

endmodule
