// ============================================================================
// fdc_regs.sv  AHB-Lite slave and fabric-domain registers
// ============================================================================

module fdc_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  input  logic         scan_en,
  output logic         enable,
  output logic         twiddle_request,
  output logic [7:0]   twiddle_index,
  output logic [127:0] twiddle_entry,
  input  logic         twiddle_acknowledge,
  input  logic         core_idle,
  input  logic         core_in_reset,
  input  logic         tap_error_toggle
);

  // ==========================================================================
  // Register offsets (haddr[4:2])
  // ==========================================================================

  localparam logic [2:0] OFFSET_CTRL     = 3'd0;
  localparam logic [2:0] OFFSET_STATUS   = 3'd1;
  localparam logic [2:0] OFFSET_INDEX    = 3'd2;
  localparam logic [2:0] OFFSET_RESERVED = 3'd3;
  localparam logic [2:0] OFFSET_DATA0    = 3'd4;
  localparam logic [2:0] OFFSET_DATA1    = 3'd5;
  localparam logic [2:0] OFFSET_DATA2    = 3'd6;
  localparam logic [2:0] OFFSET_DATA3    = 3'd7;

  // Loaded on every CTRL write, IDLE may rise 8 cycles after it
  localparam logic [2:0] SETTLE_CYCLES   = 3'd7;

  // ==========================================================================
  // Core-domain synchronizers
  // ==========================================================================

  logic acknowledge_seen;
  logic core_idle_seen;
  logic core_reset_seen;
  logic tap_toggle_seen;

  fdc_sync u_sync_acknowledge (
    .clk (clk),
    .d   (twiddle_acknowledge),
    .q   (acknowledge_seen)
  );

  fdc_sync u_sync_core_idle (
    .clk (clk),
    .d   (core_idle),
    .q   (core_idle_seen)
  );

  fdc_sync u_sync_core_reset (
    .clk (clk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  fdc_sync u_sync_tap_error (
    .clk (clk),
    .d   (tap_error_toggle),
    .q   (tap_toggle_seen)
  );

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic transfer;
  logic word_access;
  logic mapped;
  logic twiddle_blocked;
  logic start_error;
  logic start_read;
  logic start_write;
  logic start_commit;
  logic idle_next;

  // Only this decode runs from the AHB inputs, which arrive half a cycle
  // late. Register selects are decoded from phase_offset in the data phase.
  assign transfer        = hsel & hready & htrans[1];
  assign word_access     = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  assign mapped          = (haddr[11:5] == 7'd0) & (haddr[4:2] != OFFSET_RESERVED);
  assign twiddle_blocked = hwrite & haddr[4] & ~idle_next;

  // Transfer kind
  assign start_error  = transfer & ~(word_access & mapped & ~twiddle_blocked);
  assign start_read   = transfer & ~start_error & ~hwrite;
  assign start_write  = transfer & ~start_error & hwrite & (haddr[4:2] != OFFSET_DATA3);
  assign start_commit = transfer & ~start_error & hwrite & (haddr[4:2] == OFFSET_DATA3);

  // ==========================================================================
  // Data phase state
  // ==========================================================================

  logic       read_wait;
  logic       write_phase;
  logic       error_first;
  logic       commit_wait;
  logic       commit_first;
  logic       commit_done;
  logic [2:0] phase_offset;

  logic commit_ok;
  logic commit_abort;
  logic commit_hold;

  // Commit handshake. The acknowledge wins over a core reset seen in the same
  // cycle, because the core raises it only after handing the entry over.
  assign commit_ok    = commit_wait & twiddle_request & acknowledge_seen;
  assign commit_abort = commit_wait & ~commit_ok & core_reset_seen;
  assign commit_hold  = commit_wait & ~commit_ok & ~core_reset_seen;

  // Phase registers
  always_ff @(posedge clk) begin
    phase_offset <= haddr[4:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait       <= 1'b0;
      write_phase     <= 1'b0;
      error_first     <= 1'b0;
      commit_wait     <= 1'b0;
      commit_first    <= 1'b0;
      commit_done     <= 1'b0;
      twiddle_request <= 1'b0;
    end
    else begin
      read_wait       <= start_read;
      write_phase     <= start_write;
      error_first     <= start_error | commit_abort;
      commit_wait     <= start_commit | commit_hold;
      commit_first    <= start_commit;
      commit_done     <= commit_ok;
      twiddle_request <= commit_hold & (twiddle_request | ~acknowledge_seen);
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end
    else begin
      hreadyout <= ~(start_read | start_error | start_commit | commit_abort | commit_hold);
      hresp     <= start_error | commit_abort | error_first;
      hrdata    <= read_wait ? read_value : '0;
    end
  end

  // ==========================================================================
  // Write strobes
  // ==========================================================================

  logic       write_ctrl;
  logic       write_status;
  logic       write_index;
  logic [3:0] write_word;

  assign write_ctrl   = write_phase & (phase_offset == OFFSET_CTRL);
  assign write_status = write_phase & (phase_offset == OFFSET_STATUS);
  assign write_index  = write_phase & (phase_offset == OFFSET_INDEX);

  assign write_word[0] = write_phase & (phase_offset == OFFSET_DATA0);
  assign write_word[1] = write_phase & (phase_offset == OFFSET_DATA1);
  assign write_word[2] = write_phase & (phase_offset == OFFSET_DATA2);
  assign write_word[3] = commit_first;

  // ==========================================================================
  // CTRL and STATUS
  // ==========================================================================

  logic [2:0] settle_count;
  logic       status_idle;
  logic       status_core_reset;
  logic       tap_error;
  logic       tap_toggle_last;
  logic [3:0] core_reset_history;
  logic       tap_edge;

  // STATUS.IDLE is registered, so idle_next is what the next data phase will
  // see. A CTRL write clears it whatever the data.
  assign idle_next = ~enable & core_idle_seen & ~core_reset_seen & (settle_count == 3'd0) & ~write_ctrl;

  // The tap stage clears its toggle in the first core cycle after a core
  // reset. Edges are ignored from the third cycle in which the reset is seen
  // to the fourth after it, which covers that clear for a core_clk period of
  // up to two fab_clk periods, but not a drop made before the reset took
  // effect, whose edge arrives at most one cycle after the reset. The history
  // starts full out of fabric reset, so that the synchronizers flush unseen.
  assign tap_edge = (tap_toggle_seen ^ tap_toggle_last) & ~(|core_reset_history[3:1]);

  always_ff @(posedge clk) begin
    tap_toggle_last <= tap_toggle_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_reset_history <= '1;
    else
      core_reset_history <= {core_reset_history[2:0], core_reset_seen};
  end

  // Register bits. The settle count starts full out of fabric reset, which
  // clears ENABLE as a CTRL write would.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b0;
      settle_count <= SETTLE_CYCLES;
      status_idle  <= 1'b0;
      tap_error    <= 1'b0;
    end
    else begin
      if (write_ctrl) begin
        enable       <= hwdata[0];
        settle_count <= SETTLE_CYCLES;
      end
      else if (settle_count != 3'd0) begin
        settle_count <= settle_count - 3'd1;
      end
      status_idle <= idle_next;
      tap_error   <= tap_edge | (tap_error & ~(write_status & hwdata[2]));
    end
  end

  // CORE_RESET is registered beside IDLE, so that a read never shows the
  // reset of one cycle with the idle state of the cycle before.
  always_ff @(posedge clk) begin
    status_core_reset <= core_reset_seen;
  end

  // ==========================================================================
  // Twiddle holding register and index
  // ==========================================================================

  logic [3:0][31:0] entry_word;
  logic [3:0]       word_clock;
  logic             index_clock;

  // Holding words. The gates open during fabric reset so that the
  // synchronous reset reaches the gated banks.
  for (genvar word = 0; word < 4; word++) begin : g_word
    fdc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_word[word] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clock[word])
    );

    logic [31:0] word_value;

    always_ff @(posedge word_clock[word]) begin
      if (!rst_n)
        word_value <= '0;
      else
        word_value <= hwdata;
    end

    assign entry_word[word] = word_value;
  end

  // Index
  fdc_clock_gate u_gate_index (
    .clk         (clk),
    .enable      (write_index | commit_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clock)
  );

  // The increment lands at the end of the TW_DATA3 data phase, one cycle
  // after the request falls, so the index never moves under the request.
  always_ff @(posedge index_clock) begin
    if (!rst_n)
      twiddle_index <= '0;
    else if (write_index)
      twiddle_index <= hwdata[7:0];
    else
      twiddle_index <= twiddle_index + 8'd1;
  end

  assign twiddle_entry = entry_word;

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (phase_offset)
      OFFSET_CTRL:   read_value = {31'd0, enable};
      OFFSET_STATUS: read_value = {29'd0, tap_error, status_core_reset, status_idle};
      OFFSET_INDEX:  read_value = {24'd0, twiddle_index};
      OFFSET_DATA0:  read_value = entry_word[0];
      OFFSET_DATA1:  read_value = entry_word[1];
      OFFSET_DATA2:  read_value = entry_word[2];
      OFFSET_DATA3:  read_value = entry_word[3];
      default:       read_value = '0;
    endcase
  end

endmodule
