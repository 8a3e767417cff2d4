// ============================================================================
// seimas_fdc_tb_ahb.sv  AHB-Lite master and fabric reset of the testbench
// ============================================================================

module seimas_fdc_tb_ahb
  import seimas_fdc_tb_pkg::*;
(
  input  logic        fab_clk,
  input  logic        armed,
  output logic        fab_rst_n = 1'b0,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // State
  // ==========================================================================

  ahb_request  requests[$];
  ahb_response responses[$];

  ahb_request  address_request;
  ahb_request  data_request;
  bit          address_active    = 1'b0;
  bit          data_active       = 1'b0;
  int          data_wait         = 0;
  longint      data_accept_edge  = 0;
  bit          error_first_seen  = 1'b0;
  int          hold_left         = 0;
  bit          release_requested = 1'b0;
  int          reset_edges       = 0;

  longint      edge_count        = 0;
  longint      release_edge      = 0;
  event        accepted;

  // Software view of CTRL.ENABLE and the time it last changed
  bit          enable_written    = 1'b0;
  realtime     enable_time       = 0.0;

  initial begin
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = 2'b00;
    hwrite    = 1'b0;
    hsize     = 3'd2;
    hwdata    = '0;
  end

  assign hready = hreadyout && hold_left == 0;

  // ==========================================================================
  // Fabric reset
  // ==========================================================================

  task automatic assert_reset();
    fab_rst_n = 1'b0;
  endtask

  // Only for a run that starts from a random state with the reset released
  task automatic start_released();
    fab_rst_n = 1'b1;
  endtask

  // The release is made at the next falling edge, together with the first
  // queued address phase, so that the slave can take it in the first cycle.
  task automatic release_reset();
    release_requested = 1'b1;
    while (release_requested)
      @(posedge fab_clk);
  endtask

  // ==========================================================================
  // Test interface
  // ==========================================================================

  task automatic post(input ahb_request request);
    requests.push_back(request);
  endtask

  task automatic collect(output ahb_response response);
    while (responses.size() == 0)
      @(negedge fab_clk);
    response = responses.pop_front();
  endtask

  task automatic transfer(input ahb_request request, output ahb_response response);
    post(request);
    collect(response);
  endtask

  // ==========================================================================
  // Sampling edge
  // ==========================================================================

  function automatic bit is_transfer(input ahb_request request);
    return request.select && request.trans[1];
  endfunction

  function automatic string describe(input ahb_request request);
    return $sformatf("%s 0x%03h size %0d sel %0d trans %0d", request.write ? "write" : "read",
                     request.address, request.size, request.select, request.trans);
  endfunction

  task automatic finish_data_phase(input bit error, input bit aborted);
    ahb_response response;
    response.request     = data_request;
    response.error       = error;
    response.aborted     = aborted;
    response.rdata       = hrdata;
    response.wait_cycles = data_wait;
    response.accept_edge = data_accept_edge;
    response.done_edge   = edge_count;
    responses.push_back(response);
    data_active = 1'b0;
    if (!aborted)
      check_timing(response);
  endtask

  // Wait states that the interface specification fixes for each response
  task automatic check_timing(input ahb_response response);
    ahb_request request;
    bit         commit;
    request = response.request;
    commit  = is_transfer(request) && request.write && request.address == TW_DATA3_ADDR
              && request.size == 3'd2;
    if (!is_transfer(request)) begin
      if (response.error || response.wait_cycles != 0)
        bench_fail($sformatf("AHB %s: no transfer, got %s after %0d wait states",
                             describe(request), response.error ? "ERROR" : "OKAY",
                             response.wait_cycles));
    end
    else if (response.error) begin
      if (response.wait_cycles != 1 && !commit)
        bench_fail($sformatf("AHB %s: ERROR after %0d wait states, 1 expected",
                             describe(request), response.wait_cycles));
    end
    else if (commit) begin
      if (response.wait_cycles > COMMIT_WAIT_LIMIT)
        bench_fail($sformatf("AHB %s: commit took %0d wait states, at most %0d allowed",
                             describe(request), response.wait_cycles, COMMIT_WAIT_LIMIT));
    end
    else if (request.write) begin
      if (response.wait_cycles != 0)
        bench_fail($sformatf("AHB %s: %0d wait states, 0 expected", describe(request),
                             response.wait_cycles));
    end
    else if (response.wait_cycles != 1) begin
      bench_fail($sformatf("AHB %s: %0d wait states, 1 expected", describe(request),
                           response.wait_cycles));
    end
  endtask

  always @(posedge fab_clk) begin
    edge_count++;

    // Reset aborts both phases
    if (!fab_rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        enable_written = 1'b0;
        enable_time    = $realtime;
      end
      if (reset_edges >= 2 && armed && (!hreadyout || hresp))
        bench_fail($sformatf("AHB: hreadyout %0d hresp %0d during the fabric reset",
                             hreadyout, hresp));
      if (data_active)
        finish_data_phase(1'b0, 1'b1);
      if (address_active) begin
        data_request = address_request;
        data_wait = 0;
        finish_data_phase(1'b0, 1'b1);
        address_active = 1'b0;
      end
    end
    else begin
      reset_edges = 0;

      // Data phase
      if (data_active) begin
        if (hreadyout) begin
          if (hresp != error_first_seen)
            bench_fail($sformatf("AHB %s: ERROR response is not two cycles long",
                                 describe(data_request)));
          if (!hresp && is_transfer(data_request) && data_request.write
              && data_request.address == CTRL_ADDR && data_request.size == 3'd2) begin
            enable_written = data_request.wdata[0];
            enable_time    = $realtime;
          end
          finish_data_phase(hresp, 1'b0);
        end
        else begin
          if (error_first_seen)
            bench_fail($sformatf("AHB %s: ERROR response is not two cycles long",
                                 describe(data_request)));
          error_first_seen = hresp;
          data_wait++;
          if (data_wait > AHB_HANG_LIMIT)
            bench_fail($sformatf("AHB %s: hreadyout low for more than %0d fab_clk cycles",
                                 describe(data_request), AHB_HANG_LIMIT));
        end
      end
      else if (armed && (!hreadyout || hresp)) begin
        bench_fail($sformatf("AHB: hreadyout %0d hresp %0d with no transfer in progress",
                             hreadyout, hresp));
      end

      // Address phase
      if (address_active && hready) begin
        data_request     = address_request;
        data_active      = 1'b1;
        data_wait        = 0;
        data_accept_edge = edge_count;
        error_first_seen = 1'b0;
        address_active   = 1'b0;
        -> accepted;
      end
    end
  end

  // ==========================================================================
  // Driving edge
  // ==========================================================================

  always @(negedge fab_clk) begin
    if (release_requested) begin
      fab_rst_n = 1'b1;
      release_requested = 1'b0;
      release_edge = edge_count;
    end

    if (data_active)
      hwdata <= data_request.write ? data_request.wdata : 32'h0;

    if (!fab_rst_n)
      hold_left = 0;
    else if (hold_left > 0)
      hold_left--;

    if (fab_rst_n && !address_active && requests.size() != 0) begin
      address_request = requests.pop_front();
      address_active  = 1'b1;
      hold_left       = address_request.hold;
    end

    if (fab_rst_n && address_active) begin
      hsel   <= address_request.select;
      haddr  <= address_request.address;
      htrans <= address_request.trans;
      hwrite <= address_request.write;
      hsize  <= address_request.size;
    end
    else begin
      hsel   <= 1'b0;
      haddr  <= '0;
      htrans <= 2'b00;
      hwrite <= 1'b0;
      hsize  <= 3'd2;
    end
  end

endmodule
