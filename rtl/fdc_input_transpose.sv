// ============================================================================
// fdc_input_transpose.sv  F1 transpose buffer for the input ring
// ============================================================================

module fdc_input_transpose (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [127:0]     ring0_rdata,
  input  logic [127:0]     ring1_rdata,
  input  logic             ring_odd,
  input  logic [3:0]       load,
  input  logic [2:0]       select,
  input  logic [3:0][1:0][3:0] lane_select,
  output logic [3:0][31:0] legs
);

  logic [127:0]      ring_word;
  logic [3:0][127:0] word;
  logic [2:0][95:0]  kept;

  assign ring_word = ring_odd ? ring1_rdata : ring0_rdata;

  // ==========================================================================
  // Group words
  // ==========================================================================
  for (genvar leg = 0; leg < 4; leg++) begin : g_word
    logic         word_clk;
    logic [127:0] held;

    fdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[leg]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= ring_word;
    end

    assign word[leg] = held;
  end

  // ==========================================================================
  // Lanes kept past the next group's word
  // ==========================================================================
  // Word q of the next group lands while butterflies q+1 to 3 still need
  // their lane of it, so those lanes are copied as butterfly q takes its own.
  // The copy is timed by the butterflies, not by the next load, which keeps
  // the last group right.
  for (genvar leg = 0; leg < 3; leg++) begin : g_kept
    localparam int LANES = 3 - leg;

    logic                kept_clk;
    logic [32*LANES-1:0] held;

    fdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (select[leg]),
      .test_enable (scan_en),
      .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
      held <= word[leg][127 -: 32*LANES];
    end

    assign kept[leg] = 96'(held);
  end

  // ==========================================================================
  // Lane select for butterfly 4m + lane
  // ==========================================================================
  // Every leg and component has its own copy of the one-hot select, which is
  // all zero outside F1 and for leg 0 of the first block.
  always_comb begin
    logic [15:0] lane_value;
    for (int leg = 0; leg < 4; leg++) begin
      for (int component = 0; component < 2; component++) begin
        legs[leg][16*component +: 16] = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (leg < 3 && lane > leg)
            lane_value = kept[leg][32*(lane-leg-1) + 16*component +: 16];
          else
            lane_value = word[leg][32*lane + 16*component +: 16];
          legs[leg][16*component +: 16] = legs[leg][16*component +: 16] | (lane_value & {16{lane_select[leg][component][lane]}});
        end
      end
    end
  end

endmodule
