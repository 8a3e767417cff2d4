// ============================================================================
// scan_shift_tb.sv  Template of the scan shift bench
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int LOAD_CYCLES  = @LOAD_CYCLES@;
  localparam int TOTAL_CYCLES = @TOTAL_CYCLES@;
  localparam int HALF_PS      = @HALF_PS@;
  localparam int DETAIL_LINES = @DETAIL_LINES@;

  // --------------------------------------------------------------------------
  // Slice in mode shift
  // --------------------------------------------------------------------------
  logic       core_clk = 1'b0;
  logic       fab_clk  = 1'b0;
  logic [7:0] scan_in  = 8'b0;
@DECLARATIONS@

  seimas_fdc dut (
@CONNECTIONS@
  );

  // --------------------------------------------------------------------------
  // Patterns and tallies
  // --------------------------------------------------------------------------
  logic [7:0] stream [TOTAL_CYCLES];
  logic [7:0] expected [TOTAL_CYCLES];
  logic [7:0] mask   [TOTAL_CYCLES];
  logic [7:0] simulated = 8'b0;
  int         scan_out_errors  [8];
  int         scan_out_checked [8];
  int         state_errors     [8];
  int         state_checked    [8];
  int         scan_out_details [8];
  int         state_details    [8];

  task automatic judge(input int chain, input int position, input logic actual, input logic value, input string name);
    state_checked[chain] += 1;
    if (actual !== value) begin
      state_errors[chain] += 1;
      if (state_details[chain] < DETAIL_LINES) begin
        $display("MISMATCH chain %0d position %0d %s holds %b, expected %b", chain, position, name, actual, value);
        state_details[chain] += 1;
      end
    end
  endtask

  // One cycle: scan_in set while both clocks are low, scan_out judged after the edge
  task automatic shift(input int cycle);
    scan_in = stream[cycle];
    #(HALF_PS);
    core_clk = 1'b1;
    fab_clk = 1'b1;
    #(HALF_PS / 2);
    for (int chain = 0; chain < 8; chain++) begin
      if (simulated[chain] && mask[cycle][chain]) begin
        scan_out_checked[chain] += 1;
        if (scan_out[chain] !== expected[cycle][chain]) begin
          scan_out_errors[chain] += 1;
          if (scan_out_details[chain] < DETAIL_LINES) begin
            $display("MISMATCH chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected[cycle][chain]);
            scan_out_details[chain] += 1;
          end
        end
      end
    end
    #(HALF_PS / 2);
    core_clk = 1'b0;
    fab_clk = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Load, state check, unload
  // --------------------------------------------------------------------------
  initial begin
    $readmemb("@WORK@/stream.mem", stream);
    $readmemb("@WORK@/expect.mem", expected);
    $readmemb("@WORK@/mask.mem", mask);
@SIMULATED@
    for (int chain = 0; chain < 8; chain++) begin
      scan_out_errors[chain] = 0;
      scan_out_checked[chain] = 0;
      state_errors[chain] = 0;
      state_checked[chain] = 0;
      scan_out_details[chain] = 0;
      state_details[chain] = 0;
    end
    #(HALF_PS);

    for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
      shift(cycle);
    end

    // Clocks stopped low, every flip-flop against its place in the chain
@JUDGEMENTS@

    for (int cycle = LOAD_CYCLES; cycle < TOTAL_CYCLES; cycle++) begin
      shift(cycle);
    end

    for (int chain = 0; chain < 8; chain++) begin
      if (simulated[chain]) begin
        $display("CHAIN %0d SCAN_OUT %0d %0d", chain, scan_out_errors[chain], scan_out_checked[chain]);
        $display("CHAIN %0d STATE %0d %0d", chain, state_errors[chain], state_checked[chain]);
      end
    end
    $display("SCAN BENCH DONE");
    $finish;
  end

endmodule
