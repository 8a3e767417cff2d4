// ============================================================================
// fdc_engine_tb.sv  Engine testbench against the model's pass dumps
// ============================================================================

module fdc_engine_tb #(
  parameter int ENGINE_WIDTH = 18
);

  localparam int MAX_BLOCKS = 8;
  localparam int PASSES     = 16;
  localparam int POINTS     = 1024;
  localparam int TIMEOUT    = 200000;

  // ==========================================================================
  // Clock, reset and engine ports
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic enable = 1'b0;
  logic busy;

  always #5 clk = ~clk;

  logic [3:0]        ws_a_req;
  logic [3:0]        ws_a_write;
  logic [3:0][7:0]   ws_a_addr;
  logic [3:0][31:0]  ws_a_wdata;
  logic [3:0][31:0]  ws_a_rdata;
  logic [3:0]        ws_b_req;
  logic [3:0]        ws_b_write;
  logic [3:0][7:0]   ws_b_addr;
  logic [3:0][31:0]  ws_b_wdata;
  logic [3:0][31:0]  ws_b_rdata;
  logic              tf_req;
  logic              tf_write;
  logic [7:0]        tf_addr;
  logic [127:0]      tf_wdata;
  logic [127:0]      tf_rdata;
  logic              tw_req;
  logic [7:0]        tw_addr;
  logic [127:0]      tw_rdata;
  logic              ts_req;
  logic [7:0]        ts_addr;
  logic [63:0]       ts_rdata;
  logic              tap_set_staged;
  logic              tap_set_index;
  logic [6:0]        tap_set_beats;
  logic              tap_set_take;
  logic              tap_set_release;
  logic [1:0]        ir_req;
  logic [7:0]        ir_addr;
  logic [127:0]      ir0_rdata;
  logic [127:0]      ir1_rdata;
  logic              ring_window_ready;
  logic [8:0]        ring_window_start;
  logic              ring_release;
  logic              or_req;
  logic [7:0]        or_addr;
  logic [127:0]      or_wdata;
  logic [127:0]      or_rdata;
  logic              or_room;
  logic [7:0]        or_region_start;
  logic              or_allocate;
  logic              or_block_done;
  logic signed [5:0] or_block_shift;

  fdc_engine #(
    .ENGINE_WIDTH (ENGINE_WIDTH)
  ) dut (
    .*
  );

  // ==========================================================================
  // Memories
  // ==========================================================================
  fdc_sram_256x32 u_ws_a_bank0 (.clk(clk), .scan_en(scan_en), .req(ws_a_req[0]), .write(ws_a_write[0]),
                                .addr(ws_a_addr[0]), .wdata(ws_a_wdata[0]), .rdata(ws_a_rdata[0]));
  fdc_sram_256x32 u_ws_a_bank1 (.clk(clk), .scan_en(scan_en), .req(ws_a_req[1]), .write(ws_a_write[1]),
                                .addr(ws_a_addr[1]), .wdata(ws_a_wdata[1]), .rdata(ws_a_rdata[1]));
  fdc_sram_256x32 u_ws_a_bank2 (.clk(clk), .scan_en(scan_en), .req(ws_a_req[2]), .write(ws_a_write[2]),
                                .addr(ws_a_addr[2]), .wdata(ws_a_wdata[2]), .rdata(ws_a_rdata[2]));
  fdc_sram_256x32 u_ws_a_bank3 (.clk(clk), .scan_en(scan_en), .req(ws_a_req[3]), .write(ws_a_write[3]),
                                .addr(ws_a_addr[3]), .wdata(ws_a_wdata[3]), .rdata(ws_a_rdata[3]));
  fdc_sram_256x32 u_ws_b_bank0 (.clk(clk), .scan_en(scan_en), .req(ws_b_req[0]), .write(ws_b_write[0]),
                                .addr(ws_b_addr[0]), .wdata(ws_b_wdata[0]), .rdata(ws_b_rdata[0]));
  fdc_sram_256x32 u_ws_b_bank1 (.clk(clk), .scan_en(scan_en), .req(ws_b_req[1]), .write(ws_b_write[1]),
                                .addr(ws_b_addr[1]), .wdata(ws_b_wdata[1]), .rdata(ws_b_rdata[1]));
  fdc_sram_256x32 u_ws_b_bank2 (.clk(clk), .scan_en(scan_en), .req(ws_b_req[2]), .write(ws_b_write[2]),
                                .addr(ws_b_addr[2]), .wdata(ws_b_wdata[2]), .rdata(ws_b_rdata[2]));
  fdc_sram_256x32 u_ws_b_bank3 (.clk(clk), .scan_en(scan_en), .req(ws_b_req[3]), .write(ws_b_write[3]),
                                .addr(ws_b_addr[3]), .wdata(ws_b_wdata[3]), .rdata(ws_b_rdata[3]));
  fdc_sram_256x128 u_tf  (.clk(clk), .scan_en(scan_en), .req(tf_req), .write(tf_write),
                          .addr(tf_addr), .wdata(tf_wdata), .rdata(tf_rdata));
  fdc_sram_256x128 u_tw  (.clk(clk), .scan_en(scan_en), .req(tw_req), .write(1'b0),
                          .addr(tw_addr), .wdata(128'd0), .rdata(tw_rdata));
  fdc_sram_256x64  u_ts  (.clk(clk), .scan_en(scan_en), .req(ts_req), .write(1'b0),
                          .addr(ts_addr), .wdata(64'd0), .rdata(ts_rdata));
  fdc_sram_256x128 u_ir0 (.clk(clk), .scan_en(scan_en), .req(ir_req[0]), .write(1'b0),
                          .addr(ir_addr), .wdata(128'd0), .rdata(ir0_rdata));
  fdc_sram_256x128 u_ir1 (.clk(clk), .scan_en(scan_en), .req(ir_req[1]), .write(1'b0),
                          .addr(ir_addr), .wdata(128'd0), .rdata(ir1_rdata));
  fdc_sram_256x128 u_or  (.clk(clk), .scan_en(scan_en), .req(or_req), .write(1'b1),
                          .addr(or_addr), .wdata(or_wdata), .rdata(or_rdata));

  function automatic logic [31:0] working_word(input int set_b, input int bank, input int address);
    case (set_b * 4 + bank)
      0:       return u_ws_a_bank0.u_macro.memory[address];
      1:       return u_ws_a_bank1.u_macro.memory[address];
      2:       return u_ws_a_bank2.u_macro.memory[address];
      3:       return u_ws_a_bank3.u_macro.memory[address];
      4:       return u_ws_b_bank0.u_macro.memory[address];
      5:       return u_ws_b_bank1.u_macro.memory[address];
      6:       return u_ws_b_bank2.u_macro.memory[address];
      default: return u_ws_b_bank3.u_macro.memory[address];
    endcase
  endfunction

  function automatic int digit_sum(input int value);
    int total;
    total = 0;
    for (int digit = 0; digit < 5; digit++)
      total += (value >> (2 * digit)) & 3;
    return total;
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================
  string       folder;
  int          block_count;
  logic [31:0] expected [MAX_BLOCKS][PASSES][POINTS];
  logic [31:0] window [MAX_BLOCKS][POINTS];
  logic [63:0] beats [MAX_BLOCKS][96];
  logic [11:0] summary [MAX_BLOCKS][18];
  string       pass_names [PASSES] = '{"T1", "T2", "T3", "T4", "T5", "F1", "F2", "F3",
                                       "F4", "F5", "P", "I1", "I2", "I3", "I4", "I5"};

  task automatic load_vectors();
    logic [31:0]  count [1];
    logic [127:0] table_words [256];
    logic [31:0]  words [POINTS];
    logic [63:0]  beat_words [96];
    logic [11:0]  summary_words [18];
    string        prefix;
    $readmemh({folder, "/blocks.hex"}, count);
    block_count = int'(count[0]);
    if (block_count > MAX_BLOCKS)
      block_count = MAX_BLOCKS;
    $readmemh({folder, "/twiddle.hex"}, table_words);
    for (int entry = 0; entry < 256; entry++)
      u_tw.u_macro.memory[entry] = table_words[entry];
    for (int block = 0; block < block_count; block++) begin
      prefix = $sformatf("%s/block%0d_", folder, block);
      $readmemh({prefix, "window.hex"}, words);
      window[block] = words;
      $readmemh({prefix, "beats.hex"}, beat_words);
      beats[block] = beat_words;
      $readmemh({prefix, "summary.hex"}, summary_words);
      summary[block] = summary_words;
      for (int pass = 0; pass < PASSES; pass++) begin
        $readmemh({prefix, pass_names[pass], ".hex"}, words);
        expected[block][pass] = words;
      end
    end
  endtask

  // ==========================================================================
  // Sources and sink around the engine
  // ==========================================================================
  int  sets_loaded;
  int  blocks_started;
  int  windows_written;
  int  regions_allocated;
  int  running_block;
  bit  stall;
  int  stall_cycles;
  int  cycle;

  // Window k starts at ring word 192k, with word j holding w = 4j to 4j + 3
  task automatic write_window(input int block);
    int first;
    first = (block == 0) ? 64 : 0;
    for (int word = first; word < 256; word++) begin
      int          ring;
      logic [127:0] value;
      ring  = (192 * block + word) % 512;
      value = {window[block][4*word+3], window[block][4*word+2],
               window[block][4*word+1], window[block][4*word]};
      if (ring % 2 == 0)
        u_ir0.u_macro.memory[ring / 2] = value;
      else
        u_ir1.u_macro.memory[ring / 2] = value;
    end
  endtask

  task automatic write_set(input int block);
    for (int beat = 0; beat < 128; beat++)
      u_ts.u_macro.memory[128 * (block % 2) + beat] = (beat < 96) ? beats[block][beat] : 64'hdead_beef_dead_beef;
  endtask

  // Everything the engine may read unwritten is filled with noise
  task automatic prepare_stream();
    for (int address = 0; address < 256; address++) begin
      u_ir0.u_macro.memory[address] = {$urandom, $urandom, $urandom, $urandom};
      u_ir1.u_macro.memory[address] = {$urandom, $urandom, $urandom, $urandom};
    end
    sets_loaded       = 0;
    blocks_started    = 0;
    windows_written   = 0;
    regions_allocated = 0;
    for (int block = 0; block < 2 && block < block_count; block++) begin
      write_window(block);
      write_set(block);
      windows_written++;
      sets_loaded++;
    end
  endtask

  assign tap_set_staged    = (sets_loaded > blocks_started);
  assign tap_set_index     = 1'(blocks_started % 2);
  assign tap_set_beats     = 7'(summary[blocks_started % MAX_BLOCKS][0]);
  assign ring_window_ready = (windows_written > blocks_started);
  assign ring_window_start = 9'((192 * blocks_started) % 512);
  assign or_region_start   = 8'((208 * regions_allocated) % 256);
  assign or_room           = ~stall;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (tap_set_take) begin
        running_block  <= blocks_started;
        blocks_started <= blocks_started + 1;
      end
      if (tap_set_release && sets_loaded < block_count) begin
        write_set(sets_loaded);
        sets_loaded <= sets_loaded + 1;
      end
      if (ring_release && windows_written < block_count) begin
        write_window(windows_written);
        windows_written <= windows_written + 1;
      end
      if (or_allocate)
        regions_allocated <= regions_allocated + 1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors;
  int checked_passes;
  int blocks_done;
  int start_cycle [$];

  task automatic check_pass(input int block, input int pass);
    int mismatches;
    mismatches = 0;
    for (int position = 0; position < POINTS; position++) begin
      logic [31:0] actual;
      int          address;
      int          bank;
      address = position / 4;
      bank    = digit_sum(position) % 4;
      if (pass == 4) begin
        logic [127:0] word;
        word   = u_tf.u_macro.memory[address];
        actual = word[32*(position%4) +: 32];
      end
      else if (pass == 15) begin
        if (position < 192)
          continue;
        begin
          logic [127:0] word;
          int           ring;
          ring   = (208 * block + (position - 192) / 4) % 256;
          word   = u_or.u_macro.memory[ring];
          actual = word[32*(position%4) +: 32];
        end
      end
      else begin
        int set_b;
        set_b  = (pass == 1 || pass == 3 || pass == 6 || pass == 8 || pass == 10
                  || pass == 12 || pass == 14) ? 1 : 0;
        actual = working_word(set_b, bank, address);
      end
      if (actual !== expected[block][pass][position]) begin
        mismatches++;
        if (mismatches <= 4)
          $display("MISMATCH block %0d %s position %0d: %08x, model %08x", block,
                   pass_names[pass], position, actual, expected[block][pass][position]);
      end
    end
    if (mismatches != 0) begin
      $display("block %0d %s: %0d mismatches", block, pass_names[pass], mismatches);
      errors++;
    end
    checked_passes++;
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      if (dut.u_sequencer.pass_advance || dut.u_sequencer.block_end) begin
        int pass;
        int exponent;
        pass     = int'(dut.u_sequencer.pass);
        exponent = int'(dut.u_sequencer.exponent);
        if (pass != 15)
          check_pass(running_block, pass);
        if (exponent != int'($signed(summary[running_block][pass+1][9:0]))) begin
          $display("MISMATCH block %0d %s exponent %0d, model %0d", running_block,
                   pass_names[pass], exponent, $signed(summary[running_block][pass+1][9:0]));
          errors++;
        end
      end
      if (or_block_done) begin
        check_pass(running_block, 15);
        if (or_block_shift != $signed(summary[running_block][17][5:0])) begin
          $display("MISMATCH block %0d D %0d, model %0d", running_block, or_block_shift,
                   $signed(summary[running_block][17][5:0]));
          errors++;
        end
        blocks_done++;
      end
      if (tap_set_take)
        start_cycle.push_back(cycle);
    end
  end

  // Output room is withheld once, late in block 1, to hold I5 back
  always @(posedge clk) begin
    if (rst) begin
      stall        <= 1'b0;
      stall_cycles <= 0;
    end
    else if (stall_cycles > 0) begin
      stall_cycles <= stall_cycles - 1;
      if (stall_cycles == 1)
        stall <= 1'b0;
    end
    else if ($test$plusargs("stall") && running_block == 1 && busy
             && dut.u_sequencer.pass == 4'd13 && dut.u_sequencer.pass_cycle == 9'd0) begin
      stall        <= 1'b1;
      stall_cycles <= 600;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic run_blocks(input int limit, input int restart_pass);
    int waited;
    waited = 0;
    while (blocks_done < limit && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
      if (restart_pass >= 0 && blocks_started == 2 && busy
          && int'(dut.u_sequencer.pass) == restart_pass)
        break;
    end
    if (waited >= TIMEOUT) begin
      $display("fdc_engine_tb: timeout after %0d blocks", blocks_done);
      errors++;
    end
  endtask

  task automatic report_period(input string label);
    int longest;
    int shortest;
    longest  = 0;
    shortest = TIMEOUT;
    for (int index = 1; index < start_cycle.size(); index++) begin
      int interval;
      interval = start_cycle[index] - start_cycle[index-1];
      if (interval > longest)
        longest = interval;
      if (interval < shortest)
        shortest = interval;
    end
    if (start_cycle.size() > 1)
      $display("fdc_engine_tb %s: block period %0d to %0d cycles over %0d starts",
               label, shortest, longest, start_cycle.size());
  endtask

  initial begin
    bit restart;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("fdc_engine_tb: no +vectors=FOLDER");
      $display("BENCH FAIL");
      $finish;
    end
    restart = $test$plusargs("restart");
    errors  = 0;
    cycle   = 0;
    load_vectors();
    prepare_stream();
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst    <= 1'b0;
    enable <= 1'b1;

    // Core reset in the middle of block 1, then the whole stream again
    if (restart && block_count > 2) begin
      run_blocks(block_count, 7);
      @(negedge clk);
      rst <= 1'b1;
      repeat (4) @(posedge clk);
      if (busy) begin
        $display("fdc_engine_tb: engine still busy in reset");
        errors++;
      end
      @(negedge clk);
      report_period("before reset");
      start_cycle.delete();
      blocks_done = 0;
      prepare_stream();
      rst <= 1'b0;
    end

    run_blocks(block_count, -1);
    repeat (20) @(posedge clk);
    report_period("run");
    $display("fdc_engine_tb E=%0d %s: %0d blocks, %0d passes checked, %0d errors",
             ENGINE_WIDTH, folder, blocks_done, checked_passes, errors);
    if (errors == 0 && blocks_done == block_count && block_count > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
