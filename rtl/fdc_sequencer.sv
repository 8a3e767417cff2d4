// ============================================================================
// fdc_sequencer.sv  Block, pass and address control of the engine
// ============================================================================

module fdc_sequencer (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                enable,
  output logic                busy,

  // Block sources and sinks
  input  logic                tap_set_staged,
  input  logic                tap_set_index,
  input  logic [6:0]          tap_set_beats,
  output logic                tap_set_take,
  output logic                tap_set_release,
  input  logic                ring_window_ready,
  input  logic [8:0]          ring_window_start,
  output logic                ring_release,
  input  logic                or_room,
  input  logic [7:0]          or_region_start,
  output logic                or_allocate,
  output logic                or_block_done,
  output logic signed [5:0]   or_block_shift,

  // Memory requests
  output logic [1:0][3:0]     bank_read,
  output logic [3:0][7:0]     bank_read_addr,
  output logic [1:0][3:0]     bank_write,
  output logic [3:0][7:0]     bank_write_addr,
  output logic                tf_read,
  output logic [7:0]          tf_read_addr,
  output logic                tf_write,
  output logic [7:0]          tf_write_addr,
  output logic                tw_req,
  output logic [7:0]          tw_addr,
  output logic                ts_req,
  output logic [7:0]          ts_addr,
  output logic [1:0]          ir_req,
  output logic [7:0]          ir_addr,
  output logic                or_req,
  output logic [7:0]          or_addr,

  // Pass configuration
  output logic                source_b,
  output logic                destination_b,
  output logic                tap_pass,
  output logic                product_pass,
  output logic                output_pass,
  output logic                inverse,
  output logic [4:0]          input_shift,
  output logic [3:0]          transfer_headroom,

  // Stage controls
  output logic                load_read,
  output logic                load_cross,
  output logic                load_shift,
  output logic                load_first,
  output logic                load_second,
  output logic                load_twiddle_word,
  output logic                load_twiddle_previous,
  output logic                multiplier_enable,
  output logic [3:0]          load_delay,
  output logic                load_round,
  output logic [3:0][1:0]     cross_select,
  output logic [3:0]          cross_zero,
  output logic [3:0]          ring_load,
  output logic                ring_odd,
  output logic [2:0]          ring_select,
  output logic [3:0][1:0][3:0] ring_lane_select,
  output logic [3:0][1:0]     shift_select,
  output logic [3:1][1:0][7:0] transfer_select,
  output logic [1:0]          write_rotate,
  output logic [3:0]          lane_valid,
  output logic [3:0]          column_load,
  output logic [1:0]          kept_load,
  output logic [1:0]          or_word,
  input  logic [14:0]         magnitude
);

  // ==========================================================================
  // Pass numbering and lengths
  // ==========================================================================
  localparam logic [3:0] PASS_T1 = 4'd0;
  localparam logic [3:0] PASS_T5 = 4'd4;
  localparam logic [3:0] PASS_F1 = 4'd5;
  localparam logic [3:0] PASS_P  = 4'd10;
  localparam logic [3:0] PASS_I1 = 4'd11;
  localparam logic [3:0] PASS_I4 = 4'd14;
  localparam logic [3:0] PASS_I5 = 4'd15;

  // Issue to write request is 12 cycles, and the next pass requests its
  // first read 3 cycles after its predecessor's last write request.
  localparam logic [8:0] LAST_ORDINARY = 9'd269;
  localparam logic [8:0] LAST_RING     = 9'd270;
  localparam logic [8:0] LAST_PRODUCT  = 9'd355;
  localparam logic [8:0] LAST_OUTPUT   = 9'd266;

  localparam int TAG_STAGES = 12;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [1:0] digit_sum(input logic [7:0] value);
    digit_sum = value[1:0] + value[3:2] + value[5:4] + value[7:6];
  endfunction

  // Address of leg `leg` of butterfly `beta` at stride digit `stride`
  function automatic logic [7:0] leg_address(input logic [7:0] beta,
                                             input logic [2:0] stride,
                                             input logic [1:0] leg);
    case (stride)
      3'd0:    leg_address = beta;
      3'd1:    leg_address = {beta[7:2], leg};
      3'd2:    leg_address = {beta[7:4], leg, beta[3:2]};
      3'd3:    leg_address = {beta[7:6], leg, beta[5:2]};
      default: leg_address = {leg, beta[7:2]};
    endcase
  endfunction

  // Forward k keeps the low digits of beta, inverse k reverses digits s to 3
  function automatic logic [7:0] twiddle_index(input logic [7:0] beta,
                                               input logic [2:0] stride,
                                               input logic       reverse);
    if (!reverse) begin
      case (stride)
        3'd0:    twiddle_index = 8'd0;
        3'd1:    twiddle_index = {beta[1:0], 6'd0};
        3'd2:    twiddle_index = {beta[3:0], 4'd0};
        3'd3:    twiddle_index = {beta[5:0], 2'd0};
        default: twiddle_index = beta;
      endcase
    end
    else begin
      case (stride)
        3'd0:    twiddle_index = {beta[1:0], beta[3:2], beta[5:4], beta[7:6]};
        3'd1:    twiddle_index = {beta[3:2], beta[5:4], beta[7:6], 2'd0};
        3'd2:    twiddle_index = {beta[5:4], beta[7:6], 4'd0};
        3'd3:    twiddle_index = {beta[7:6], 6'd0};
        default: twiddle_index = 8'd0;
      endcase
    end
  endfunction

  // Product schedule: banks read in slot t, their address offset, TF reads
  function automatic logic product_bank(input logic [1:0] bank,
                                        input logic [1:0] slot,
                                        input logic       last_group);
    if (last_group)
      product_bank = (slot == 2'd0) ? (bank != 2'd0) : (bank == 2'd0);
    else
      product_bank = (bank != slot);
  endfunction

  function automatic logic [1:0] product_offset(input logic [1:0] bank,
                                                input logic [1:0] slot);
    product_offset = (slot < bank) ? slot : slot - 2'd1;
  endfunction

  // Stride digit s and source set of each pass
  function automatic logic [2:0] pass_stride(input logic [3:0] index);
    case (index)
      4'd0, 4'd5, 4'd15: pass_stride = 3'd4;
      4'd1, 4'd6, 4'd14: pass_stride = 3'd3;
      4'd2, 4'd7, 4'd13: pass_stride = 3'd2;
      4'd3, 4'd8, 4'd12: pass_stride = 3'd1;
      default:           pass_stride = 3'd0;
    endcase
  endfunction

  function automatic logic pass_source_b(input logic [3:0] index);
    case (index)
      4'd1, 4'd3, 4'd6, 4'd8, 4'd10, 4'd12, 4'd14: pass_source_b = 1'b0;
      default:                                     pass_source_b = 1'b1;
    endcase
  endfunction

  function automatic logic transfer_read(input logic [7:0] base,
                                         input logic [1:0] slot);
    transfer_read = (slot != 2'd3) & ((base != 8'd255) | (slot == 2'd0));
  endfunction

  // ==========================================================================
  // Block and pass state
  // ==========================================================================
  logic       running;
  logic [3:0] pass;
  logic [8:0] pass_cycle;
  logic [8:0] pass_last;
  logic       pass_end;
  logic       block_start;
  logic       block_end;
  logic       pass_advance;
  logic       config_load;
  logic [3:0] pass_next;
  logic       ring_pass;
  logic       first_block;

  assign block_start = enable & ~running & ring_window_ready & tap_set_staged;

  always_comb begin
    case (pass)
      PASS_F1: pass_last = LAST_RING;
      PASS_P:  pass_last = LAST_PRODUCT;
      PASS_I5: pass_last = LAST_OUTPUT;
      default: pass_last = LAST_ORDINARY;
    endcase
  end

  // I5 waits at the end of I4 until the output ring has room
  assign pass_end     = running & (pass_cycle == pass_last);
  assign block_end    = pass_end & (pass == PASS_I5);
  assign pass_advance = pass_end & (pass != PASS_I5) & ((pass != PASS_I4) | or_room);
  assign config_load  = block_start | pass_advance;
  assign pass_next    = block_start ? PASS_T1 : pass + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      pass       <= PASS_T1;
      pass_cycle <= '0;
    end
    else if (block_start) begin
      running    <= 1'b1;
      pass       <= PASS_T1;
      pass_cycle <= '0;
    end
    else if (block_end) begin
      running    <= 1'b0;
    end
    else if (pass_advance) begin
      pass       <= pass_next;
      pass_cycle <= '0;
    end
    else if (running & ~pass_end) begin
      pass_cycle <= pass_cycle + 9'd1;
    end
  end

  assign busy = running;

  // First block after reset has zero history
  always_ff @(posedge clk) begin
    if (rst)
      first_block <= 1'b1;
    else if (pass_end & (pass == PASS_F1))
      first_block <= 1'b0;
  end

  // ==========================================================================
  // Block information
  // ==========================================================================
  logic       block_clk;
  logic       set_index;
  logic [6:0] set_beats;
  logic [8:0] window_start;

  fdc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_start),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    set_index    <= tap_set_index;
    set_beats    <= tap_set_beats;
    window_start <= ring_window_start;
  end

  // ==========================================================================
  // Headroom and exponents
  // ==========================================================================
  logic        [14:0] magnitude_all;
  logic        [3:0]  headroom;
  logic        [3:0]  headroom_next;
  logic               config_clk;
  logic signed [9:0]  exponent;
  logic signed [9:0]  exponent_transfer;

  always_comb begin
    headroom_next = 4'd15;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      if (magnitude_all[bit_index])
        headroom_next = 4'(14 - bit_index);
  end

  always_ff @(posedge clk) begin
    magnitude_all <= config_load ? '0 : (magnitude_all | magnitude);
    headroom      <= headroom_next;
  end

  fdc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // The pipeline is empty at every config load, so these stay static
  logic [2:0] stride;
  logic       transfer_pass;
  logic       butterfly_read;
  logic       twiddle_pass;

  always_ff @(posedge config_clk) begin
    stride         <= pass_stride(pass_next);
    source_b       <= pass_source_b(pass_next);
    destination_b  <= ~pass_source_b(pass_next);
    tap_pass       <= (pass_next == PASS_T1);
    ring_pass      <= (pass_next == PASS_F1);
    product_pass   <= (pass_next == PASS_P);
    output_pass    <= (pass_next == PASS_I5);
    transfer_pass  <= (pass_next == PASS_T5);
    inverse        <= (pass_next >= PASS_I1);
    butterfly_read <= (pass_next != PASS_T1) & (pass_next != PASS_F1) & (pass_next != PASS_P);
    twiddle_pass   <= (pass_next != PASS_P) & (pass_next != PASS_I5);
  end

  // Shifted-leg select, one copy per leg and component to keep its fan-out
  // off the first-half adders. The keep stops synthesis merging the copies.
  for (genvar leg = 0; leg < 4; leg++) begin : g_shift_select
    for (genvar component = 0; component < 2; component++) begin : g_component
      (* keep *)
      always_ff @(posedge config_clk) begin
        shift_select[leg][component] <= (pass_next != PASS_F1);
      end
    end
  end

  always_ff @(posedge config_clk) begin
    case (pass_next)
      // T1 and F1 start from e = 0 with a = -1 and a = -3
      PASS_T1: begin
        input_shift <= 5'd2;
        exponent    <= 10'sd1;
      end
      PASS_F1: begin
        input_shift       <= 5'd0;
        exponent          <= 10'sd3;
        transfer_headroom <= headroom;
        exponent_transfer <= exponent + 10'sd15 - signed'({6'd0, headroom});
      end
      PASS_P: begin
        input_shift <= {1'b0, headroom} + 5'd1;
        exponent    <= exponent + exponent_transfer + 10'sd2 - signed'({6'd0, headroom});
      end
      default: begin
        input_shift <= {1'b0, headroom};
        exponent    <= exponent + 10'sd3 - signed'({6'd0, headroom});
      end
    endcase
  end

  // ==========================================================================
  // Output ring region and block shift
  // ==========================================================================
  logic              region_clk;
  logic [7:0]        region_base;
  logic signed [9:0] block_shift;

  assign or_allocate = running & output_pass & (pass_cycle == 9'd0);
  assign block_shift = exponent - 10'sd25;

  fdc_clock_gate u_region_gate (
    .clk         (clk),
    .enable      (or_allocate),
    .test_enable (scan_en),
    .gated_clk   (region_clk)
  );

  // Word r of group m is region word 64r + m - 48, so the offset is taken once
  always_ff @(posedge region_clk) begin
    region_base <= or_region_start - 8'd48;
    if (block_shift < -10'sd17)
      or_block_shift <= -6'sd17;
    else if (block_shift > 10'sd16)
      or_block_shift <= 6'sd16;
    else
      or_block_shift <= block_shift[5:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      or_block_done <= 1'b0;
    else
      or_block_done <= block_end;
  end

  // ==========================================================================
  // Handshake pulses
  // ==========================================================================
  assign tap_set_take    = block_start;
  assign tap_set_release = running & tap_pass & (pass_cycle == 9'd256);
  assign ring_release    = running & ring_pass & (pass_cycle == 9'd256);

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic [7:0] product_base;
  logic [1:0] slot;
  logic       last_group;
  logic       issue_valid;
  logic [7:0] issue_index;
  logic [1:0] issue_sub;
  logic       issue_read;
  logic       issue_zero;
  logic [7:0] beta;
  logic       beat_valid;

  assign slot       = pass_cycle[1:0];
  assign last_group = (product_base == 8'd255);
  assign beta       = pass_cycle[7:0];
  assign beat_valid = (beta[7:1] < set_beats);

  always_ff @(posedge clk) begin
    if (config_load)
      product_base <= '0;
    else if (issue_valid & product_pass & (slot == 2'd3))
      product_base <= product_base + 8'd3;
  end

  // F1 tags trail the ring reads by one cycle, which brings butterfly 4m+i
  // to the first half just as the buffer completes group m
  always_comb begin
    issue_valid = 1'b0;
    issue_index = beta;
    issue_read  = 1'b1;
    issue_zero  = 1'b0;
    if (running) begin
      if (ring_pass) begin
        issue_valid = (pass_cycle >= 9'd1) & (pass_cycle <= 9'd256);
        issue_index = beta - 8'd1;
        issue_read  = 1'b0;
      end
      else if (product_pass) begin
        issue_valid = (pass_cycle < 9'd342);
        issue_index = product_base;
      end
      else begin
        issue_valid = (pass_cycle < 9'd256);
      end
      if (tap_pass) begin
        issue_read = ~beta[0] & beat_valid;
        issue_zero = ~beat_valid;
      end
    end
    issue_sub = product_pass ? slot : digit_sum(issue_index);
  end

  // Working-set reads
  always_comb begin
    bank_read = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (product_pass) begin
        bank_read_addr[bank] = product_base + 8'(product_offset(2'(bank), slot));
        bank_read[0][bank]   = issue_valid & product_bank(2'(bank), slot, last_group);
      end
      else begin
        bank_read_addr[bank]        = leg_address(beta, stride, 2'(bank) - digit_sum(beta));
        bank_read[source_b][bank]   = issue_valid & butterfly_read;
      end
    end
  end

  // Tap staging, even cycles only
  assign ts_req  = issue_valid & tap_pass & issue_read;
  assign ts_addr = {set_index, beta[7:1]};

  // Input ring, word q of group m is window word m + 64q
  logic [8:0] ring_word;
  logic       ring_read;

  assign ring_word = window_start + {1'b0, pass_cycle[1:0], pass_cycle[7:2]};
  assign ring_read = running & ring_pass & (pass_cycle < 9'd256)
                   & ~(first_block & (pass_cycle[1:0] == 2'd0));
  assign ir_req    = {ring_read & ring_word[0], ring_read & ~ring_word[0]};
  assign ir_addr   = ring_word[8:1];

  // ==========================================================================
  // Ring read pipeline
  // ==========================================================================
  logic [1:0]      ring_valid;
  logic [1:0][1:0] ring_leg;
  logic [1:0]      ring_macro;

  always_ff @(posedge clk) begin
    if (rst)
      ring_valid <= '0;
    else
      ring_valid <= {ring_valid[0], ring_read};
  end

  always_ff @(posedge clk) begin
    ring_leg   <= {ring_leg[0], pass_cycle[1:0]};
    ring_macro <= {ring_macro[0], ring_word[0]};
  end

  always_comb begin
    ring_load = '0;
    ring_load[ring_leg[1]] = ring_valid[1];
  end

  assign ring_odd = ring_macro[1];

  // ==========================================================================
  // Tag pipeline
  // ==========================================================================
  logic [TAG_STAGES-1:0]      tag_valid;
  logic [TAG_STAGES-1:0][7:0] tag_index;
  logic [TAG_STAGES-1:0][1:0] tag_sub;
  logic [1:0]                 tag_read;
  logic [2:0]                 tag_zero;
  logic                       tag_clk;

  always_ff @(posedge clk) begin
    if (rst)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[TAG_STAGES-2:0], issue_valid};
  end

  fdc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_index <= {tag_index[TAG_STAGES-2:0], issue_index};
    tag_sub   <= {tag_sub[TAG_STAGES-2:0], issue_sub};
    tag_read  <= {tag_read[0], issue_read};
    tag_zero  <= {tag_zero[1:0], issue_zero};
  end

  // ==========================================================================
  // Read stages
  // ==========================================================================
  assign load_read  = tag_valid[1] & tag_read[1];
  assign load_cross = tag_valid[2] & ~ring_pass;
  assign load_shift = tag_valid[3] & ~ring_pass;
  assign load_first = tag_valid[4];

  // T1 takes leg 0 from the tap lane and zeroes the others. An inverse pass
  // takes lane 4 - r into leg r, which swaps legs 1 and 3 and so negates a3
  // without a select in the butterfly.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (tap_pass) begin
        cross_select[lane] = {1'b0, tag_index[2][0]};
        cross_zero[lane]   = (lane != 0) | tag_zero[2];
      end
      else if (inverse) begin
        cross_select[lane] = tag_sub[2] - 2'(lane);
        cross_zero[lane]   = 1'b0;
      end
      else begin
        cross_select[lane] = tag_sub[2] + 2'(lane);
        cross_zero[lane]   = 1'b0;
      end
    end
  end

  // One-hot lane of the F1 butterfly entering the first half, decoded a
  // cycle early because it fans out to every leg ahead of the adders
  logic [3:0] ring_select_next;

  assign ring_select_next = {4{ring_pass & tag_valid[3]}} & (4'b0001 << tag_index[3][1:0]);

  always_ff @(posedge tag_clk) begin
    ring_select <= ring_select_next[2:0];
  end

  // The data select has one copy per leg and component, kept apart in
  // synthesis, and leg 0 of the first block is zeroed here. ring_select
  // only enables the clock gates of the kept lanes.
  for (genvar leg = 0; leg < 4; leg++) begin : g_lane_select
    for (genvar component = 0; component < 2; component++) begin : g_component
      (* keep *)
      always_ff @(posedge tag_clk) begin
        ring_lane_select[leg][component] <= ring_select_next & {4{(leg != 0) | ~first_block}};
      end
    end
  end

  // ==========================================================================
  // Twiddles and transfer function
  // ==========================================================================
  assign tw_req       = tag_valid[2] & twiddle_pass;
  assign tw_addr      = twiddle_index(tag_index[2], stride, inverse);
  assign tf_read      = tag_valid[2] & product_pass & transfer_read(tag_index[2], tag_sub[2]);
  assign tf_read_addr = tag_index[2] + 8'(tag_sub[2]);

  logic transfer_word_read;

  assign transfer_word_read    = product_pass & transfer_read(tag_index[4], tag_sub[4]);
  assign load_twiddle_word     = tag_valid[4] & (twiddle_pass | transfer_word_read);
  assign load_twiddle_previous = tag_valid[4] & transfer_word_read;

  // H of lane r comes from TF lane (bank - ds(address)) of the latest word
  // read, or of the word before it
  logic [3:1][2:0] transfer_select_next;

  always_comb begin
    logic [1:0] bank;
    logic [1:0] offset;
    logic [1:0] latest;
    logic [7:0] address;
    for (int lane = 1; lane < 4; lane++) begin
      bank    = tag_sub[4] + 2'(lane);
      offset  = product_offset(bank, tag_sub[4]);
      address = tag_index[4] + 8'(offset);
      if (tag_index[4] == 8'd255)
        latest = 2'd0;
      else if (tag_sub[4] == 2'd3)
        latest = 2'd2;
      else
        latest = tag_sub[4];
      transfer_select_next[lane] = {offset != latest, bank - digit_sum(address)};
    end
  end

  // The bin select is held one-hot, in one copy per lane and component, so
  // that each flip-flop drives a single 16-bit AND-OR in the twiddle path.
  // The keep stops synthesis merging the copies.
  for (genvar lane = 1; lane < 4; lane++) begin : g_transfer_select
    for (genvar component = 0; component < 2; component++) begin : g_component
      (* keep *)
      always_ff @(posedge tag_clk) begin
        transfer_select[lane][component] <= 8'b1 << transfer_select_next[lane];
      end
    end
  end

  // ==========================================================================
  // Multiplier and rounding stages
  // ==========================================================================
  assign load_second       = tag_valid[5];
  assign multiplier_enable = (|tag_valid[9:6]) & ~output_pass;
  assign load_delay        = tag_valid[9:6] & {4{~output_pass}};
  assign load_round        = tag_valid[10] & ~output_pass;

  // ==========================================================================
  // Writes
  // ==========================================================================
  logic [7:0] write_base;
  logic [1:0] write_slot;
  logic       write_last_group;

  assign write_base       = tag_index[11];
  assign write_slot       = tag_sub[11];
  assign write_last_group = (write_base == 8'd255);
  assign write_rotate     = tag_sub[11];

  always_comb begin
    bank_write = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (product_pass) begin
        bank_write_addr[bank] = write_base + 8'(product_offset(2'(bank), write_slot));
        bank_write[1][bank]   = tag_valid[11] & product_bank(2'(bank), write_slot, write_last_group);
      end
      else begin
        bank_write_addr[bank]           = leg_address(write_base, stride, 2'(bank) - write_slot);
        bank_write[destination_b][bank] = tag_valid[11] & ~transfer_pass & ~output_pass;
      end
    end
  end

  assign tf_write      = tag_valid[11] & transfer_pass;
  assign tf_write_addr = write_base;

  always_comb begin
    if (product_pass)
      lane_valid = (write_last_group & (write_slot == 2'd1)) ? 4'b1000 : 4'b1110;
    else
      lane_valid = 4'b1111;
    lane_valid = lane_valid & {4{tag_valid[11] & ~output_pass}};
  end

  // ==========================================================================
  // Output transpose control
  // ==========================================================================
  logic       group_end;
  logic [2:0] flush_word;
  logic [5:0] flush_group;
  logic [5:0] word_group;
  logic [1:0] word_number;

  assign group_end   = tag_valid[6] & output_pass & (tag_index[6][1:0] == 2'd3);
  assign column_load = {4{tag_valid[6] & output_pass}} & (4'b0001 << tag_index[6][1:0]);
  assign kept_load   = flush_word[1:0];

  always_ff @(posedge clk) begin
    if (rst)
      flush_word <= '0;
    else
      flush_word <= {flush_word[1:0], group_end};
  end

  always_ff @(posedge tag_clk) begin
    if (group_end)
      flush_group <= tag_index[6][7:2];
  end

  always_comb begin
    word_group  = flush_group;
    word_number = 2'd0;
    if (flush_word[0])
      word_number = 2'd1;
    if (flush_word[1])
      word_number = 2'd2;
    if (flush_word[2])
      word_number = 2'd3;
    if (group_end)
      word_group = tag_index[6][7:2];
  end

  // Word 0 exists only for groups 48 to 63 (w of 192 and above)
  assign or_req  = (group_end & (tag_index[6][7:6] == 2'd3)) | (|flush_word);
  assign or_addr = region_base + {word_number, word_group};
  assign or_word = word_number;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic [3:0][2:0] product_seen;
  logic [3:0][2:0] product_seen_next;

  always_comb begin
    product_seen_next = product_seen;
    for (int bank = 0; bank < 4; bank++)
      if (bank_read[0][bank])
        product_seen_next[bank][product_offset(2'(bank), slot)] = 1'b1;
  end

  // The checks start with the first reset, because the state before it is
  // arbitrary. The flag is read by the assertions alone.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      // write depth from the tabulated rule, never above 14
      if (tag_valid[11] & ~output_pass) begin
        int issue_cycle;
        int depth;
        int expected;
        if (ring_pass) begin
          issue_cycle = 4 * int'(write_base[7:2]) + 3;
          expected    = 11 + int'(write_base[1:0]);
        end
        else if (product_pass) begin
          issue_cycle = 4 * (int'(write_base) / 3) + int'(write_slot);
          expected    = 13;
        end
        else begin
          issue_cycle = int'(write_base);
          expected    = 13;
        end
        depth = int'(pass_cycle) - issue_cycle + 1;
        assert (depth == expected && depth <= 14)
          else $error("fdc_sequencer: pass %0d butterfly %0d written at depth %0d, not %0d",
                      pass, write_base, depth, expected);
      end
      if (flush_word[2]) begin
        int depth;
        depth = int'(pass_cycle) - 4 * int'(flush_group) + 1;
        assert (depth == 14)
          else $error("fdc_sequencer: I5 group %0d written at depth %0d, not 14 - i",
                      flush_group, depth);
      end

      // product pass: every bin of a group read once, no bank read twice
      if (issue_valid & product_pass) begin
        for (int bank = 0; bank < 4; bank++)
          if (bank_read[0][bank])
            assert (!product_seen[bank][product_offset(2'(bank), slot)])
              else $error("fdc_sequencer: product pass reads bank %0d address %0d twice",
                          bank, bank_read_addr[bank]);
        if (slot == 2'd3)
          assert (&product_seen_next)
            else $error("fdc_sequencer: product group at %0d missed a bin", product_base);
        if (last_group & (slot == 2'd1))
          assert ((product_seen_next[0][0] & product_seen_next[1][0]
                   & product_seen_next[2][0] & product_seen_next[3][0]))
            else $error("fdc_sequencer: last product group missed a bin");
      end
    end
  end

  // Bins read so far in the current product group
  always_ff @(posedge clk) begin
    if (rst | ~product_pass | (issue_valid & (slot == 2'd3)))
      product_seen <= '0;
    else if (issue_valid)
      product_seen <= product_seen_next;
  end

endmodule
