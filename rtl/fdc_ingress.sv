// ============================================================================
// fdc_ingress.sv  Input sample packer and ring writer
// ============================================================================

module fdc_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         in_valid,
  input  logic [31:0]  in_data,
  output logic         in_ready,
  output logic [1:0]   ring_write_req,
  output logic [7:0]   ring_write_addr,
  output logic [127:0] ring_write_data,
  input  logic [1:0]   ring_write_grant,
  output logic         ring_window_ready,
  output logic [8:0]   ring_window_start,
  input  logic         ring_release
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic        ready_q;
  logic        capture_valid;
  logic [31:0] capture_data;

  assign in_ready = ready_q & enable & ~rst;

  always_ff @(posedge clk) begin
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= in_valid & ready_q & enable;
  end

  // capture_data loads every cycle, so the 470 ps input path carries no enable.
  always_ff @(posedge clk) begin
    capture_data <= in_data;
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             skid_write_pointer;
  logic             skid_read_pointer;
  logic [1:0][31:0] skid_data;
  logic [1:0]       skid_clk;
  logic             skid_empty;
  logic             skid_push;
  logic             skid_pop;
  logic             source_valid;
  logic [31:0]      source_data;
  logic             packer_shift;

  assign skid_empty   = (skid_count == 2'd0);
  assign source_valid = capture_valid | ~skid_empty;
  assign source_data  = skid_empty ? capture_data : skid_data[skid_read_pointer];

  // A captured sample bypasses the skid only when the skid is empty and the
  // packer takes it in the same cycle.
  assign skid_push = capture_valid & ~(skid_empty & packer_shift);
  assign skid_pop  = ~skid_empty & packer_shift;

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop)
      skid_count_next = skid_count + 2'd1;
    else if (skid_pop & ~skid_push)
      skid_count_next = skid_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count         <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer  <= 1'b0;
    end
    else begin
      skid_count <= skid_count_next;
      if (skid_push)
        skid_write_pointer <= ~skid_write_pointer;
      if (skid_pop)
        skid_read_pointer <= ~skid_read_pointer;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    fdc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[entry])
    );

    logic [31:0] data_q;

    always_ff @(posedge skid_clk[entry]) begin
      data_q <= capture_data;
    end

    assign skid_data[entry] = data_q;
  end

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------
  logic [127:0] packer_word;
  logic [2:0]   packer_count;
  logic [2:0]   packer_count_next;
  logic         packer_full;
  logic         packer_move;
  logic         packer_clk;
  logic         pending_valid;

  // Samples enter at lane 3 and shift down, so after four shifts sample 4x+i
  // sits in lane i.
  assign packer_full  = packer_count[2];
  assign packer_move  = packer_full & ~pending_valid;
  assign packer_shift = source_valid & (~packer_full | packer_move);

  always_comb begin
    packer_count_next = packer_move ? 3'd0 : packer_count;
    if (packer_shift)
      packer_count_next = packer_count_next + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      packer_count <= 3'd0;
    else
      packer_count <= packer_count_next;
  end

  fdc_clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (packer_shift),
    .test_enable (scan_en),
    .gated_clk   (packer_clk)
  );

  always_ff @(posedge packer_clk) begin
    packer_word <= {source_data, packer_word[127:32]};
  end

  // --------------------------------------------------------------------------
  // Input ready
  // --------------------------------------------------------------------------
  // Ready is decided from registered state only. The sample that may still be
  // accepted under the current ready and the one allowed by the new ready
  // both have to fit into the skid and the packer (six samples).
  logic [3:0] stored_next;

  assign stored_next = 4'(skid_count_next) + 4'(packer_count_next) + 4'(ready_q);

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= (stored_next <= 4'd5);
  end

  // --------------------------------------------------------------------------
  // Pending word
  // --------------------------------------------------------------------------
  logic [127:0] pending_word;
  logic         pending_clk;
  logic         ring_room;
  logic         ring_write;

  always_ff @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else if (packer_move)
      pending_valid <= 1'b1;
    else if (ring_write)
      pending_valid <= 1'b0;
  end

  fdc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (packer_move),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= packer_word;
  end

  // --------------------------------------------------------------------------
  // Ring writer
  // --------------------------------------------------------------------------
  // The fill is the 10-bit distance from the window start to the write
  // pointer, so a full ring (512) and an empty one (0) differ.
  logic [8:0] write_pointer;
  logic [8:0] window_start;
  logic [9:0] ring_fill;
  logic [9:0] fill_step;

  assign ring_room         = ~ring_fill[9];
  assign ring_window_ready = ring_fill[9] | ring_fill[8];
  assign ring_window_start = window_start;

  assign ring_write_req[0] = pending_valid & ring_room & ~write_pointer[0];
  assign ring_write_req[1] = pending_valid & ring_room & write_pointer[0];
  assign ring_write_addr   = write_pointer[8:1];
  assign ring_write_data   = pending_word;
  assign ring_write        = |(ring_write_req & ring_write_grant);

  // 832 and 833 are -192 and -191 modulo 1024
  always_comb begin
    case ({ring_write, ring_release})
      2'b10:   fill_step = 10'd1;
      2'b01:   fill_step = 10'd832;
      2'b11:   fill_step = 10'd833;
      default: fill_step = 10'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 9'd64;
      window_start  <= 9'd0;
      ring_fill     <= 10'd64;
    end
    else begin
      ring_fill <= ring_fill + fill_step;
      if (ring_write)
        write_pointer <= write_pointer + 9'd1;
      if (ring_release)
        window_start <= window_start + 9'd192;
    end
  end

endmodule
