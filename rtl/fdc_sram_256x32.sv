// ============================================================================
// fdc_sram_256x32.sv  Registered wrapper of the 256x32 macro
// ============================================================================

module fdc_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        wdata_clk;

  // Request registers
  always_ff @(posedge clk) begin
    req_q   <= req;
    write_q <= req & write;
    addr_q  <= addr;
  end

  // Write data, loaded only by a write
  fdc_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (req & write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wdata;
  end

  // Macro, read data taken straight from its output
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (req_q),
    .we_in   (write_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rdata)
  );

endmodule
