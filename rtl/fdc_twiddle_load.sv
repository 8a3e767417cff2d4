// ============================================================================
// fdc_twiddle_load.sv  Core-side twiddle table loader
// ============================================================================

module fdc_twiddle_load (
  input  logic         clk,
  input  logic         rst,
  input  logic         twiddle_request,
  input  logic [7:0]   twiddle_index,
  input  logic [127:0] twiddle_entry,
  input  logic         core_idle,
  output logic         twiddle_acknowledge,
  output logic         tw_write_req,
  output logic [7:0]   tw_write_addr,
  output logic [127:0] tw_write_data,
  input  logic         tw_write_grant
);

  logic request_seen;

  fdc_sync u_sync_request (
    .clk (clk),
    .d   (twiddle_request),
    .q   (request_seen)
  );

  // Write request
  assign tw_write_req = request_seen & ~twiddle_acknowledge & core_idle & ~rst;

  // The fabric buses are masked until the synchronized request opens them,
  // so the memory port never samples them while they can change.
  assign tw_write_addr = twiddle_index & {8{tw_write_req}};
  assign tw_write_data = twiddle_entry & {128{tw_write_req}};

  // Acknowledge
  always_ff @(posedge clk) begin
    if (rst)
      twiddle_acknowledge <= 1'b0;
    else if (twiddle_acknowledge)
      twiddle_acknowledge <= request_seen;
    else
      twiddle_acknowledge <= tw_write_req & tw_write_grant;
  end

endmodule
