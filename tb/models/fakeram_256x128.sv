// ============================================================================
// fakeram_256x128.sv  Behavioural model of the fakeram_256x128 macro
// ============================================================================

// Reads return the old word on a write, and an access with ce_in low leaves
// rd_out unknown, as the kit's model does. Writes replace the word.
module fakeram_256x128 (
  output logic [128-1:0] rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [128-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [128-1:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
