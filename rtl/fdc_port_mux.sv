// ============================================================================
// fdc_port_mux.sv  Fixed-priority share of one memory port
// ============================================================================

module fdc_port_mux #(
  parameter int WIDTH = 128
) (
  input  logic             primary_req,
  input  logic             primary_write,
  input  logic [7:0]       primary_addr,
  input  logic [WIDTH-1:0] primary_wdata,
  input  logic             secondary_req,
  input  logic             secondary_write,
  input  logic [7:0]       secondary_addr,
  input  logic [WIDTH-1:0] secondary_wdata,
  output logic             secondary_grant,
  output logic             memory_req,
  output logic             memory_write,
  output logic [7:0]       memory_addr,
  output logic [WIDTH-1:0] memory_wdata
);

  assign secondary_grant = ~primary_req;

  assign memory_req   = primary_req | secondary_req;
  assign memory_write = primary_req ? primary_write : secondary_write;
  assign memory_addr  = primary_req ? primary_addr  : secondary_addr;
  assign memory_wdata = primary_req ? primary_wdata : secondary_wdata;

endmodule
