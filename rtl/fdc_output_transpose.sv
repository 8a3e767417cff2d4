// ============================================================================
// fdc_output_transpose.sv  I5 transpose buffer for the output ring
// ============================================================================

module fdc_output_transpose (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0][31:0] result,
  input  logic [3:0]       column_load,
  input  logic [1:0]       kept_load,
  input  logic [1:0]       word,
  output logic [127:0]     or_wdata
);

  logic [2:0][3:0][31:0] column;
  logic [3:1][31:0]      last;
  logic [3:2][31:0]      kept0;
  logic [31:0]           kept1;

  // ==========================================================================
  // Results of butterflies 0 to 2 of a group
  // ==========================================================================
  for (genvar lane = 0; lane < 3; lane++) begin : g_column
    logic             column_clk;
    logic [3:0][31:0] held;

    fdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_load[lane]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      held <= result;
    end

    assign column[lane] = held;
  end

  // ==========================================================================
  // Butterfly 3, whose result 0 leaves at once
  // ==========================================================================
  logic last_clk;

  fdc_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (column_load[3]),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last <= result[3:1];
  end

  // ==========================================================================
  // Results kept past the next group's columns
  // ==========================================================================
  // The next group overwrites column 0 before words 2 and 3 leave and column
  // 1 before word 3 leaves, so those results are copied as words 1 and 2 leave.
  logic kept0_clk;
  logic kept1_clk;

  fdc_clock_gate u_kept0_gate (
    .clk         (clk),
    .enable      (kept_load[0]),
    .test_enable (scan_en),
    .gated_clk   (kept0_clk)
  );

  always_ff @(posedge kept0_clk) begin
    kept0 <= column[0][3:2];
  end

  fdc_clock_gate u_kept1_gate (
    .clk         (clk),
    .enable      (kept_load[1]),
    .test_enable (scan_en),
    .gated_clk   (kept1_clk)
  );

  always_ff @(posedge kept1_clk) begin
    kept1 <= column[1][3];
  end

  // ==========================================================================
  // Ring word r of the group
  // ==========================================================================
  always_comb begin
    or_wdata[31:0]   = (word < 2'd2) ? column[0][word] : kept0[word];
    or_wdata[63:32]  = (word < 2'd3) ? column[1][word] : kept1;
    or_wdata[95:64]  = column[2][word];
    or_wdata[127:96] = (word == 2'd0) ? result[0] : last[word];
  end

endmodule
