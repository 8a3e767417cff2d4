// ============================================================================
// fdc_engine.sv  Radix-4 block transform engine
// ============================================================================

module fdc_engine #(
  parameter int ENGINE_WIDTH = 20
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                enable,
  output logic                busy,

  // Working sets
  output logic [3:0]          ws_a_req,
  output logic [3:0]          ws_a_write,
  output logic [3:0][7:0]     ws_a_addr,
  output logic [3:0][31:0]    ws_a_wdata,
  input  logic [3:0][31:0]    ws_a_rdata,
  output logic [3:0]          ws_b_req,
  output logic [3:0]          ws_b_write,
  output logic [3:0][7:0]     ws_b_addr,
  output logic [3:0][31:0]    ws_b_wdata,
  input  logic [3:0][31:0]    ws_b_rdata,

  // Transfer function
  output logic                tf_req,
  output logic                tf_write,
  output logic [7:0]          tf_addr,
  output logic [127:0]        tf_wdata,
  input  logic [127:0]        tf_rdata,

  // Twiddle table
  output logic                tw_req,
  output logic [7:0]          tw_addr,
  input  logic [127:0]        tw_rdata,

  // Tap staging
  output logic                ts_req,
  output logic [7:0]          ts_addr,
  input  logic [63:0]         ts_rdata,
  input  logic                tap_set_staged,
  input  logic                tap_set_index,
  input  logic [6:0]          tap_set_beats,
  output logic                tap_set_take,
  output logic                tap_set_release,

  // Input ring
  output logic [1:0]          ir_req,
  output logic [7:0]          ir_addr,
  input  logic [127:0]        ir0_rdata,
  input  logic [127:0]        ir1_rdata,
  input  logic                ring_window_ready,
  input  logic [8:0]          ring_window_start,
  output logic                ring_release,

  // Output ring
  output logic                or_req,
  output logic [7:0]          or_addr,
  output logic [127:0]        or_wdata,
  input  logic                or_room,
  input  logic [7:0]          or_region_start,
  output logic                or_allocate,
  output logic                or_block_done,
  output logic signed [5:0]   or_block_shift
);

  localparam int E           = ENGINE_WIDTH;
  localparam int ROUND_WIDTH = (E > 16) ? 17 : 16;
  localparam int SHIFT_LEFT  = (E > 19) ? E - 19 : 0;
  localparam int SHIFT_RIGHT = (E < 19) ? 19 - E : 0;

  // u = v << (E - 19 + amount), floor on a right shift
  function automatic logic [E-1:0] scale(input logic [15:0] value,
                                         input logic [4:0]  amount);
    logic signed [35:0] wide;
    wide  = 36'(signed'(value));
    wide  = wide <<< amount;
    wide  = (wide <<< SHIFT_LEFT) >>> SHIFT_RIGHT;
    scale = wide[E-1:0];
  endfunction

  // o = (p + 2^(E-17)) >> (E-16), from bits E-1 to E-17 of p
  function automatic logic [15:0] round_store(input logic [ROUND_WIDTH-1:0] value);
    round_store = value[ROUND_WIDTH-1 -: 16] + ((ROUND_WIDTH == 17) ? 16'(value[0]) : 16'd0);
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [1:0][3:0]     bank_read;
  logic [3:0][7:0]     bank_read_addr;
  logic [1:0][3:0]     bank_write;
  logic [3:0][7:0]     bank_write_addr;
  logic                tf_read;
  logic [7:0]          tf_read_addr;
  logic                tf_store;
  logic [7:0]          tf_write_addr;
  logic                source_b;
  logic                destination_b;
  logic                tap_pass;
  logic                product_pass;
  logic                output_pass;
  logic                inverse;
  logic [4:0]          input_shift;
  logic [3:0]          transfer_headroom;
  logic                load_read;
  logic                load_cross;
  logic                load_shift;
  logic                load_first;
  logic                load_second;
  logic                load_twiddle_word;
  logic                load_twiddle_previous;
  logic                multiplier_enable;
  logic [3:0]          load_delay;
  logic                load_round;
  logic [3:0][1:0]     cross_select;
  logic [3:0]          cross_zero;
  logic [3:0]          ring_load;
  logic                ring_odd;
  logic [2:0]          ring_select;
  logic [3:0][1:0][3:0] ring_lane_select;
  logic [3:0][1:0]     shift_select;
  logic [3:1][1:0][7:0] transfer_select;
  logic [1:0]          write_rotate;
  logic [3:0]          lane_valid;
  logic [3:0]          column_load;
  logic [1:0]          kept_load;
  logic [1:0]          or_word;
  logic [14:0]         magnitude;

  fdc_sequencer u_sequencer (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .enable                (enable),
    .busy                  (busy),
    .tap_set_staged        (tap_set_staged),
    .tap_set_index         (tap_set_index),
    .tap_set_beats         (tap_set_beats),
    .tap_set_take          (tap_set_take),
    .tap_set_release       (tap_set_release),
    .ring_window_ready     (ring_window_ready),
    .ring_window_start     (ring_window_start),
    .ring_release          (ring_release),
    .or_room               (or_room),
    .or_region_start       (or_region_start),
    .or_allocate           (or_allocate),
    .or_block_done         (or_block_done),
    .or_block_shift        (or_block_shift),
    .bank_read             (bank_read),
    .bank_read_addr        (bank_read_addr),
    .bank_write            (bank_write),
    .bank_write_addr       (bank_write_addr),
    .tf_read               (tf_read),
    .tf_read_addr          (tf_read_addr),
    .tf_write              (tf_store),
    .tf_write_addr         (tf_write_addr),
    .tw_req                (tw_req),
    .tw_addr               (tw_addr),
    .ts_req                (ts_req),
    .ts_addr               (ts_addr),
    .ir_req                (ir_req),
    .ir_addr               (ir_addr),
    .or_req                (or_req),
    .or_addr               (or_addr),
    .source_b              (source_b),
    .destination_b         (destination_b),
    .tap_pass              (tap_pass),
    .product_pass          (product_pass),
    .output_pass           (output_pass),
    .inverse               (inverse),
    .input_shift           (input_shift),
    .transfer_headroom     (transfer_headroom),
    .load_read             (load_read),
    .load_cross            (load_cross),
    .load_shift            (load_shift),
    .load_first            (load_first),
    .load_second           (load_second),
    .load_twiddle_word     (load_twiddle_word),
    .load_twiddle_previous (load_twiddle_previous),
    .multiplier_enable     (multiplier_enable),
    .load_delay            (load_delay),
    .load_round            (load_round),
    .cross_select          (cross_select),
    .cross_zero            (cross_zero),
    .ring_load             (ring_load),
    .ring_odd              (ring_odd),
    .ring_select           (ring_select),
    .ring_lane_select      (ring_lane_select),
    .shift_select          (shift_select),
    .transfer_select       (transfer_select),
    .write_rotate          (write_rotate),
    .lane_valid            (lane_valid),
    .column_load           (column_load),
    .kept_load             (kept_load),
    .or_word               (or_word),
    .magnitude             (magnitude)
  );

  // ==========================================================================
  // Read data (c+1)
  // ==========================================================================
  logic [3:0][31:0] read_word_next;
  logic [3:0][31:0] read_word;
  logic             read_clk;

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      read_word_next[bank] = source_b ? ws_b_rdata[bank] : ws_a_rdata[bank];
    if (tap_pass) begin
      read_word_next[0] = ts_rdata[31:0];
      read_word_next[1] = ts_rdata[63:32];
    end
  end

  fdc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (load_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_word_next;
  end

  // ==========================================================================
  // Bank-to-lane crossbar (c+2)
  // ==========================================================================
  logic [3:0][31:0] lane_word;
  logic             cross_clk;

  fdc_clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (load_cross),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    for (int lane = 0; lane < 4; lane++)
      lane_word[lane] <= cross_zero[lane] ? 32'd0 : read_word[cross_select[lane]];
  end

  // ==========================================================================
  // Input shift (c+3)
  // ==========================================================================
  logic [3:0][E-1:0] shifted_re;
  logic [3:0][E-1:0] shifted_im;
  logic              shift_clk;

  fdc_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (load_shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      shifted_re[lane] <= scale(lane_word[lane][15:0], input_shift);
      shifted_im[lane] <= scale(lane_word[lane][31:16], input_shift);
    end
  end

  // ==========================================================================
  // F1 transpose buffer
  // ==========================================================================
  logic [3:0][31:0] ring_legs;

  fdc_input_transpose u_input_transpose (
    .clk         (clk),
    .scan_en     (scan_en),
    .ring0_rdata (ir0_rdata),
    .ring1_rdata (ir1_rdata),
    .ring_odd    (ring_odd),
    .load        (ring_load),
    .select      (ring_select),
    .lane_select (ring_lane_select),
    .legs        (ring_legs)
  );

  // ==========================================================================
  // Butterfly (c+4, c+5)
  // ==========================================================================
  logic [3:0][E-1:0] leg_re;
  logic [3:0][E-1:0] leg_im;
  logic [3:0][E+1:0] result_re;
  logic [3:0][E+1:0] result_im;

  // F1 shifts by the constant a = -3, which is wiring. The ring legs are zero
  // outside F1 and the shift select is low in F1, so an OR joins the sources.
  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      leg_re[leg] = scale(ring_legs[leg][15:0], 5'd0) | (shifted_re[leg] & {E{shift_select[leg][0]}});
      leg_im[leg] = scale(ring_legs[leg][31:16], 5'd0) | (shifted_im[leg] & {E{shift_select[leg][1]}});
    end
  end

  fdc_butterfly #(
    .WIDTH (E)
  ) u_butterfly (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_first   (load_first),
    .load_second  (load_second),
    .product_pass (product_pass),
    .leg_re       (leg_re),
    .leg_im       (leg_im),
    .result_re    (result_re),
    .result_im    (result_im)
  );

  // ==========================================================================
  // Twiddles (c+4, c+5)
  // ==========================================================================
  logic [3:1][19:0] twiddle_re;
  logic [3:1][19:0] twiddle_im;

  fdc_twiddle_path u_twiddle_path (
    .clk               (clk),
    .scan_en           (scan_en),
    .tw_rdata          (tw_rdata),
    .tf_rdata          (tf_rdata),
    .product_pass      (product_pass),
    .inverse           (inverse),
    .load_word         (load_twiddle_word),
    .load_previous     (load_twiddle_previous),
    .load_twiddle      (load_second & ~output_pass),
    .transfer_select   (transfer_select),
    .transfer_headroom (transfer_headroom),
    .twiddle_re        (twiddle_re),
    .twiddle_im        (twiddle_im)
  );

  // ==========================================================================
  // Multipliers (c+6 to c+9)
  // ==========================================================================
  logic [3:1][E+3:0] product_re;
  logic [3:1][E+3:0] product_im;
  logic              multiplier_clk;

  // The multipliers hold no state, so their clock runs only while one of
  // their four stages carries a butterfly
  fdc_clock_gate u_multiplier_gate (
    .clk         (clk),
    .enable      (multiplier_enable),
    .test_enable (scan_en),
    .gated_clk   (multiplier_clk)
  );

  for (genvar lane = 1; lane < 4; lane++) begin : g_multiplier
    fdc_cmul #(
      .WIDTH (E)
    ) u_cmul (
      .clk        (multiplier_clk),
      .data_re    (signed'(result_re[lane])),
      .data_im    (signed'(result_im[lane])),
      .twiddle_re (signed'(twiddle_re[lane])),
      .twiddle_im (signed'(twiddle_im[lane])),
      .product_re (product_re[lane]),
      .product_im (product_im[lane])
    );
  end

  // Result 0 waits beside the multipliers
  logic [4:0][ROUND_WIDTH-1:0] delay_re;
  logic [4:0][ROUND_WIDTH-1:0] delay_im;

  assign delay_re[0] = result_re[0][E-1 -: ROUND_WIDTH];
  assign delay_im[0] = result_im[0][E-1 -: ROUND_WIDTH];

  for (genvar stage = 0; stage < 4; stage++) begin : g_delay
    logic                   delay_clk;
    logic [ROUND_WIDTH-1:0] held_re;
    logic [ROUND_WIDTH-1:0] held_im;

    fdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_delay[stage]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      held_re <= delay_re[stage];
      held_im <= delay_im[stage];
    end

    assign delay_re[stage+1] = held_re;
    assign delay_im[stage+1] = held_im;
  end

  // ==========================================================================
  // Rounding (c+10, or c+6 in I5)
  // ==========================================================================
  logic [3:0][31:0] stored;
  logic [3:0][31:0] rounded;
  logic             round_clk;

  // I5 bypasses the multipliers and rounds straight from the butterfly
  always_comb begin
    logic [ROUND_WIDTH-1:0] value_re;
    logic [ROUND_WIDTH-1:0] value_im;
    for (int lane = 0; lane < 4; lane++) begin
      if (output_pass) begin
        value_re = result_re[lane][E-1 -: ROUND_WIDTH];
        value_im = result_im[lane][E-1 -: ROUND_WIDTH];
      end
      else if (lane == 0) begin
        value_re = delay_re[4];
        value_im = delay_im[4];
      end
      else begin
        value_re = product_re[lane][E-1 -: ROUND_WIDTH];
        value_im = product_im[lane][E-1 -: ROUND_WIDTH];
      end
      stored[lane] = {round_store(value_im), round_store(value_re)};
    end
  end

  fdc_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (load_round),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    rounded <= stored;
  end

  // ==========================================================================
  // Magnitude detect (c+11)
  // ==========================================================================
  always_comb begin
    magnitude = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane]) begin
        magnitude = magnitude | (rounded[lane][14:0] ^ {15{rounded[lane][15]}});
        magnitude = magnitude | (rounded[lane][30:16] ^ {15{rounded[lane][31]}});
      end
    end
  end

  // ==========================================================================
  // Lane-to-bank crossbar (c+11)
  // ==========================================================================
  logic [3:0][31:0] bank_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      bank_data[bank] = rounded[2'(bank) - write_rotate];
  end

  // ==========================================================================
  // I5 transpose buffer
  // ==========================================================================
  fdc_output_transpose u_output_transpose (
    .clk         (clk),
    .scan_en     (scan_en),
    .result      (stored),
    .column_load (column_load),
    .kept_load   (kept_load),
    .word        (or_word),
    .or_wdata    (or_wdata)
  );

  // ==========================================================================
  // Memory ports
  // ==========================================================================
  // A pass reads one set and writes the other, so the address select is static
  assign ws_a_req   = bank_read[0] | bank_write[0];
  assign ws_a_write = bank_write[0];
  assign ws_a_addr  = destination_b ? bank_read_addr : bank_write_addr;
  assign ws_a_wdata = bank_data;
  assign ws_b_req   = bank_read[1] | bank_write[1];
  assign ws_b_write = bank_write[1];
  assign ws_b_addr  = destination_b ? bank_write_addr : bank_read_addr;
  assign ws_b_wdata = bank_data;

  assign tf_req   = tf_read | tf_store;
  assign tf_write = tf_store;
  assign tf_addr  = product_pass ? tf_read_addr : tf_write_addr;
  assign tf_wdata = rounded;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The checks start with the first reset, because the state before it is
  // arbitrary. The flag is read by the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      assert ((bank_read[0] & bank_write[0]) == 4'd0)
        else $error("fdc_engine: set A bank read and written in one cycle (%b, %b)",
                    bank_read[0], bank_write[0]);
      assert ((bank_read[1] & bank_write[1]) == 4'd0)
        else $error("fdc_engine: set B bank read and written in one cycle (%b, %b)",
                    bank_read[1], bank_write[1]);
      assert (!(tf_read && tf_store))
        else $error("fdc_engine: TF read and written in one cycle");
      assert (ir_req != 2'b11)
        else $error("fdc_engine: both input ring macros requested in one cycle");
      assert (!(or_req && column_load[3] && (or_word != 2'd0)))
        else $error("fdc_engine: two output ring words in one cycle");
    end
  end

endmodule
