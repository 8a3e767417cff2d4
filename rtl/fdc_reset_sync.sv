// ============================================================================
// fdc_reset_sync.sv  Core reset synchronizer with scan bypass
// ============================================================================

// Assertion and release are both synchronized, so the reset and the stream
// handshakes it forces low change only after a core_clk edge. In scan mode the
// pin drives the reset directly to keep capture controllable.
module fdc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst = scan_mode ? ~rst_n_in : ~stage2;

endmodule
