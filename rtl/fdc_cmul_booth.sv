// ============================================================================
// fdc_cmul_booth.sv  Radix-4 Booth recoder of a twiddle
// ============================================================================

module fdc_cmul_booth (
  input  logic [19:0] operand,
  output logic [9:0]  one,
  output logic [9:0]  two,
  output logic [9:0]  negate
);

  logic [20:0] operand_padded;

  assign operand_padded = {operand, 1'b0};

  // Bits 111 give negate with a zero magnitude. The partial product is then
  // all ones plus the negate bit, which sums to exactly zero.
  always_comb begin
    for (int digit = 0; digit < 10; digit++) begin
      one[digit]    = operand_padded[2*digit+1] ^ operand_padded[2*digit];
      two[digit]    = (operand_padded[2*digit+2] ^ operand_padded[2*digit+1])
                    & ~(operand_padded[2*digit+1] ^ operand_padded[2*digit]);
      negate[digit] = operand_padded[2*digit+2];
    end
  end

endmodule
