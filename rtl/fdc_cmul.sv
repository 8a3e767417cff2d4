// ============================================================================
// fdc_cmul.sv  Pipelined complex multiplier with rounding
// ============================================================================

module fdc_cmul #(parameter int WIDTH = 18) (
  input  logic                    clk,
  input  logic signed [WIDTH+1:0] data_re,
  input  logic signed [WIDTH+1:0] data_im,
  input  logic signed [19:0]      twiddle_re,   // 1.0 = 2^18
  input  logic signed [19:0]      twiddle_im,
  output logic signed [WIDTH+3:0] product_re,
  output logic signed [WIDTH+3:0] product_im
);

  // ==========================================================================
  // Stage 1
  // ==========================================================================
  // Twiddle recoding
  logic [9:0] twiddle_re_one;
  logic [9:0] twiddle_re_two;
  logic [9:0] twiddle_re_negate;
  logic [9:0] twiddle_im_one;
  logic [9:0] twiddle_im_two;
  logic [9:0] twiddle_im_negate;

  fdc_cmul_booth u_booth_re (
    .operand (twiddle_re),
    .one     (twiddle_re_one),
    .two     (twiddle_re_two),
    .negate  (twiddle_re_negate)
  );

  fdc_cmul_booth u_booth_im (
    .operand (twiddle_im),
    .one     (twiddle_im_one),
    .two     (twiddle_im_two),
    .negate  (twiddle_im_negate)
  );

  // Input registers
  logic signed [WIDTH+1:0] stage1_data_re;
  logic signed [WIDTH+1:0] stage1_data_im;
  logic        [9:0]       stage1_re_one;
  logic        [9:0]       stage1_re_two;
  logic        [9:0]       stage1_re_negate;
  logic        [9:0]       stage1_im_one;
  logic        [9:0]       stage1_im_two;
  logic        [9:0]       stage1_im_negate;

  always_ff @(posedge clk) begin
    stage1_data_re   <= data_re;
    stage1_data_im   <= data_im;
    stage1_re_one    <= twiddle_re_one;
    stage1_re_two    <= twiddle_re_two;
    stage1_re_negate <= twiddle_re_negate;
    stage1_im_one    <= twiddle_im_one;
    stage1_im_two    <= twiddle_im_two;
    stage1_im_negate <= twiddle_im_negate;
  end

  // ==========================================================================
  // Stages 2 to 4
  // ==========================================================================
  // The real part needs data_im * -twiddle_im. Inverting the negate lines of
  // the recoded twiddle forms that product exactly, zero digits included, and
  // saves an adder on twiddle_im.
  fdc_cmul_dot #(
    .WIDTH (WIDTH)
  ) u_dot_re (
    .clk     (clk),
    .data0   (stage1_data_re),
    .one0    (stage1_re_one),
    .two0    (stage1_re_two),
    .negate0 (stage1_re_negate),
    .data1   (stage1_data_im),
    .one1    (stage1_im_one),
    .two1    (stage1_im_two),
    .negate1 (~stage1_im_negate),
    .result  (product_re)
  );

  // Imaginary part
  fdc_cmul_dot #(
    .WIDTH (WIDTH)
  ) u_dot_im (
    .clk     (clk),
    .data0   (stage1_data_re),
    .one0    (stage1_im_one),
    .two0    (stage1_im_two),
    .negate0 (stage1_im_negate),
    .data1   (stage1_data_im),
    .one1    (stage1_re_one),
    .two1    (stage1_re_two),
    .negate1 (stage1_re_negate),
    .result  (product_im)
  );

endmodule
