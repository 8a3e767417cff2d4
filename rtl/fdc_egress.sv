// ============================================================================
// fdc_egress.sv  Output ring reader, conversion and cross-fade
// ============================================================================

module fdc_egress (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  output logic              out_valid,
  output logic [31:0]       out_data,
  input  logic              out_ready,
  output logic              or_read_req,
  output logic [7:0]        or_read_addr,
  input  logic              or_read_grant,
  input  logic [127:0]      or_rdata,
  output logic              or_room,
  output logic [7:0]        or_region_start,
  input  logic              or_allocate,
  input  logic              or_block_done,
  input  logic signed [5:0] or_block_shift
);

  localparam logic [7:0] REGION_WORDS = 8'd208;
  localparam logic [8:0] ROOM_WORDS   = 9'd48;
  localparam logic [7:0] LAST_WORD    = 8'd191;

  typedef struct packed {
    logic [5:0] shift;
    logic       fade;
    logic       mix;
    logic [3:0] word;
  } word_tag_t;

  // --------------------------------------------------------------------------
  // Conversion and cross-fade arithmetic
  // --------------------------------------------------------------------------
  // The shift arrives decoded from the stage before. A left shift saturates
  // when a bit under the mask differs from the sign, or for any negative
  // component when the shift is 16. A right shift by r rounds as
  // (v >> r) + v[r-1], which equals (v + 2^(r-1)) >> r. This holds for D in
  // [-17, 16] only, the range the sequencer clamps to.
  function automatic logic [15:0] convert(input logic [15:0] component,
                                          input logic        right,
                                          input logic [4:0]  amount,
                                          input logic [14:0] mask,
                                          input logic        long_shift);
    logic signed [15:0] value;
    logic signed [15:0] quotient;
    logic signed [15:0] halved;
    logic               sign;
    logic               mismatch;
    logic        [15:0] result;
    value    = signed'(component);
    sign     = component[15];
    mismatch = |((component[14:0] ^ {15{sign}}) & mask);
    quotient = value >>> amount;
    halved   = quotient >>> 1;
    if (right)
      result = halved + 16'(quotient[0]);
    else if (sign & (mismatch | long_shift))
      result = 16'h8000;
    else if (mismatch)
      result = 16'h7fff;
    else
      result = component << amount;
    return result;
  endfunction

  // (64 * old + (new - old) * weight + 32) >> 6 equals the specified ramp,
  // because 64 * old is a multiple of the divisor, and needs one adder tree.
  // The sum wraps in 16 bits, which is exact since the true result always fits.
  // The weight is widened through a signed variable because Verilator 5.046
  // sign-extends signed'({1'b0, weight}) from bit 6 inside a size cast.
  function automatic logic [15:0] blend(input logic signed [16:0] difference,
                                        input logic        [15:0] old,
                                        input logic        [6:0]  weight);
    logic signed [7:0]  factor;
    logic signed [24:0] base;
    logic signed [24:0] total;
    factor = signed'({1'b0, weight});
    base   = 25'(signed'(old));
    total  = (base <<< 6) + difference * factor + 25'sd32;
    return total[21:6];
  endfunction

  // --------------------------------------------------------------------------
  // Block queue
  // --------------------------------------------------------------------------
  logic [1:0]      queue_valid;
  logic [1:0]      queue_readable;
  logic [1:0][7:0] queue_start;
  logic [1:0][5:0] queue_shift;
  logic [1:0]      queue_valid_next;
  logic [1:0]      queue_readable_next;
  logic [1:0][7:0] queue_start_next;
  logic [1:0][5:0] queue_shift_next;
  logic [7:0]      next_region;
  logic [8:0]      held_words;
  logic            read_granted;
  logic            read_block_end;

  assign or_region_start = next_region;
  assign or_room         = (held_words <= ROOM_WORDS);

  always_comb begin
    queue_valid_next    = queue_valid;
    queue_readable_next = queue_readable;
    queue_start_next    = queue_start;
    queue_shift_next    = queue_shift;

    // mark the oldest block still being written
    if (or_block_done) begin
      if (queue_valid[0] & ~queue_readable[0]) begin
        queue_readable_next[0] = 1'b1;
        queue_shift_next[0]    = or_block_shift;
      end
      else begin
        queue_readable_next[1] = 1'b1;
        queue_shift_next[1]    = or_block_shift;
      end
    end

    // retire the head
    if (read_block_end) begin
      queue_valid_next[0]    = queue_valid_next[1];
      queue_readable_next[0] = queue_readable_next[1];
      queue_start_next[0]    = queue_start_next[1];
      queue_shift_next[0]    = queue_shift_next[1];
      queue_valid_next[1]    = 1'b0;
      queue_readable_next[1] = 1'b0;
    end

    // allocate a region
    if (or_allocate) begin
      if (~queue_valid_next[0]) begin
        queue_valid_next[0]    = 1'b1;
        queue_readable_next[0] = 1'b0;
        queue_start_next[0]    = next_region;
      end
      else begin
        queue_valid_next[1]    = 1'b1;
        queue_readable_next[1] = 1'b0;
        queue_start_next[1]    = next_region;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid    <= 2'b00;
      queue_readable <= 2'b00;
      next_region    <= 8'd0;
      held_words     <= 9'd0;
    end
    else begin
      queue_valid    <= queue_valid_next;
      queue_readable <= queue_readable_next;
      if (or_allocate)
        next_region <= next_region + REGION_WORDS;
      held_words <= held_words + (or_allocate ? 9'(REGION_WORDS) : 9'd0) - 9'(read_granted);
    end
  end

  always_ff @(posedge clk) begin
    queue_start <= queue_start_next;
    queue_shift <= queue_shift_next;
  end

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------
  // Each block reads its words 0 to 15 interleaved with the previous block's
  // tail words 192 to 207, then its words 16 to 191. Its own tail stays held
  // for the next block.
  logic            previous_valid;
  logic [7:0]      previous_start;
  logic [5:0]      previous_shift;
  logic [7:0]      read_word;
  logic            read_tail;
  logic            read_fade;
  logic [1:0]      new_reserved;
  logic            tail_reserved;
  logic            read_credit;
  word_tag_t       read_tag;

  assign read_fade   = (read_word[7:4] == 4'd0);
  assign read_credit = read_tail ? ~tail_reserved : ~new_reserved[1];

  assign or_read_req  = queue_valid[0] & queue_readable[0] & read_credit;
  assign or_read_addr = read_tail ? previous_start + {4'b1100, read_word[3:0]}
                                  : queue_start[0] + read_word;

  assign read_granted   = or_read_req & or_read_grant;
  assign read_block_end = read_granted & ~read_tail & (read_word == LAST_WORD);

  assign read_tag.shift = read_tail ? previous_shift : queue_shift[0];
  assign read_tag.fade  = read_fade;
  assign read_tag.mix   = read_fade & previous_valid;
  assign read_tag.word  = read_word[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
      read_word      <= 8'd0;
      read_tail      <= 1'b0;
    end
    else if (read_granted) begin
      if (read_tail) begin
        read_tail <= 1'b0;
        read_word <= read_word + 8'd1;
      end
      else if (read_fade & previous_valid) begin
        read_tail <= 1'b1;
      end
      else if (read_word == LAST_WORD) begin
        read_word      <= 8'd0;
        previous_valid <= 1'b1;
      end
      else begin
        read_word <= read_word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_block_end) begin
      previous_start <= queue_start[0];
      previous_shift <= queue_shift[0];
    end
  end

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------
  // A granted read is at the macro pins one cycle later and its data is on
  // or_rdata the cycle after that, where it is written into a word buffer.
  logic            fetch1_valid;
  logic            fetch2_valid;
  logic            fetch1_tail;
  logic            fetch2_tail;
  word_tag_t       fetch1_tag;
  word_tag_t       fetch2_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch1_valid <= 1'b0;
      fetch2_valid <= 1'b0;
    end
    else begin
      fetch1_valid <= read_granted;
      fetch2_valid <= fetch1_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch1_tail <= read_tail;
    fetch1_tag  <= read_tag;
    fetch2_tail <= fetch1_tail;
    fetch2_tag  <= fetch1_tag;
  end

  // --------------------------------------------------------------------------
  // Word buffers
  // --------------------------------------------------------------------------
  // Two entries for the block's own words and one for the previous tail. A
  // read is issued only while its buffer has an entry not yet reserved. The
  // single tail entry costs about three cycles per cross-faded word.
  logic [1:0][127:0] new_word;
  word_tag_t [1:0]   new_tag;
  logic [1:0]        new_count;
  logic              new_write_pointer;
  logic              new_read_pointer;
  logic [1:0]        new_clk;
  logic [127:0]      tail_word;
  logic [5:0]        tail_shift;
  logic              tail_valid;
  logic              tail_clk;
  logic              land_new;
  logic              land_tail;
  logic              issue_new;
  logic              issue_tail;
  logic              pop_new;
  logic              pop_tail;

  assign land_new   = fetch2_valid & ~fetch2_tail;
  assign land_tail  = fetch2_valid & fetch2_tail;
  assign issue_new  = read_granted & ~read_tail;
  assign issue_tail = read_granted & read_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      new_count         <= 2'd0;
      new_reserved      <= 2'd0;
      new_write_pointer <= 1'b0;
      new_read_pointer  <= 1'b0;
      tail_valid        <= 1'b0;
      tail_reserved     <= 1'b0;
    end
    else begin
      new_count     <= new_count + 2'(land_new) - 2'(pop_new);
      new_reserved  <= new_reserved + 2'(issue_new) - 2'(pop_new);
      tail_valid    <= (tail_valid | land_tail) & ~pop_tail;
      tail_reserved <= (tail_reserved | issue_tail) & ~pop_tail;
      if (land_new)
        new_write_pointer <= ~new_write_pointer;
      if (pop_new)
        new_read_pointer <= ~new_read_pointer;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    fdc_clock_gate u_new_gate (
      .clk         (clk),
      .enable      (land_new & (new_write_pointer == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (new_clk[entry])
    );

    logic [127:0] new_word_q;
    word_tag_t    new_tag_q;

    always_ff @(posedge new_clk[entry]) begin
      new_word_q <= or_rdata;
      new_tag_q  <= fetch2_tag;
    end

    assign new_word[entry] = new_word_q;
    assign new_tag[entry]  = new_tag_q;
  end

  fdc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (land_tail),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_word  <= or_rdata;
    tail_shift <= fetch2_tag.shift;
  end

  // --------------------------------------------------------------------------
  // Serializer
  // --------------------------------------------------------------------------
  // A sample with a tail partner is issued twice, tail half first, so that
  // one pair of converters serves both. Only the 64 cross-faded samples of a
  // block take the extra cycle.
  logic              advance;
  logic [1:0]        lane;
  logic              old_issued;
  logic              old_half;
  word_tag_t         head_tag;
  logic              serial_ready;
  logic              serial_step;

  assign head_tag     = new_tag[new_read_pointer];
  assign serial_ready = (new_count != 2'd0) & (~head_tag.mix | tail_valid);
  assign serial_step  = advance & serial_ready;
  assign old_half     = head_tag.mix & ~old_issued;
  assign pop_new      = serial_step & ~old_half & (lane == 2'd3);
  assign pop_tail     = pop_new & head_tag.mix;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane       <= 2'd0;
      old_issued <= 1'b0;
    end
    else if (serial_step) begin
      old_issued <= old_half;
      if (~old_half)
        lane <= lane + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Sample pipeline
  // --------------------------------------------------------------------------
  // Four stages (lane select, conversion, difference, ramp) advance together
  // and stall only while the output skid register is full.
  logic              stage1_valid;
  logic              stage2_valid;
  logic              stage3_valid;
  logic              stage4_valid;
  logic [4:0]        stage_clk;

  logic [31:0]       stage1_sample;
  logic [5:0]        stage1_shift_next;
  logic [1:0]        stage1_right;
  logic [1:0][4:0]   stage1_amount;
  logic [1:0][14:0]  stage1_mask;
  logic [1:0]        stage1_long;
  logic              stage1_old_half;
  logic              stage1_mix;
  logic [6:0]        stage1_weight;

  logic [31:0]       stage1_converted;
  logic [31:0]       stage2_new;
  logic [31:0]       stage2_old;
  logic [6:0]        stage2_weight;

  logic signed [16:0] stage3_difference_i;
  logic signed [16:0] stage3_difference_q;
  logic [31:0]        stage3_old;
  logic [1:0][6:0]    stage3_weight;

  logic [31:0]       stage4_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end
    else if (advance) begin
      stage1_valid <= serial_ready;
      stage2_valid <= stage1_valid & ~stage1_old_half;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  fdc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (serial_step),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  fdc_clock_gate u_stage2_new_gate (
    .clk         (clk),
    .enable      (advance & stage1_valid & ~stage1_old_half),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  fdc_clock_gate u_stage2_old_gate (
    .clk         (clk),
    .enable      (advance & stage1_valid & (stage1_old_half | ~stage1_mix)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[2])
  );

  fdc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (advance & stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[3])
  );

  fdc_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (advance & stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[4])
  );

  // lane select
  // Body samples and first-block samples have no tail partner and fade
  // against zero. Body samples use weight 64, which passes the new value.
  assign stage1_shift_next = old_half ? tail_shift : head_tag.shift;

  always_ff @(posedge stage_clk[0]) begin
    stage1_sample   <= old_half ? tail_word[32*lane +: 32] : new_word[new_read_pointer][32*lane +: 32];
    stage1_old_half <= old_half;
    stage1_mix      <= head_tag.mix;
    stage1_weight   <= head_tag.fade ? {1'b0, head_tag.word, lane} : 7'd64;
  end

  // shift decode
  // Each component has its own kept copy to halve the fan-out into the
  // shifters. A right shift stores r - 1, which is ~D in five bits.
  for (genvar component = 0; component < 2; component++) begin : g_shift_decode
    (* keep *)
    always_ff @(posedge stage_clk[0]) begin
      stage1_right[component]  <= stage1_shift_next[5];
      stage1_amount[component] <= stage1_shift_next[5] ? ~stage1_shift_next[4:0] : stage1_shift_next[4:0];
      stage1_mask[component]   <= ~(15'h7fff >> stage1_shift_next[4:0]);
      stage1_long[component]   <= stage1_shift_next[4];
    end
  end

  // conversion
  // A tail half parks in stage2_old and leaves a bubble. Its sample half
  // follows in the next advance and finds it there.
  for (genvar component = 0; component < 2; component++) begin : g_convert
    assign stage1_converted[16*component +: 16] = convert(stage1_sample[16*component +: 16],
                                                          stage1_right[component],
                                                          stage1_amount[component],
                                                          stage1_mask[component],
                                                          stage1_long[component]);
  end

  always_ff @(posedge stage_clk[1]) begin
    stage2_new    <= stage1_converted;
    stage2_weight <= stage1_weight;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2_old <= stage1_old_half ? stage1_converted : 32'd0;
  end

  // difference
  always_ff @(posedge stage_clk[3]) begin
    stage3_difference_i <= 17'(signed'(stage2_new[15:0])) - 17'(signed'(stage2_old[15:0]));
    stage3_difference_q <= 17'(signed'(stage2_new[31:16])) - 17'(signed'(stage2_old[31:16]));
    stage3_old          <= stage2_old;
  end

  // The weight has a kept copy per component, one for each partial-product
  // array.
  for (genvar component = 0; component < 2; component++) begin : g_weight
    (* keep *)
    always_ff @(posedge stage_clk[3]) begin
      stage3_weight[component] <= stage2_weight;
    end
  end

  // ramp
  always_ff @(posedge stage_clk[4]) begin
    stage4_data[15:0]  <= blend(stage3_difference_i, stage3_old[15:0], stage3_weight[0]);
    stage4_data[31:16] <= blend(stage3_difference_q, stage3_old[31:16], stage3_weight[1]);
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  // out_ready drives only the last select in front of out_valid_q, out_data
  // and skid_valid, to stay inside its port budget.
  logic        out_valid_q;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_clk;
  logic        offer_valid;
  logic [31:0] offer_data;
  logic [31:0] hold_data;

  assign advance     = ~skid_valid;
  assign offer_valid = skid_valid | stage4_valid;
  assign offer_data  = skid_valid ? skid_data : stage4_data;
  assign hold_data   = out_valid_q ? out_data : offer_data;
  assign out_valid   = out_valid_q & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid  <= 1'b0;
    end
    else if (out_ready) begin
      out_valid_q <= offer_valid;
      skid_valid  <= 1'b0;
    end
    else begin
      out_valid_q <= out_valid_q | offer_valid;
      skid_valid  <= out_valid_q & offer_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= out_ready ? offer_data : hold_data;
  end

  fdc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~skid_valid & stage4_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= stage4_data;
  end

endmodule
