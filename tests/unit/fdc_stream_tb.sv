// ============================================================================
// fdc_stream_tb.sv  Unit testbench of ingress, tap stage and egress
// ============================================================================

`timescale 1ns / 100ps

module fdc_stream_tb;

  localparam int IN_OFF        = 0;
  localparam int IN_FULL       = 1;
  localparam int IN_PACED      = 2;

  localparam int MAX_BLOCKS    = 8;
  localparam int MAX_BEATS     = 1024;
  localparam int MAX_SETS      = 16;
  localparam int TIMEOUT       = 400000;

  // --------------------------------------------------------------------------
  // Clock, reset and bookkeeping
  // --------------------------------------------------------------------------
  logic clk      = 1'b0;
  logic rst      = 1'b1;
  logic scan_en  = 1'b0;
  logic enable   = 1'b1;
  int   cycle    = 0;
  int   errors   = 0;
  bit   checking = 1'b0;
  int   reset_cycles_checked = 0;
  int   enable_cycles_checked = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("fdc_stream_tb ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [31:0] sample_value(input int n);
    return 32'(n) * 32'h9e3779b1 + 32'h0005a5a5;
  endfunction

  function automatic logic [63:0] tap_value(input int n);
    return {sample_value(n + 1000003), sample_value(n ^ 32'h5555)};
  endfunction

  // --------------------------------------------------------------------------
  // Ingress and input ring
  // --------------------------------------------------------------------------
  logic              in_valid     = 1'b0;
  logic [31:0]       in_data      = '0;
  logic              in_ready;
  logic [1:0]        ring_write_req;
  logic [7:0]        ring_write_addr;
  logic [127:0]      ring_write_data;
  logic [1:0]        ring_write_grant;
  logic              ring_window_ready;
  logic [8:0]        ring_window_start;
  logic              ring_release = 1'b0;
  logic [1:0]        ir_req       = '0;
  logic [7:0]        ir_addr      = '0;
  logic [1:0][127:0] ir_rdata;
  logic [1:0]        ir_memory_req;
  logic [1:0]        ir_memory_write;
  logic [1:0][7:0]   ir_memory_addr;
  logic [1:0][127:0] ir_memory_wdata;

  fdc_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .enable            (enable),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_ready          (in_ready),
    .ring_write_req    (ring_write_req),
    .ring_write_addr   (ring_write_addr),
    .ring_write_data   (ring_write_data),
    .ring_write_grant  (ring_write_grant),
    .ring_window_ready (ring_window_ready),
    .ring_window_start (ring_window_start),
    .ring_release      (ring_release)
  );

  for (genvar half = 0; half < 2; half++) begin : g_ring
    fdc_port_mux #(
      .WIDTH (128)
    ) u_mux (
      .primary_req     (ir_req[half]),
      .primary_write   (1'b0),
      .primary_addr    (ir_addr),
      .primary_wdata   (128'b0),
      .secondary_req   (ring_write_req[half]),
      .secondary_write (1'b1),
      .secondary_addr  (ring_write_addr),
      .secondary_wdata (ring_write_data),
      .secondary_grant (ring_write_grant[half]),
      .memory_req      (ir_memory_req[half]),
      .memory_write    (ir_memory_write[half]),
      .memory_addr     (ir_memory_addr[half]),
      .memory_wdata    (ir_memory_wdata[half])
    );

    fdc_sram_256x128 u_ring (
      .clk     (clk),
      .scan_en (scan_en),
      .req     (ir_memory_req[half]),
      .write   (ir_memory_write[half]),
      .addr    (ir_memory_addr[half]),
      .wdata   (ir_memory_wdata[half]),
      .rdata   (ir_rdata[half])
    );
  end

  // --------------------------------------------------------------------------
  // Tap stage and staging memory
  // --------------------------------------------------------------------------
  logic        tap_valid       = 1'b0;
  logic        tap_last        = 1'b0;
  logic [63:0] tap_data        = '0;
  logic        tap_ready;
  logic        ts_write_req;
  logic [7:0]  ts_write_addr;
  logic [63:0] ts_write_data;
  logic        ts_write_grant;
  logic        tap_set_staged;
  logic        tap_set_index;
  logic [6:0]  tap_set_beats;
  logic        tap_set_take    = 1'b0;
  logic        tap_set_release = 1'b0;
  logic        tap_error_toggle;
  logic        ts_req          = 1'b0;
  logic [7:0]  ts_addr         = '0;
  logic [63:0] ts_rdata;
  logic        ts_memory_req;
  logic        ts_memory_write;
  logic [7:0]  ts_memory_addr;
  logic [63:0] ts_memory_wdata;

  fdc_tap_stage u_tap_stage (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .enable           (enable),
    .tap_valid        (tap_valid),
    .tap_last         (tap_last),
    .tap_data         (tap_data),
    .tap_ready        (tap_ready),
    .ts_write_req     (ts_write_req),
    .ts_write_addr    (ts_write_addr),
    .ts_write_data    (ts_write_data),
    .ts_write_grant   (ts_write_grant),
    .tap_set_staged   (tap_set_staged),
    .tap_set_index    (tap_set_index),
    .tap_set_beats    (tap_set_beats),
    .tap_set_take     (tap_set_take),
    .tap_set_release  (tap_set_release),
    .tap_error_toggle (tap_error_toggle)
  );

  fdc_port_mux #(
    .WIDTH (64)
  ) u_ts_mux (
    .primary_req     (ts_req),
    .primary_write   (1'b0),
    .primary_addr    (ts_addr),
    .primary_wdata   (64'b0),
    .secondary_req   (ts_write_req),
    .secondary_write (1'b1),
    .secondary_addr  (ts_write_addr),
    .secondary_wdata (ts_write_data),
    .secondary_grant (ts_write_grant),
    .memory_req      (ts_memory_req),
    .memory_write    (ts_memory_write),
    .memory_addr     (ts_memory_addr),
    .memory_wdata    (ts_memory_wdata)
  );

  fdc_sram_256x64 u_ts (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (ts_memory_req),
    .write   (ts_memory_write),
    .addr    (ts_memory_addr),
    .wdata   (ts_memory_wdata),
    .rdata   (ts_rdata)
  );

  // --------------------------------------------------------------------------
  // Egress and output ring
  // --------------------------------------------------------------------------
  logic               out_valid;
  logic [31:0]        out_data;
  logic               out_ready      = 1'b0;
  logic               or_read_req;
  logic [7:0]         or_read_addr;
  logic               or_read_grant;
  logic [127:0]       or_rdata;
  logic               or_room;
  logic [7:0]         or_region_start;
  logic               or_allocate    = 1'b0;
  logic               or_block_done  = 1'b0;
  logic signed [5:0]  or_block_shift = '0;
  logic               or_req         = 1'b0;
  logic [7:0]         or_addr        = '0;
  logic [127:0]       or_wdata       = '0;
  logic               or_memory_req;
  logic               or_memory_write;
  logic [7:0]         or_memory_addr;
  logic [127:0]       or_memory_wdata;

  fdc_egress u_egress (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_ready       (out_ready),
    .or_read_req     (or_read_req),
    .or_read_addr    (or_read_addr),
    .or_read_grant   (or_read_grant),
    .or_rdata        (or_rdata),
    .or_room         (or_room),
    .or_region_start (or_region_start),
    .or_allocate     (or_allocate),
    .or_block_done   (or_block_done),
    .or_block_shift  (or_block_shift)
  );

  fdc_port_mux #(
    .WIDTH (128)
  ) u_or_mux (
    .primary_req     (or_req),
    .primary_write   (1'b1),
    .primary_addr    (or_addr),
    .primary_wdata   (or_wdata),
    .secondary_req   (or_read_req),
    .secondary_write (1'b0),
    .secondary_addr  (or_read_addr),
    .secondary_wdata (128'b0),
    .secondary_grant (or_read_grant),
    .memory_req      (or_memory_req),
    .memory_write    (or_memory_write),
    .memory_addr     (or_memory_addr),
    .memory_wdata    (or_memory_wdata)
  );

  fdc_sram_256x128 u_or (
    .clk     (clk),
    .scan_en (scan_en),
    .req     (or_memory_req),
    .write   (or_memory_write),
    .addr    (or_memory_addr),
    .wdata   (or_memory_wdata),
    .rdata   (or_rdata)
  );

  // --------------------------------------------------------------------------
  // Reset and enable checks
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst) begin
      reset_cycles_checked++;
      if (in_ready | tap_ready | out_valid)
        fail($sformatf("stream handshake high in reset: in_ready %b tap_ready %b out_valid %b",
                       in_ready, tap_ready, out_valid));
    end
    if (!enable && !rst) begin
      enable_cycles_checked++;
      if (in_ready | tap_ready)
        fail("in_ready or tap_ready high while disabled");
    end
  end

  // ==========================================================================
  // Ingress model
  // ==========================================================================
  int in_mode          = IN_OFF;
  int in_count         = 0;
  int in_generated     = 0;
  int in_pace          = 0;
  int ring_words       = 0;
  int ring_released    = 0;
  int throttle_full    = 0;
  int valid_full       = 0;
  int throttle_paced   = 0;
  int valid_paced      = 0;
  int room_stalls      = 0;

  function automatic int ring_fill();
    return 64 + ring_words - 192 * ring_released;
  endfunction

  // source, paced by a sample generator so that throttling shows as backlog
  always @(negedge clk) begin
    case (in_mode)
      IN_FULL: in_generated = in_count + 1;
      IN_PACED: begin
        in_pace += 1000;
        if (in_pace >= 8650) begin
          in_pace -= 8650;
          in_generated++;
        end
      end
      default: in_generated = in_count;
    endcase
    in_valid = (in_generated > in_count);
    in_data  = sample_value(in_count);
  end

  // accepted samples, ring writes and flags
  always @(posedge clk) begin : ring_monitor
    int word;
    if (checking && !rst) begin
      if (ring_window_ready != (ring_fill() >= 256))
        fail($sformatf("ring_window_ready %b with fill %0d", ring_window_ready, ring_fill()));
      if (ring_window_start != 9'((192 * ring_released) % 512))
        fail($sformatf("ring_window_start %0d after %0d releases", ring_window_start, ring_released));

      if (in_valid && enable) begin
        if (in_mode == IN_FULL)
          valid_full++;
        if (in_mode == IN_PACED)
          valid_paced++;
        if (!in_ready && ring_fill() < 500 && in_mode == IN_FULL)
          throttle_full++;
        if (!in_ready && ring_fill() < 500 && in_mode == IN_PACED)
          throttle_paced++;
        if (!in_ready && ring_fill() >= 510)
          room_stalls++;
      end
      if (in_valid && in_ready)
        in_count++;

      if (ring_write_req[0] & ring_write_req[1])
        fail("ingress requests both ring halves");
      for (int half = 0; half < 2; half++) begin
        if (ring_write_req[half] && ring_write_grant[half]) begin
          word = (64 + ring_words) % 512;
          if (ring_fill() >= 512)
            fail($sformatf("ring write with fill %0d", ring_fill()));
          if (half != word % 2 || ring_write_addr != 8'(word / 2))
            fail($sformatf("ring word %0d written to half %0d address %0d", word, half, ring_write_addr));
          for (int lane = 0; lane < 4; lane++) begin
            if (ring_write_data[32*lane +: 32] != sample_value(4 * ring_words + lane))
              fail($sformatf("ring word %0d lane %0d holds %h, sample %0d is %h", word, lane,
                             ring_write_data[32*lane +: 32], 4 * ring_words + lane,
                             sample_value(4 * ring_words + lane)));
          end
          ring_words++;
        end
      end
      if (ring_release)
        ring_released++;
    end
  end

  // engine side: F1 reads of every window, then release
  bit ring_probe_valid [2];
  int ring_probe_block [2];
  int ring_probe_word  [2];
  int ring_probe_half  [2];
  int ring_probe_base;
  int ring_request_block;
  int ring_request_word;
  int ring_reads_checked = 0;

  always @(posedge clk) begin : ring_probe
    int n;
    if (ring_probe_valid[1] && checking) begin
      for (int lane = 0; lane < 4; lane++) begin
        n = 768 * ring_probe_block[1] - 256 + 4 * ring_probe_word[1] + lane;
        if (n >= 0 && ir_rdata[ring_probe_half[1]][32*lane +: 32] != sample_value(n))
          fail($sformatf("F1 block %0d word %0d lane %0d reads %h, sample %0d is %h",
                         ring_probe_block[1], ring_probe_word[1], lane,
                         ir_rdata[ring_probe_half[1]][32*lane +: 32], n, sample_value(n)));
      end
      ring_reads_checked++;
    end
    ring_probe_valid[1] = ring_probe_valid[0];
    ring_probe_block[1] = ring_probe_block[0];
    ring_probe_word[1]  = ring_probe_word[0];
    ring_probe_half[1]  = ring_probe_half[0];
    ring_probe_valid[0] = (ir_req != 2'b00);
    ring_probe_half[0]  = ir_req[1] ? 1 : 0;
    ring_probe_block[0] = ring_request_block;
    ring_probe_word[0]  = ring_request_word;
  end

  task automatic ring_engine(input int blocks, input int pause_block, input int pause_cycles,
                             input int paced_block);
    for (int block = 0; block < blocks; block++) begin
      if (block == pause_block) begin
        repeat (pause_cycles) @(negedge clk);
        if (ring_fill() != 512)
          fail($sformatf("ring fill %0d after the pause, expected 512", ring_fill()));
      end
      if (block == paced_block)
        in_mode = IN_PACED;
      do
        @(negedge clk);
      while (!ring_window_ready);
      if (ring_window_start != 9'((192 * block) % 512))
        fail($sformatf("block %0d window starts at %0d", block, ring_window_start));
      ring_probe_base = int'(ring_window_start);
      for (int group = 0; group < 64; group++) begin
        for (int leg = 0; leg < 4; leg++) begin
          automatic int word = (ring_probe_base + group + 64 * leg) % 512;
          ir_req              = (word % 2 == 0) ? 2'b01 : 2'b10;
          ir_addr             = 8'(word / 2);
          ring_request_block  = block;
          ring_request_word   = group + 64 * leg;
          @(negedge clk);
        end
      end
      ir_req = 2'b00;
      repeat (3) @(negedge clk);
      ring_release = 1'b1;
      @(negedge clk);
      ring_release = 1'b0;
    end
  endtask

  // ==========================================================================
  // Tap model
  // ==========================================================================
  int          beat_total      = 0;
  int          beat_sent       = 0;
  int          tap_seen        = 0;
  bit          beat_last [MAX_BEATS];
  int          set_first [MAX_SETS];
  int          set_beats [MAX_SETS];
  int          set_total       = 0;
  int          toggles_expected = 0;
  int          toggles_seen    = 0;
  logic        toggle_previous = 1'b0;
  bit          tap_free_run    = 1'b0;
  int          tap_reads_checked = 0;

  // Builds the beat stream and the sets the specification stages from it.
  task automatic tap_script(input int count, input int beats [MAX_SETS], input bit last [MAX_SETS]);
    automatic bit dropping = 1'b0;
    automatic bit first_drop = 1'b0;
    automatic int filled = 0;
    beat_total       = 0;
    beat_sent        = 0;
    tap_seen         = 0;
    set_total        = 0;
    toggles_expected = 0;
    for (int set = 0; set < count; set++) begin
      for (int beat = 0; beat < beats[set]; beat++) begin
        beat_last[beat_total] = last[set] && (beat == beats[set] - 1);
        if (dropping) begin
          if (first_drop)
            toggles_expected++;
          first_drop = 1'b0;
          if (beat_last[beat_total])
            dropping = 1'b0;
        end
        else begin
          if (filled == 0)
            set_first[set_total] = beat_total;
          filled++;
          if (beat_last[beat_total] || filled == 96) begin
            set_beats[set_total] = filled;
            set_total++;
            dropping   = !beat_last[beat_total];
            first_drop = dropping;
            filled     = 0;
          end
        end
        beat_total++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (tap_free_run) begin
      tap_valid = 1'b1;
      tap_last  = 1'b0;
      tap_data  = tap_value(cycle);
    end
    else begin
      if (beat_sent != tap_seen) begin
        tap_valid = 1'b0;
        tap_seen  = beat_sent;
      end
      if (beat_sent >= beat_total)
        tap_valid = 1'b0;
      else if (!tap_valid && $urandom_range(0, 9) != 0)
        tap_valid = 1'b1;
      tap_last = beat_last[beat_sent];
      tap_data = tap_value(beat_sent);
    end
  end

  always @(posedge clk) begin
    if (checking && !rst) begin
      if (tap_valid && tap_ready)
        beat_sent++;
      if (tap_error_toggle != toggle_previous)
        toggles_seen++;
    end
    toggle_previous = tap_error_toggle;
  end

  // engine side: take the oldest set, read it in even cycles, release it
  bit ts_probe_valid [2];
  int ts_probe_beat  [2];
  int ts_probe_set   [2];
  int ts_request_beat;
  int ts_request_set;

  always @(posedge clk) begin : ts_probe
    int beat;
    if (ts_probe_valid[1] && checking) begin
      if (ts_probe_beat[1] < set_beats[ts_probe_set[1]]) begin
        beat = set_first[ts_probe_set[1]] + ts_probe_beat[1];
        if (ts_rdata != tap_value(beat))
          fail($sformatf("set %0d beat %0d reads %h, expected %h", ts_probe_set[1],
                         ts_probe_beat[1], ts_rdata, tap_value(beat)));
        tap_reads_checked++;
      end
    end
    ts_probe_valid[1] = ts_probe_valid[0];
    ts_probe_beat[1]  = ts_probe_beat[0];
    ts_probe_set[1]   = ts_probe_set[0];
    ts_probe_valid[0] = ts_req;
    ts_probe_beat[0]  = ts_request_beat;
    ts_probe_set[0]   = ts_request_set;
  end

  task automatic tap_engine(input int long_wait_set);
    automatic logic index = 1'b0;
    automatic int   beat;
    for (int set = 0; set < set_total; set++) begin
      repeat ((set == long_wait_set) ? 900 : $urandom_range(0, 40)) @(negedge clk);
      do
        @(negedge clk);
      while (!tap_set_staged);
      if (tap_set_index != index || int'(tap_set_beats) != set_beats[set])
        fail($sformatf("set %0d staged as index %0d with %0d beats, expected index %0d with %0d",
                       set, tap_set_index, tap_set_beats, index, set_beats[set]));
      tap_set_take = 1'b1;
      @(negedge clk);
      tap_set_take = 1'b0;
      beat = 0;
      while (beat < 96) begin
        if (cycle % 2 == 0) begin
          ts_req           = 1'b1;
          ts_addr          = {index, 7'(beat)};
          ts_request_beat  = beat;
          ts_request_set   = set;
          beat++;
        end
        else begin
          ts_req = 1'b0;
        end
        @(negedge clk);
      end
      ts_req = 1'b0;
      repeat (4) @(negedge clk);
      tap_set_release = 1'b1;
      @(negedge clk);
      tap_set_release = 1'b0;
      index = ~index;
    end
  endtask

  // ==========================================================================
  // Egress model
  // ==========================================================================
  logic [31:0] block_sample [MAX_BLOCKS][208][4];
  int          block_shift  [MAX_BLOCKS];
  int          block_start  [MAX_BLOCKS];
  int          held_model   = 0;
  bit          word_live [256];
  int          read_expect [$];
  logic [31:0] out_expect  [$];
  int          out_block   [$];
  int          out_index   [$];
  int          out_count   = 0;
  int          reads_seen  = 0;
  int          hand_checked = 0;
  bit          hand_loaded  = 1'b0;
  int          out_ready_percent = 100;
  int          out_stall_at = -1;
  bit          hold_pending = 1'b0;
  logic [31:0] hold_value;

  // hand-computed outputs: block, sample index, I, Q
  int hand_block [15] = '{0,    0,     1,    1,     1,     1,    2,    2,    2,    3,   4,      4,      5,      5,     0};
  int hand_index [15] = '{64,   32,    0,    32,    81,    86,   123,  63,   124,  160, 200,    201,    100,    101,   65};
  int hand_i     [15] = '{1000, 1500,  -555, 1500,  32767, 800,  -2,   100,  -1,   0,   32767,  -32768, 16384,  1,     -1};
  int hand_q     [15] = '{-1234, -1500, 77,  -1500, -32768, -8,  2,    -100, -1,   0,   0,      -32768, -16384, 0,     32767};

  function automatic int component(input logic [31:0] sample, input int part);
    return (part == 0) ? int'(signed'(sample[15:0])) : int'(signed'(sample[31:16]));
  endfunction

  function automatic logic [31:0] pack(input int i_value, input int q_value);
    return {16'(q_value), 16'(i_value)};
  endfunction

  function automatic int convert_ref(input int value, input int shift);
    longint scaled;
    if (shift >= 0) begin
      scaled = longint'(value) * (longint'(1) << shift);
      if (scaled > 32767)
        scaled = 32767;
      if (scaled < -32768)
        scaled = -32768;
    end
    else begin
      scaled = (longint'(value) + (longint'(1) << (-shift - 1))) >>> (-shift);
    end
    return int'(scaled);
  endfunction

  function automatic logic [31:0] expected_output(input int block, input int index);
    automatic int word = index / 4;
    automatic int lane = index % 4;
    automatic int result [2];
    for (int part = 0; part < 2; part++) begin
      automatic int fresh = convert_ref(component(block_sample[block][word][lane], part), block_shift[block]);
      automatic int old   = 0;
      if (block > 0)
        old = convert_ref(component(block_sample[block - 1][192 + word][lane], part), block_shift[block - 1]);
      if (index < 64)
        result[part] = (old * (64 - index) + fresh * index + 32) >>> 6;
      else
        result[part] = fresh;
    end
    return pack(result[0], result[1]);
  endfunction

  function automatic logic [15:0] random_component();
    case ($urandom_range(0, 9))
      0:       return 16'h7fff;
      1:       return 16'h8000;
      2:       return 16'(($urandom_range(0, 6)) - 3);
      3, 4:    return 16'($urandom);
      default: return 16'(int'($urandom_range(0, 2000)) - 1000);
    endcase
  endfunction

  task automatic make_blocks(input int blocks, input bit with_hand_values);
    automatic int shifts [8] = '{0, 3, -2, -17, 16, -1, 5, -9};
    for (int block = 0; block < blocks; block++) begin
      block_shift[block] = shifts[block];
      for (int word = 0; word < 208; word++)
        for (int lane = 0; lane < 4; lane++)
          block_sample[block][word][lane] = {random_component(), random_component()};
    end
    hand_loaded = with_hand_values;
    if (with_hand_values) begin
      block_sample[0][16][0]  = pack(1000, -1234);
      block_sample[0][16][1]  = pack(-1, 32767);
      block_sample[0][8][0]   = pack(3000, -3000);
      block_sample[0][192][0] = pack(-555, 77);
      block_sample[0][200][0] = pack(1000, -1000);
      block_sample[1][8][0]   = pack(250, -250);
      block_sample[1][20][1]  = pack(5000, -4097);
      block_sample[1][21][2]  = pack(100, -1);
      block_sample[1][207][3] = pack(10, -10);
      block_sample[2][15][3]  = pack(400, -400);
      block_sample[2][30][3]  = pack(-7, 6);
      block_sample[2][31][0]  = pack(-6, -5);
      block_sample[3][40][0]  = pack(32767, -32768);
      block_sample[4][50][0]  = pack(1, 0);
      block_sample[4][50][1]  = pack(-1, -1);
      block_sample[5][25][0]  = pack(32767, -32768);
      block_sample[5][25][1]  = pack(1, -1);
    end
  endtask

  // out_ready pattern, with an optional long stall
  always @(negedge clk) begin
    if (out_stall_at >= 0 && cycle >= out_stall_at && cycle < out_stall_at + 1500)
      out_ready = 1'b0;
    else
      out_ready = ($urandom_range(1, 100) <= out_ready_percent);
  end

  // room, read order, output values and hold under back-pressure
  always @(posedge clk) begin
    if (checking && !rst) begin
      if (or_room != (held_model <= 48))
        fail($sformatf("or_room %b with %0d words held", or_room, held_model));
      if (or_allocate)
        held_model += 208;
      if (or_read_req && or_read_grant) begin
        reads_seen++;
        held_model--;
        if (read_expect.size() == 0)
          fail($sformatf("unexpected output ring read at %0d", or_read_addr));
        else if (int'(or_read_addr) != read_expect[0])
          fail($sformatf("output ring read at %0d, expected %0d", or_read_addr, read_expect[0]));
        else
          void'(read_expect.pop_front());
        if (!word_live[or_read_addr])
          fail($sformatf("output ring word %0d read but not written", or_read_addr));
        word_live[or_read_addr] = 1'b0;
      end

      if (hold_pending && (!out_valid || out_data != hold_value))
        fail("out_valid or out_data changed under back-pressure");
      hold_pending = out_valid && !out_ready;
      hold_value   = out_data;

      if (out_valid && out_ready) begin
        if (out_expect.size() == 0) begin
          fail("unexpected output sample");
        end
        else begin
          if (out_data != out_expect[0])
            fail($sformatf("block %0d sample %0d is %h, expected %h", out_block[0], out_index[0],
                           out_data, out_expect[0]));
          for (int entry = 0; entry < 15; entry++) begin
            if (hand_loaded && hand_block[entry] == out_block[0] && hand_index[entry] == out_index[0]) begin
              hand_checked++;
              if (out_data != pack(hand_i[entry], hand_q[entry]))
                fail($sformatf("block %0d sample %0d is %h, hand value %h", out_block[0],
                               out_index[0], out_data, pack(hand_i[entry], hand_q[entry])));
            end
          end
          void'(out_expect.pop_front());
          void'(out_block.pop_front());
          void'(out_index.pop_front());
          out_count++;
        end
      end
    end
  end

  // engine side: I5 writes of every block, then done with its shift
  task automatic i5_engine(input int blocks, input int first);
    for (int block = 0; block < blocks; block++) begin
      do
        @(negedge clk);
      while (!or_room);
      if (int'(or_region_start) != (208 * (first + block)) % 256)
        fail($sformatf("block %0d region starts at %0d", block, or_region_start));
      block_start[block] = int'(or_region_start);
      or_allocate = 1'b1;
      @(negedge clk);
      or_allocate = 1'b0;
      for (int word = 0; word < 208; word++) begin
        automatic int address = (block_start[block] + word) % 256;
        if ($urandom_range(0, 3) == 0)
          @(negedge clk);
        if (word_live[address])
          fail($sformatf("I5 of block %0d overwrites unread word %0d", block, address));
        word_live[address] = 1'b1;
        or_req   = 1'b1;
        or_addr  = 8'(address);
        or_wdata = {block_sample[block][word][3], block_sample[block][word][2],
                    block_sample[block][word][1], block_sample[block][word][0]};
        @(negedge clk);
        or_req = 1'b0;
      end
      @(negedge clk);
      for (int word = 0; word < 16; word++) begin
        read_expect.push_back((block_start[block] + word) % 256);
        if (block > 0)
          read_expect.push_back((block_start[block - 1] + 192 + word) % 256);
      end
      for (int word = 16; word < 192; word++)
        read_expect.push_back((block_start[block] + word) % 256);
      for (int index = 0; index < 768; index++) begin
        out_expect.push_back(expected_output(block, index));
        out_block.push_back(block);
        out_index.push_back(index);
      end
      or_block_done  = 1'b1;
      or_block_shift = 6'(block_shift[block]);
      @(negedge clk);
      or_block_done  = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic clear_models();
    in_mode       = IN_OFF;
    in_count      = 0;
    in_generated  = 0;
    ring_words    = 0;
    ring_released = 0;
    held_model    = 0;
    toggles_seen  = 0;
    out_count     = 0;
    reads_seen    = 0;
    hold_pending  = 1'b0;
    read_expect.delete();
    out_expect.delete();
    out_block.delete();
    out_index.delete();
    for (int address = 0; address < 256; address++)
      word_live[address] = 1'b0;
  endtask

  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    clear_models();
    rst = 1'b0;
  endtask

  task automatic wait_outputs();
    while (out_expect.size() != 0)
      @(negedge clk);
    repeat (20) @(negedge clk);
  endtask

  initial begin : run
    int script_beats [MAX_SETS];
    bit script_last  [MAX_SETS];
    int second_beats [MAX_SETS];
    bit second_last  [MAX_SETS];
    int epoch_one_sets;
    int epoch_one_toggles;

    script_beats = '{5, 1, 96, 100, 96, 3, 17, 2, 40, 1, 0, 0, 0, 0, 0, 0};
    script_last  = '{1, 1, 1,  1,   0,  1, 1,  1, 1,  1, 0, 0, 0, 0, 0, 0};
    second_beats = '{3, 7, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    second_last  = '{1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};

    // held reset with every source active
    in_mode           = IN_FULL;
    tap_free_run      = 1'b1;
    out_ready_percent = 100;
    repeat (12) @(negedge clk);
    tap_free_run = 1'b0;
    apply_reset(2);

    // epoch one
    make_blocks(8, 1'b1);
    tap_script(10, script_beats, script_last);
    checking          = 1'b1;
    in_mode           = IN_FULL;
    out_ready_percent = 70;
    out_stall_at      = 9000;
    fork
      ring_engine(14, 5, 2500, 9);
      tap_engine(2);
      begin
        i5_engine(8, 0);
        wait_outputs();
      end
      begin
        repeat (4000) @(negedge clk);
        enable = 1'b0;
        repeat (200) @(negedge clk);
        enable = 1'b1;
      end
    join
    while (beat_sent < beat_total)
      @(negedge clk);
    repeat (20) @(negedge clk);
    if (toggles_seen != toggles_expected)
      fail($sformatf("tap_error_toggle changed %0d times, expected %0d", toggles_seen, toggles_expected));
    if (out_count != 8 * 768 || reads_seen != 192 + 7 * 208)
      fail($sformatf("egress gave %0d samples from %0d reads", out_count, reads_seen));
    $display("fdc_stream_tb epoch 1: %0d samples in, %0d ring words, %0d F1 reads, %0d tap sets, %0d toggles",
             in_count, ring_words, ring_reads_checked, set_total, toggles_seen);
    $display("fdc_stream_tb epoch 1: throttled %0d of %0d cycles at full rate, %0d of %0d paced, %0d stalled on a full ring",
             throttle_full, valid_full, throttle_paced, valid_paced, room_stalls);
    $display("fdc_stream_tb epoch 1: %0d output samples, %0d hand values, %0d tap beats read back",
             out_count, hand_checked, tap_reads_checked);
    if (throttle_paced != 0)
      fail("ingress throttled at 122.88 MS/s");
    if (throttle_full * 100 > valid_full)
      fail("ingress throttled in more than 1% of cycles at one sample per cycle");
    if (room_stalls < 500)
      fail("the full-ring case was not reached");
    if (hand_checked != 15)
      fail($sformatf("%0d of 15 hand values checked", hand_checked));
    epoch_one_sets    = set_total;
    epoch_one_toggles = toggles_seen;

    // reset in the middle of all three streams
    checking          = 1'b0;
    in_mode           = IN_FULL;
    tap_free_run      = 1'b1;
    out_ready_percent = 50;
    out_stall_at      = -1;
    make_blocks(2, 1'b0);
    fork
      i5_engine(1, 8);
    join_none
    while (!out_valid)
      @(negedge clk);
    repeat (30) @(negedge clk);
    tap_free_run = 1'b0;
    apply_reset(6);
    or_req        = 1'b0;
    or_allocate   = 1'b0;
    or_block_done = 1'b0;

    // epoch two, a fresh stream after the reset
    make_blocks(2, 1'b0);
    tap_script(2, second_beats, second_last);
    checking          = 1'b1;
    in_mode           = IN_FULL;
    out_ready_percent = 100;
    fork
      ring_engine(2, -1, 0, -1);
      tap_engine(-1);
      begin
        i5_engine(2, 0);
        wait_outputs();
      end
    join
    if (out_count != 2 * 768)
      fail($sformatf("epoch 2 egress gave %0d samples", out_count));
    $display("fdc_stream_tb epoch 2: %0d samples in, %0d ring words, %0d tap sets, %0d output samples",
             in_count, ring_words, set_total, out_count);
    $display("fdc_stream_tb: %0d reset cycles and %0d disabled cycles checked",
             reset_cycles_checked, enable_cycles_checked);
    if (epoch_one_sets != 9 || epoch_one_toggles != 2 || set_total != 2)
      fail("tap framing did not give the scripted sets");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    wait (cycle >= TIMEOUT);
    fail("timeout");
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
