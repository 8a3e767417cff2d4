// ============================================================================
// fdc_tap_stage.sv  Tap set framing and staging writer
// ============================================================================

module fdc_tap_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        tap_valid,
  input  logic        tap_last,
  input  logic [63:0] tap_data,
  output logic        tap_ready,
  output logic        ts_write_req,
  output logic [7:0]  ts_write_addr,
  output logic [63:0] ts_write_data,
  input  logic        ts_write_grant,
  output logic        tap_set_staged,
  output logic        tap_set_index,
  output logic [6:0]  tap_set_beats,
  input  logic        tap_set_take,
  input  logic        tap_set_release,
  output logic        tap_error_toggle
);

  localparam logic [1:0] SET_FREE    = 2'd0;
  localparam logic [1:0] SET_FILLING = 2'd1;
  localparam logic [1:0] SET_STAGED  = 2'd2;
  localparam logic [1:0] SET_IN_USE  = 2'd3;

  localparam logic [6:0] LAST_BEAT   = 7'd95;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic        ready_q;
  logic        capture_valid;
  logic [64:0] capture_beat;

  assign tap_ready = ready_q & enable & ~rst;

  always_ff @(posedge clk) begin
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= tap_valid & ready_q & enable;
  end

  // capture_beat loads every cycle, so the 375 ps input path carries no enable.
  always_ff @(posedge clk) begin
    capture_beat <= {tap_last, tap_data};
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             skid_write_pointer;
  logic             skid_read_pointer;
  logic [1:0][64:0] skid_beat;
  logic [1:0]       skid_clk;
  logic             skid_empty;
  logic             skid_push;
  logic             skid_pop;
  logic             source_valid;
  logic [64:0]      source_beat;
  logic             source_last;
  logic             source_take;

  assign skid_empty   = (skid_count == 2'd0);
  assign source_valid = capture_valid | ~skid_empty;
  assign source_beat  = skid_empty ? capture_beat : skid_beat[skid_read_pointer];
  assign source_last  = source_beat[64];

  assign skid_push = capture_valid & ~(skid_empty & source_take);
  assign skid_pop  = ~skid_empty & source_take;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop)
      skid_count_next = skid_count + 2'd1;
    else if (skid_pop & ~skid_push)
      skid_count_next = skid_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count         <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
    end
    else begin
      skid_count <= skid_count_next;
      if (skid_push)
        skid_write_pointer <= ~skid_write_pointer;
      if (skid_pop)
        skid_read_pointer <= ~skid_read_pointer;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    fdc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[entry])
    );

    logic [64:0] beat_q;

    always_ff @(posedge skid_clk[entry]) begin
      beat_q <= capture_beat;
    end

    assign skid_beat[entry] = beat_q;
  end

  // Ready is decided from registered state only, leaving room in the skid
  // for the beat still allowed by the current ready and the next one.
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= (3'(skid_count_next) + 3'(ready_q) <= 3'd1);
  end

  // --------------------------------------------------------------------------
  // Set framing
  // --------------------------------------------------------------------------
  logic [1:0][1:0] set_state;
  logic [1:0][1:0] set_state_next;
  logic [1:0][6:0] set_beats;
  logic            fill_index;
  logic            head_index;
  logic [6:0]      beat_count;
  logic            dropping;
  logic            drop_first;
  logic            fill_open;
  logic            beat_accept;
  logic            beat_drop;
  logic            beat_close;
  logic            write_valid;
  logic            write_close;
  logic [7:0]      write_addr;
  logic [63:0]     write_data;
  logic            write_clk;
  logic            written;

  // free or filling
  assign fill_open   = ~set_state[fill_index][1];
  assign beat_accept = source_valid & ~dropping & ~write_valid & fill_open;
  assign beat_drop   = source_valid & dropping;
  assign source_take = beat_accept | beat_drop;
  assign beat_close  = source_last | (beat_count == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_index <= 1'b0;
      beat_count <= 7'd0;
      dropping   <= 1'b0;
      drop_first <= 1'b0;
    end
    else if (beat_accept) begin
      if (beat_close) begin
        fill_index <= ~fill_index;
        beat_count <= 7'd0;
        dropping   <= ~source_last;
        drop_first <= ~source_last;
      end
      else begin
        beat_count <= beat_count + 7'd1;
      end
    end
    else if (beat_drop) begin
      if (source_last)
        dropping <= 1'b0;
      drop_first <= 1'b0;
    end
  end

  // Error toggle. It keeps its level through a core reset, so that a drop
  // made just before the reset still reaches the fabric side, which needs the
  // level to stand for a few fab_clk cycles. It is cleared in the first cycle
  // after the reset, so power-up leaves it known. The fabric side ignores
  // that clear.
  logic reset_last;

  always_ff @(posedge clk) begin
    reset_last <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset_last & ~rst)
      tap_error_toggle <= 1'b0;
    else if (~rst & beat_drop & drop_first)
      tap_error_toggle <= ~tap_error_toggle;
  end

  // --------------------------------------------------------------------------
  // Staging writer
  // --------------------------------------------------------------------------
  // The write register reloads only after its grant has cleared it, so beats
  // are written at most every second cycle, the same rate that T1 leaves.
  assign ts_write_req  = write_valid;
  assign ts_write_addr = write_addr;
  assign ts_write_data = write_data;
  assign written       = write_valid & ts_write_grant;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else if (beat_accept)
      write_valid <= 1'b1;
    else if (written)
      write_valid <= 1'b0;
  end

  fdc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_close <= beat_close;
    write_addr  <= {fill_index, beat_count};
    write_data  <= source_beat[63:0];
  end

  // --------------------------------------------------------------------------
  // Set states and staged queue
  // --------------------------------------------------------------------------
  // Sets are filled and taken alternately, so the oldest staged set is always
  // the one at head_index. A set is staged only after its last write.
  assign tap_set_staged = (set_state[head_index] == SET_STAGED);
  assign tap_set_index  = head_index;
  assign tap_set_beats  = set_beats[head_index];

  always_comb begin
    set_state_next = set_state;
    if (beat_accept)
      set_state_next[fill_index] = SET_FILLING;
    if (written & write_close)
      set_state_next[write_addr[7]] = SET_STAGED;
    if (tap_set_take)
      set_state_next[head_index] = SET_IN_USE;
    for (int set = 0; set < 2; set++) begin
      if (tap_set_release & (set_state[set] == SET_IN_USE))
        set_state_next[set] = SET_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_state  <= {SET_FREE, SET_FREE};
      head_index <= 1'b0;
    end
    else begin
      set_state <= set_state_next;
      if (tap_set_take)
        head_index <= ~head_index;
    end
  end

  always_ff @(posedge clk) begin
    if (written & write_close)
      set_beats[write_addr[7]] <= write_addr[6:0] + 7'd1;
  end

endmodule
