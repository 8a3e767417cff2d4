// ============================================================================
// ICGx1_ASAP7_75t_L.sv  Behavioural model of the kit's clock gate
// ============================================================================

// For the project's own simulations only. The latch is open while CLK is low.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
