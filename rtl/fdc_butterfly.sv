// ============================================================================
// fdc_butterfly.sv  Two-stage radix-4 butterfly of four lanes
// ============================================================================

module fdc_butterfly #(
  parameter int WIDTH = 18
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  load_first,
  input  logic                  load_second,
  input  logic                  product_pass,
  input  logic [3:0][WIDTH-1:0] leg_re,
  input  logic [3:0][WIDTH-1:0] leg_im,
  output logic [3:0][WIDTH+1:0] result_re,
  output logic [3:0][WIDTH+1:0] result_im
);

  logic signed [WIDTH-1:0] u_re [4];
  logic signed [WIDTH-1:0] u_im [4];
  logic signed [WIDTH:0]   half_re_next [4];
  logic signed [WIDTH:0]   half_im_next [4];
  logic signed [WIDTH:0]   half_re [4];
  logic signed [WIDTH:0]   half_im [4];
  logic signed [WIDTH+1:0] full_re [4];
  logic signed [WIDTH+1:0] full_im [4];
  logic                    first_clk;
  logic                    second_clk;

  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      u_re[leg] = signed'(leg_re[leg]);
      u_im[leg] = signed'(leg_im[leg]);
    end
  end

  // ==========================================================================
  // First half
  // ==========================================================================
  // An inverse pass negates a3, which swaps the formulas of z1 and z3. Its
  // legs 1 and 3 arrive swapped from the crossbar, so a3 needs no select.
  always_comb begin
    half_re_next[0] = u_re[0] + u_re[2];
    half_im_next[0] = u_im[0] + u_im[2];
    half_re_next[1] = u_re[0] - u_re[2];
    half_im_next[1] = u_im[0] - u_im[2];
    half_re_next[2] = u_re[1] + u_re[3];
    half_im_next[2] = u_im[1] + u_im[3];
    half_re_next[3] = u_re[1] - u_re[3];
    half_im_next[3] = u_im[1] - u_im[3];
    if (product_pass) begin
      for (int leg = 1; leg < 4; leg++) begin
        half_re_next[leg] = (WIDTH+1)'(u_re[leg]);
        half_im_next[leg] = (WIDTH+1)'(u_im[leg]);
      end
    end
  end

  fdc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    half_re <= half_re_next;
    half_im <= half_im_next;
  end

  // ==========================================================================
  // Second half
  // ==========================================================================
  // z1 = a1 - j a3 and z3 = a1 + j a3
  always_comb begin
    full_re[0] = half_re[0] + half_re[2];
    full_im[0] = half_im[0] + half_im[2];
    full_re[2] = half_re[0] - half_re[2];
    full_im[2] = half_im[0] - half_im[2];
    full_re[1] = half_re[1] + half_im[3];
    full_im[1] = half_im[1] - half_re[3];
    full_re[3] = half_re[1] - half_im[3];
    full_im[3] = half_im[1] + half_re[3];
    if (product_pass) begin
      for (int leg = 1; leg < 4; leg++) begin
        full_re[leg] = (WIDTH+2)'(half_re[leg]);
        full_im[leg] = (WIDTH+2)'(half_im[leg]);
      end
    end
  end

  fdc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    for (int leg = 0; leg < 4; leg++) begin
      result_re[leg] <= full_re[leg];
      result_im[leg] <= full_im[leg];
    end
  end

endmodule
