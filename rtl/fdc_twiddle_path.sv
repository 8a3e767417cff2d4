// ============================================================================
// fdc_twiddle_path.sv  Twiddle and transfer-function multiplier inputs
// ============================================================================

module fdc_twiddle_path (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [127:0]         tw_rdata,
  input  logic [127:0]         tf_rdata,
  input  logic                 product_pass,
  input  logic                 inverse,
  input  logic                 load_word,
  input  logic                 load_previous,
  input  logic                 load_twiddle,
  input  logic [3:1][1:0][7:0] transfer_select,
  input  logic [3:0]           transfer_headroom,
  output logic [3:1][19:0]     twiddle_re,
  output logic [3:1][19:0]     twiddle_im
);

  logic [127:0]     word;
  logic [127:0]     previous;
  logic [3:1][19:0] twiddle_re_next;
  logic [3:1][19:0] twiddle_im_next;
  logic             word_clk;
  logic             previous_clk;
  logic             twiddle_clk;

  // ==========================================================================
  // Memory words
  // ==========================================================================
  fdc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (load_word),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= product_pass ? tf_rdata : tw_rdata;
  end

  // Product pass only: the TF word read one slot earlier
  fdc_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (load_previous),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= word;
  end

  // ==========================================================================
  // Twiddle or normalized H per lane
  // ==========================================================================
  always_comb begin
    logic [7:0][31:0]   tf_bins;
    logic [15:0]        bin_re;
    logic [15:0]        bin_im;
    logic signed [19:0] normal_re;
    logic signed [19:0] normal_im;
    logic [19:0]        table_re;
    logic [19:0]        table_im;
    for (int lane = 1; lane < 4; lane++) begin
      table_re = word[40*(lane-1) +: 20];
      table_im = word[40*(lane-1) + 20 +: 20];
      if (inverse)
        table_im = -table_im;

      // One-hot bin select, bins 4 to 7 from the word before
      tf_bins = {previous, word};
      bin_re  = '0;
      bin_im  = '0;
      for (int index = 0; index < 8; index++) begin
        bin_re = bin_re | (tf_bins[index][15:0] & {16{transfer_select[lane][0][index]}});
        bin_im = bin_im | (tf_bins[index][31:16] & {16{transfer_select[lane][1][index]}});
      end

      // |H| < 2^(15 - hH), so the shifted value fits 20 bits
      normal_re = 20'(signed'(bin_re)) <<< ({1'b0, transfer_headroom} + 5'd3);
      normal_im = 20'(signed'(bin_im)) <<< ({1'b0, transfer_headroom} + 5'd3);

      if (product_pass) begin
        twiddle_re_next[lane] = normal_re;
        twiddle_im_next[lane] = normal_im;
      end
      else begin
        twiddle_re_next[lane] = table_re;
        twiddle_im_next[lane] = table_im;
      end
    end
  end

  fdc_clock_gate u_twiddle_gate (
    .clk         (clk),
    .enable      (load_twiddle),
    .test_enable (scan_en),
    .gated_clk   (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk) begin
    twiddle_re <= twiddle_re_next;
    twiddle_im <= twiddle_im_next;
  end

endmodule
