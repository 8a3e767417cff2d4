// ============================================================================
// fdc_control_tb.sv  Unit testbench for fdc_regs and fdc_twiddle_load
// ============================================================================

module fdc_control_tb;

  // ==========================================================================
  // Clocks, resets and constants
  // ==========================================================================

  localparam longint FAB_PERIOD = 2500;
  localparam longint FAB_HALF   = 1250;
  localparam longint CORE_HIGH  = 470;
  localparam longint CORE_LOW   = 471;
  localparam int     HANG_CYCLES  = 40;
  localparam int     COMMIT_LIMIT = 12;
  localparam int     MAX_IDS      = 8192;

  localparam logic [11:0] CTRL     = 12'h000;
  localparam logic [11:0] STATUS   = 12'h004;
  localparam logic [11:0] TW_INDEX = 12'h008;
  localparam logic [11:0] TW_DATA0 = 12'h010;
  localparam logic [11:0] TW_DATA1 = 12'h014;
  localparam logic [11:0] TW_DATA2 = 12'h018;
  localparam logic [11:0] TW_DATA3 = 12'h01C;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_DROPPED = 2;
  localparam int RESP_IGNORED = 3;

  logic fab_clk    = 1'b0;
  logic core_clk   = 1'b0;
  logic fab_rst_n  = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en    = 1'b0;
  logic scan_mode  = 1'b0;

  always #(FAB_HALF) fab_clk = ~fab_clk;

  initial begin
    #(CORE_LOW);
    forever begin
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_LOW);
    end
  end

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  logic         hsel   = 1'b0;
  logic [11:0]  haddr  = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize  = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hready_block = 1'b0;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;

  logic         enable;
  logic         twiddle_request;
  logic [7:0]   twiddle_index;
  logic [127:0] twiddle_entry;
  logic         twiddle_acknowledge;
  logic         core_idle;
  logic         rst;
  logic         tap_error_toggle = 1'b0;

  assign hready = hreadyout & ~hready_block;

  fdc_regs u_regs (
    .clk                 (fab_clk),
    .rst_n               (fab_rst_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hrdata              (hrdata),
    .hresp               (hresp),
    .scan_en             (scan_en),
    .enable              (enable),
    .twiddle_request     (twiddle_request),
    .twiddle_index       (twiddle_index),
    .twiddle_entry       (twiddle_entry),
    .twiddle_acknowledge (twiddle_acknowledge),
    .core_idle           (core_idle),
    .core_in_reset       (rst),
    .tap_error_toggle    (tap_error_toggle)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic         enable_core;
  logic         engine_busy  = 1'b0;
  int           busy_count   = 0;
  logic         block_pending = 1'b0;
  int           block_cycles = 200;
  logic         contention   = 1'b0;
  logic         primary_req  = 1'b0;
  logic         tw_write_req;
  logic [7:0]   tw_write_addr;
  logic [127:0] tw_write_data;
  logic         tw_write_grant;

  fdc_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  fdc_sync u_sync_enable (
    .clk (core_clk),
    .d   (enable),
    .q   (enable_core)
  );

  assign core_idle      = ~enable_core & ~engine_busy;
  assign tw_write_grant = ~primary_req;

  fdc_twiddle_load u_twiddle_load (
    .clk                 (core_clk),
    .rst                 (rst),
    .twiddle_request     (twiddle_request),
    .twiddle_index       (twiddle_index),
    .twiddle_entry       (twiddle_entry),
    .core_idle           (core_idle),
    .twiddle_acknowledge (twiddle_acknowledge),
    .tw_write_req        (tw_write_req),
    .tw_write_addr       (tw_write_addr),
    .tw_write_data       (tw_write_data),
    .tw_write_grant      (tw_write_grant)
  );

  // Engine stand-in
  always @(posedge core_clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      busy_count  <= 0;
    end
    else if (!engine_busy && enable_core && block_pending) begin
      engine_busy <= 1'b1;
      busy_count  <= block_cycles;
    end
    else if (engine_busy) begin
      busy_count  <= busy_count - 1;
      engine_busy <= (busy_count != 1);
    end
  end

  // Primary side of the twiddle port, only for the retry test
  always @(posedge core_clk) begin
    primary_req <= contention & ($urandom_range(0, 2) != 0);
  end

  // Twiddle wrapper stand-in
  logic         memory_req   = 1'b0;
  logic         memory_write = 1'b0;
  logic [7:0]   memory_addr  = '0;
  logic [127:0] memory_wdata = '0;
  logic [127:0] memory_rdata;
  int           memory_writes = 0;

  always @(posedge core_clk) begin
    memory_req   <= primary_req | tw_write_req;
    memory_write <= ~primary_req & tw_write_req;
    memory_addr  <= primary_req ? 8'd0 : tw_write_addr;
    if (~primary_req & tw_write_req)
      memory_wdata <= tw_write_data;
  end

  fakeram_256x128 u_macro (
    .rd_out  (memory_rdata),
    .addr_in (memory_addr),
    .we_in   (memory_write),
    .wd_in   (memory_wdata),
    .clk     (core_clk),
    .ce_in   (memory_req)
  );

  always @(posedge core_clk) begin
    if (memory_req && memory_write)
      memory_writes <= memory_writes + 1;
  end

  // Tap stage toggle stand-in, cleared by the core reset
  int tap_events_requested = 0;
  int tap_events_done      = 0;

  always @(posedge core_clk) begin
    if (rst) begin
      tap_error_toggle <= 1'b0;
      tap_events_done  <= tap_events_requested;
    end
    else if (tap_events_done != tap_events_requested) begin
      tap_error_toggle <= ~tap_error_toggle;
      tap_events_done  <= tap_events_done + 1;
    end
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40)
        $display("FAIL at %0t ps: %s", $time, message);
    end
  endtask

  task automatic finish_bench();
    $display("fdc_control_tb: %0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  longint fab_cycle = 0;

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Inputs change at the falling edge, which is also the 1,250 ps input delay
  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [1:0]  trans;
    logic        select;
    logic [7:0]  gap;
    logic [7:0]  blocked;
    logic [12:0] id;
  } transfer_t;

  transfer_t queue [MAX_IDS];
  int        queue_head = 0;
  int        queue_tail = 0;
  transfer_t data_transfer;
  bit        data_active = 1'b0;
  int        data_waits  = 0;
  int        next_id     = 0;

  bit          done           [MAX_IDS];
  int          response       [MAX_IDS];
  logic [31:0] read_data      [MAX_IDS];
  int          waits          [MAX_IDS];
  longint      accepted_cycle [MAX_IDS];
  longint      accepted_time  [MAX_IDS];

  logic   reset_sampled   = 1'b0;
  logic   fab_reset_drive = 1'b0;
  logic   last_ready      = 1'b1;
  logic   last_resp       = 1'b0;
  longint ctrl_write_edge = -100;
  longint release_edge    = -1;

  always @(negedge fab_clk) begin
    logic ready_now;
    logic resp_now;
    logic was_active;
    transfer_t head;

    ready_now  = hreadyout;
    resp_now   = hresp;
    was_active = data_active;

    // Write data for the current data phase
    hwdata = data_active ? data_transfer.wdata : $urandom();

    // Response of this cycle
    if (!reset_sampled) begin
      check(ready_now && !resp_now, "hreadyout 1 and hresp 0 in fabric reset");
      if (data_active) begin
        done[data_transfer.id]     = 1'b1;
        response[data_transfer.id] = RESP_DROPPED;
        data_active                = 1'b0;
      end
    end
    else begin
      if (last_resp && !last_ready)
        check(resp_now && ready_now, "second ERROR cycle follows the first");
      if (resp_now && ready_now)
        check(last_resp && !last_ready, "ERROR completes only after its first cycle");
      if (!data_active)
        check(ready_now && !resp_now, "no response without a data phase");
      if (data_active) begin
        if (ready_now) begin
          done[data_transfer.id]      = 1'b1;
          response[data_transfer.id]  = resp_now ? RESP_ERROR : RESP_OKAY;
          read_data[data_transfer.id] = hrdata;
          waits[data_transfer.id]     = data_waits;
          if (!resp_now && data_transfer.write && data_transfer.addr == CTRL && data_transfer.size == 3'd2)
            ctrl_write_edge = fab_cycle + 1;
          data_active = 1'b0;
        end
        else begin
          data_waits++;
          if (data_waits > HANG_CYCLES) begin
            check(1'b0, $sformatf("data phase of transfer %0d at 0x%03h hangs", data_transfer.id, data_transfer.addr));
            finish_bench();
          end
        end
      end
    end
    last_ready = ready_now;
    last_resp  = resp_now;

    // Fabric reset, timed like the AHB inputs
    if (fab_reset_drive && !fab_rst_n)
      release_edge = fab_cycle + 1;
    fab_rst_n     = fab_reset_drive;
    reset_sampled = fab_reset_drive;

    // Address phase for the next edge
    hsel         = 1'b0;
    htrans       = 2'b00;
    haddr        = 12'($urandom());
    hwrite       = 1'($urandom());
    hsize        = 3'($urandom());
    hready_block = 1'b0;
    if (fab_reset_drive && queue_head != queue_tail) begin
      head = queue[queue_head];
      // Another slave holding hready low is only modelled between our own
      // data phases, as an interconnect would do it.
      if (head.gap != 0) begin
        if (ready_now)
          head.gap = head.gap - 8'd1;
        queue[queue_head] = head;
      end
      else if (head.blocked != 0 && was_active) begin
        hsel = 1'b0;
      end
      else begin
        hsel         = head.select;
        htrans       = head.trans;
        haddr        = head.addr;
        hwrite       = head.write;
        hsize        = head.size;
        hready_block = (head.blocked != 0);
        if (ready_now && head.blocked != 0) begin
          head.blocked      = head.blocked - 8'd1;
          queue[queue_head] = head;
        end
        else if (ready_now) begin
          queue_head = (queue_head + 1) % MAX_IDS;
          accepted_cycle[head.id] = fab_cycle + 1;
          accepted_time[head.id]  = $time + FAB_HALF;
          if (head.select && head.trans[1]) begin
            data_transfer = head;
            data_active   = 1'b1;
            data_waits    = 0;
          end
          else begin
            done[head.id]     = 1'b1;
            response[head.id] = RESP_IGNORED;
          end
        end
      end
    end
  end

  function automatic int enqueue(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                 input int gap = 0, input logic [2:0] size = 3'd2,
                                 input int blocked = 0, input logic [1:0] trans = 2'b10,
                                 input bit select = 1'b1);
    transfer_t item;
    int id;
    id           = next_id;
    next_id      = (next_id + 1) % MAX_IDS;
    done[id]           = 1'b0;
    accepted_cycle[id] = -1;
    item.write   = write;
    item.addr    = addr;
    item.size    = size;
    item.wdata   = wdata;
    item.trans   = trans;
    item.select  = select;
    item.gap     = 8'(gap);
    item.blocked = 8'(blocked);
    item.id      = 13'(id);
    queue[queue_tail] = item;
    queue_tail        = (queue_tail + 1) % MAX_IDS;
    return id;
  endfunction

  // Test steps run just after the falling edge
  task automatic cycles(input int count);
    repeat (count) begin
      @(negedge fab_clk);
      #1;
    end
  endtask

  task automatic wait_done(input int id);
    int count;
    count = 0;
    while (!done[id]) begin
      cycles(1);
      count++;
      if (count > 4 * HANG_CYCLES) begin
        check(1'b0, $sformatf("transfer %0d never completes", id));
        finish_bench();
      end
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data,
                                input int expected = RESP_OKAY, input logic [2:0] size = 3'd2);
    int id;
    id = enqueue(1'b1, addr, data, 0, size);
    wait_done(id);
    check(response[id] == expected,
          $sformatf("write 0x%03h size %0d: response %0d, expected %0d", addr, size, response[id], expected));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data, output int result,
                               input logic [2:0] size = 3'd2);
    int id;
    id = enqueue(1'b0, addr, '0, 0, size);
    wait_done(id);
    data   = read_data[id];
    result = response[id];
    if (result == RESP_OKAY)
      check(waits[id] == 1, $sformatf("read 0x%03h has %0d wait states", addr, waits[id]));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int result;
    read_register(addr, data, result);
    check(result == RESP_OKAY && data == expected,
          $sformatf("%s: read 0x%03h gave %08h (response %0d), expected %08h", what, addr, data, result, expected));
  endtask

  task automatic expect_error_read(input logic [11:0] addr, input logic [2:0] size = 3'd2);
    logic [31:0] data;
    int result;
    read_register(addr, data, result, size);
    check(result == RESP_ERROR, $sformatf("read 0x%03h size %0d: response %0d, expected ERROR", addr, size, result));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] data;
    int result;
    int count;
    count = 0;
    do begin
      read_register(STATUS, data, result);
      count++;
    end while (!(result == RESP_OKAY && data[0]) && count < 200);
    check(count < 200, $sformatf("%s: STATUS.IDLE never set", what));
  endtask

  task automatic fabric_reset(input int length);
    fab_reset_drive = 1'b0;
    cycles(length);
    fab_reset_drive = 1'b1;
  endtask

  task automatic core_reset(input int core_cycles);
    core_rst_n = 1'b0;
    repeat (core_cycles) @(posedge core_clk);
    #100;
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic         request_last     = 1'b0;
  logic [127:0] entry_last       = '0;
  logic [7:0]   index_last       = '0;
  logic         reset_applied    = 1'b1;
  logic         fab_acknowledge  = 1'b0;
  int           request_rises    = 0;
  longint       tap_edge_cycle   = -1;
  longint       tap_clear_cycle  = -1;

  // Sampled 2 ps before the rising edge, when the cycle has settled
  always @(negedge fab_clk) begin
    #(FAB_HALF - 2);
    if (!reset_applied && request_last)
      check(twiddle_entry == entry_last && twiddle_index == index_last,
            "entry and index hold while twiddle_request is high");
    if (twiddle_request && !request_last && !reset_applied) begin
      request_rises++;
      check(!fab_acknowledge, "twiddle_request rises only with the acknowledge low");
    end
    if (fab_rst_n && u_regs.status_idle) begin
      check(!enable, "STATUS.IDLE only with CTRL.ENABLE clear");
      check(!enable_core && !engine_busy, "STATUS.IDLE only while the core is idle");
      check(fab_cycle < ctrl_write_edge || fab_cycle - ctrl_write_edge >= 8,
            $sformatf("STATUS.IDLE stays clear for 8 cycles after a CTRL write (cycle %0d, write edge %0d)", fab_cycle, ctrl_write_edge));
    end
    if (u_regs.tap_edge)
      tap_edge_cycle = fab_cycle;
    if (u_regs.write_status && hwdata[2])
      tap_clear_cycle = fab_cycle;
    request_last    = twiddle_request;
    entry_last      = twiddle_entry;
    index_last      = twiddle_index;
    fab_acknowledge = twiddle_acknowledge;
    reset_applied   = !fab_rst_n;
  end

  // Core side, also sampled 2 ps before the rising edge
  logic   acknowledge_last      = 1'b0;
  logic   rst_last              = 1'b1;
  longint acknowledge_rise_time = -1;
  longint rst_rise_time         = -1;

  bit core_checks = 1'b0;

  always @(negedge core_clk) begin
    #(CORE_LOW - 2);
    if (core_checks) begin
      check(!$isunknown(tw_write_req) && !$isunknown(twiddle_acknowledge), "loader outputs known after core reset");
      if (!tw_write_req)
        check(tw_write_addr == '0 && tw_write_data == '0, "loader buses masked without a write");
      else
        check(core_idle && !rst, "loader writes only when the core is idle and out of reset");
    end
    if (rst === 1'b1)
      core_checks = 1'b1;
    if (twiddle_acknowledge && !acknowledge_last) begin
      acknowledge_rise_time = $time + 2 - CORE_HIGH - CORE_LOW;
      check(twiddle_request, "acknowledge rises only under a raised request");
    end
    if (rst && !rst_last)
      rst_rise_time = $time + 2 - CORE_HIGH - CORE_LOW;
    acknowledge_last = twiddle_acknowledge;
    rst_last         = rst;
  end

  // First fabric edges that capture the acknowledge and the core reset
  bit     capture_armed        = 1'b0;
  longint acknowledge_capture  = -1;
  longint rst_capture          = -1;

  always @(posedge fab_clk) begin
    if (capture_armed) begin
      if (twiddle_acknowledge && acknowledge_capture < 0)
        acknowledge_capture = fab_cycle;
      if (rst && rst_capture < 0)
        rst_capture = fab_cycle;
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [31:0] words [4];
  logic [31:0] value;
  int          result;
  int          id;
  int          ids [16];
  int          commits;
  int          writes_before;
  int          rises_before;
  int          max_waits;
  int          commit_lengths [17];
  int          short_acknowledges = 0;
  int          error_count [32];
  int          okay_count  [32];

  task automatic set_entry(input logic [7:0] index, output logic [127:0] entry);
    wait_idle("before an entry");
    for (int word = 0; word < 4; word++)
      words[word] = $urandom();
    words[3][31:24] = 8'h00;
    write_register(TW_INDEX, {24'd0, index});
    write_register(TW_DATA0, words[0]);
    write_register(TW_DATA1, words[1]);
    write_register(TW_DATA2, words[2]);
    entry = {words[3], words[2], words[1], words[0]};
  endtask

  task automatic commit_entry(input logic [7:0] index, input string what);
    logic [127:0] entry;
    set_entry(index, entry);
    id = enqueue(1'b1, TW_DATA3, words[3]);
    wait_done(id);
    check(response[id] == RESP_OKAY, $sformatf("%s: commit at %0d response %0d", what, index, response[id]));
    // The bound holds only with the port free, as it is while the core idles
    if (!contention) begin
      check(waits[id] + 1 <= COMMIT_LIMIT, $sformatf("%s: commit took %0d cycles", what, waits[id] + 1));
      if (waits[id] > max_waits)
        max_waits = waits[id];
      if (waits[id] < 16)
        commit_lengths[waits[id] + 1]++;
    end
    cycles(2);
    check(u_macro.memory[index] == entry, $sformatf("%s: entry %0d in the table", what, index));
    expect_read(TW_INDEX, {24'd0, index + 8'd1}, $sformatf("%s: TW_INDEX after commit", what));
  endtask

  initial begin
    max_waits = 0;
    foreach (commit_lengths[n])
      commit_lengths[n] = 0;

    // ------------------------------------------------------------------------
    // Power-up: core reset released first, then an access in the first
    // cycle after fab_rst_n rises
    // ------------------------------------------------------------------------
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    cycles(10);
    id = enqueue(1'b1, CTRL, 32'h1);
    ids[0] = enqueue(1'b0, CTRL, '0);
    fab_reset_drive = 1'b1;
    wait_done(ids[0]);
    check(accepted_cycle[id] == release_edge, "write taken at the first edge with fab_rst_n high");
    check(accepted_cycle[ids[0]] == release_edge + 1, "read follows the first-cycle write");
    check(response[id] == RESP_OKAY && waits[id] == 0, "write in the first cycle after release");
    check(response[ids[0]] == RESP_OKAY && read_data[ids[0]] == 32'h1, "read after the first-cycle write");
    write_register(CTRL, 32'h0);

    // Again with a read in the first cycle, after a two-cycle reset
    wait_idle("after release");
    write_register(TW_INDEX, 32'h33);
    write_register(TW_DATA1, 32'h1234_5678);
    fab_reset_drive = 1'b0;
    cycles(2);
    id = enqueue(1'b0, TW_INDEX, '0);
    fab_reset_drive = 1'b1;
    wait_done(id);
    check(accepted_cycle[id] == release_edge, "read taken at the first edge with fab_rst_n high");
    check(response[id] == RESP_OKAY && waits[id] == 1 && read_data[id] == 32'h0,
          "read in the first cycle after release returns the reset value");
    expect_read(TW_DATA1, 32'h0, "TW_DATA1 after fabric reset");
    expect_read(CTRL, 32'h0, "CTRL after fabric reset");

    // ------------------------------------------------------------------------
    // Register reads and writes
    // ------------------------------------------------------------------------
    wait_idle("after power-up");
    expect_read(STATUS, 32'h1, "STATUS idle");

    write_register(CTRL, 32'hFFFF_FFFE);
    expect_read(CTRL, 32'h0, "CTRL reserved bits");
    write_register(CTRL, 32'hFFFF_FFFF);
    expect_read(CTRL, 32'h1, "CTRL.ENABLE set");
    expect_read(STATUS, 32'h0, "STATUS.IDLE clear while enabled");
    write_register(CTRL, 32'h0);
    expect_read(CTRL, 32'h0, "CTRL.ENABLE clear");

    write_register(TW_INDEX, 32'hFFFF_FF5A);
    expect_read(TW_INDEX, 32'h5A, "TW_INDEX reserved bits");
    write_register(TW_INDEX, 32'h0000_00A5);
    expect_read(TW_INDEX, 32'hA5, "TW_INDEX");

    wait_idle("before data writes");
    for (int word = 0; word < 3; word++) begin
      for (int pass = 0; pass < 3; pass++) begin
        value = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom();
        write_register(TW_DATA0 + 12'(4 * word), value);
        expect_read(TW_DATA0 + 12'(4 * word), value, $sformatf("TW_DATA%0d", word));
      end
    end

    write_register(STATUS, 32'hFFFF_FFFB);
    expect_read(STATUS, 32'h1, "STATUS ignores writes to RO and reserved bits");

    // Read after write, back to back
    ids[0] = enqueue(1'b1, CTRL, 32'h1);
    ids[1] = enqueue(1'b0, CTRL, '0);
    ids[2] = enqueue(1'b1, CTRL, 32'h0);
    ids[3] = enqueue(1'b0, CTRL, '0);
    ids[4] = enqueue(1'b1, TW_INDEX, 32'h7E);
    ids[5] = enqueue(1'b0, TW_INDEX, '0);
    ids[6] = enqueue(1'b1, TW_INDEX, 32'h81);
    ids[7] = enqueue(1'b0, TW_INDEX, '0);
    wait_done(ids[7]);
    check(read_data[ids[1]] == 32'h1 && read_data[ids[3]] == 32'h0, "CTRL read after write");
    check(read_data[ids[5]] == 32'h7E && read_data[ids[7]] == 32'h81, "TW_INDEX read after write");
    for (int n = 0; n < 8; n++)
      check(response[ids[n]] == RESP_OKAY, "back-to-back transfers OKAY");
    check(waits[ids[0]] == 0 && waits[ids[4]] == 0, "writes have no wait state");

    wait_idle("before data read after write");
    for (int word = 0; word < 3; word++) begin
      value = $urandom();
      ids[0] = enqueue(1'b1, TW_DATA0 + 12'(4 * word), value);
      ids[1] = enqueue(1'b0, TW_DATA0 + 12'(4 * word), '0);
      wait_done(ids[1]);
      check(response[ids[0]] == RESP_OKAY && response[ids[1]] == RESP_OKAY && read_data[ids[1]] == value,
            $sformatf("TW_DATA%0d read after write", word));
    end

    // ------------------------------------------------------------------------
    // ERROR responses
    // ------------------------------------------------------------------------
    write_register(CTRL, 32'h0);
    write_register(TW_INDEX, 32'h11);
    wait_idle("before error cases");
    write_register(TW_DATA0, 32'hA0A0_A0A0);
    write_register(TW_DATA1, 32'hA1A1_A1A1);
    write_register(TW_DATA2, 32'hA2A2_A2A2);

    // Sizes other than word
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        write_register(CTRL, 32'h1, RESP_ERROR, 3'(size));
        write_register(TW_INDEX, 32'hFF, RESP_ERROR, 3'(size));
        expect_error_read(STATUS, 3'(size));
      end
    end

    // Unaligned
    write_register(12'h001, 32'h1, RESP_ERROR);
    write_register(12'h002, 32'h1, RESP_ERROR);
    write_register(12'h003, 32'h1, RESP_ERROR);
    write_register(12'h009, 32'hFF, RESP_ERROR);
    write_register(12'h012, 32'hFF, RESP_ERROR);
    expect_error_read(12'h005);
    expect_error_read(12'h01E);

    // Reserved and unmapped
    begin
      logic [11:0] bad [12];
      bad = '{12'h00C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h404, 12'h800, 12'hFFC};
      foreach (bad[n]) begin
        write_register(bad[n], 32'hFFFF_FFFF, RESP_ERROR);
        expect_error_read(bad[n]);
      end
    end

    // Nothing changed
    expect_read(CTRL, 32'h0, "CTRL after error cases");
    expect_read(TW_INDEX, 32'h11, "TW_INDEX after error cases");
    expect_read(TW_DATA0, 32'hA0A0_A0A0, "TW_DATA0 after error cases");
    expect_read(TW_DATA1, 32'hA1A1_A1A1, "TW_DATA1 after error cases");
    expect_read(TW_DATA2, 32'hA2A2_A2A2, "TW_DATA2 after error cases");
    expect_read(STATUS, 32'h1, "STATUS after error cases");

    // Twiddle writes while not idle
    rises_before  = request_rises;
    writes_before = memory_writes;
    write_register(CTRL, 32'h1);
    for (int word = 0; word < 4; word++)
      write_register(TW_DATA0 + 12'(4 * word), 32'h5555_5555, RESP_ERROR);
    cycles(12);
    for (int word = 0; word < 4; word++)
      write_register(TW_DATA0 + 12'(4 * word), 32'h6666_6666, RESP_ERROR);
    expect_read(TW_DATA0, 32'hA0A0_A0A0, "TW_DATA0 after rejected write");
    expect_read(TW_DATA2, 32'hA2A2_A2A2, "TW_DATA2 after rejected write");
    expect_read(TW_DATA3, 32'h0, "TW_DATA3 after rejected write");
    expect_read(TW_INDEX, 32'h11, "TW_INDEX after rejected commit");
    check(request_rises == rises_before && memory_writes == writes_before, "rejected commit leaves the core alone");

    // Error followed at once by an OKAY transfer
    ids[0] = enqueue(1'b0, 12'h0F0, '0);
    ids[1] = enqueue(1'b0, CTRL, '0);
    ids[2] = enqueue(1'b1, 12'h020, 32'h1);
    ids[3] = enqueue(1'b1, CTRL, 32'h0);
    ids[4] = enqueue(1'b0, CTRL, '0);
    wait_done(ids[4]);
    check(response[ids[0]] == RESP_ERROR && response[ids[1]] == RESP_OKAY && read_data[ids[1]] == 32'h1,
          "read after an ERROR read");
    check(response[ids[2]] == RESP_ERROR && response[ids[3]] == RESP_OKAY && read_data[ids[4]] == 32'h0,
          "write after an ERROR write");

    // Not a transfer: IDLE, BUSY, not selected, hready held low elsewhere
    ids[0] = enqueue(1'b1, CTRL, 32'h1, 0, 3'd2, 0, 2'b00);
    ids[1] = enqueue(1'b1, CTRL, 32'h1, 0, 3'd2, 0, 2'b01);
    ids[2] = enqueue(1'b1, CTRL, 32'h1, 0, 3'd2, 0, 2'b10, 1'b0);
    ids[3] = enqueue(1'b1, 12'h00C, 32'h1, 0, 3'd2, 0, 2'b11, 1'b0);
    wait_done(ids[3]);
    for (int n = 0; n < 4; n++)
      check(response[ids[n]] == RESP_IGNORED, "non-transfer ignored");
    expect_read(CTRL, 32'h0, "CTRL after non-transfers");
    ids[0] = enqueue(1'b1, 12'h00C, 32'h1, 0, 3'd2, 3);
    ids[1] = enqueue(1'b0, CTRL, '0, 0, 3'd2, 2, 2'b11);
    wait_done(ids[1]);
    check(response[ids[0]] == RESP_ERROR, "address phase held under hready low, then ERROR");
    check(response[ids[1]] == RESP_OKAY && read_data[ids[1]] == 32'h0, "SEQ read held under hready low");

    // ------------------------------------------------------------------------
    // STATUS.IDLE qualification and the 8-cycle settle
    // ------------------------------------------------------------------------
    wait_idle("before settle sweep");
    for (int gap = 0; gap <= 11; gap++) begin
      ids[0] = enqueue(1'b1, CTRL, 32'h0);
      ids[1] = enqueue(1'b0, STATUS, '0, gap);
      wait_done(ids[1]);
      check(response[ids[1]] == RESP_OKAY && read_data[ids[1]][0] == (gap >= 8),
            $sformatf("STATUS.IDLE %0d cycles after the CTRL write's data phase", gap + 1));
      cycles(10);
    end
    for (int gap = 0; gap <= 11; gap++) begin
      value = 32'hC000_0000 | 32'(gap);
      ids[0] = enqueue(1'b1, CTRL, 32'h0);
      ids[1] = enqueue(1'b1, TW_DATA1, value, gap);
      wait_done(ids[1]);
      check(response[ids[1]] == ((gap >= 8) ? RESP_OKAY : RESP_ERROR),
            $sformatf("TW_DATA1 write %0d cycles after a CTRL write", gap + 1));
      if (gap >= 8)
        expect_read(TW_DATA1, value, "TW_DATA1 after settle");
      cycles(10);
    end

    // Enable, then disable with a block in progress
    block_cycles  = 300;
    block_pending = 1'b1;
    write_register(CTRL, 32'h1);
    wait (engine_busy);
    cycles(2);
    write_register(CTRL, 32'h0);
    block_pending = 1'b0;
    cycles(12);
    check(engine_busy, "block still running");
    expect_read(STATUS, 32'h0, "STATUS.IDLE clear while a block runs");
    write_register(TW_DATA0, 32'h1, RESP_ERROR);
    wait (!engine_busy);
    cycles(4);
    expect_read(STATUS, 32'h1, "STATUS.IDLE after the block ends");

    // One-cycle enable pulses that may start a short block
    block_cycles  = 40;
    block_pending = 1'b1;
    for (int pulse = 0; pulse < 8; pulse++) begin
      ids[0] = enqueue(1'b1, CTRL, 32'h1);
      ids[1] = enqueue(1'b1, CTRL, 32'h0);
      wait_done(ids[1]);
      wait_idle("after a one-cycle enable");
      cycles(pulse);
    end
    block_pending = 1'b0;

    // Core in reset
    core_rst_n = 1'b0;
    cycles(4);
    expect_read(STATUS, 32'h2, "STATUS.CORE_RESET in core reset");
    write_register(TW_DATA2, 32'h1, RESP_ERROR);
    write_register(TW_DATA3, 32'h1, RESP_ERROR);
    cycles(8);
    core_rst_n = 1'b1;
    cycles(5);
    expect_read(STATUS, 32'h1, "STATUS after core reset");

    // ------------------------------------------------------------------------
    // Twiddle commits end to end
    // ------------------------------------------------------------------------
    writes_before = memory_writes;
    commits = 0;
    for (int index = 0; index < 24; index++) begin
      commit_entry(8'(index), "commit");
      commits++;
    end
    check(memory_writes - writes_before == commits, "one table write for every commit");
    expect_read(TW_DATA3, words[3], "TW_DATA3 after commit");

    // Retry while the port is not granted
    contention = 1'b1;
    for (int index = 100; index < 116; index++)
      commit_entry(8'(index), "commit with port contention");
    contention = 1'b0;

    // Wrap of TW_INDEX
    commit_entry(8'd255, "commit at 255");
    expect_read(TW_INDEX, 32'h0, "TW_INDEX wraps");

    // Repeated TW_DATA3 writes back to back, then a read of TW_INDEX
    begin
      logic [127:0] entry;
      logic [31:0]  top [6];
      set_entry(8'd40, entry);
      for (int n = 0; n < 6; n++) begin
        top[n] = $urandom() & 32'h00FF_FFFF;
        ids[n] = enqueue(1'b1, TW_DATA3, top[n]);
      end
      ids[6] = enqueue(1'b0, TW_INDEX, '0);
      wait_done(ids[6]);
      for (int n = 0; n < 6; n++) begin
        check(response[ids[n]] == RESP_OKAY, "back-to-back commit OKAY");
        check(waits[ids[n]] + 1 <= COMMIT_LIMIT, $sformatf("back-to-back commit took %0d cycles", waits[ids[n]] + 1));
        if (waits[ids[n]] > max_waits)
          max_waits = waits[ids[n]];
        check(u_macro.memory[40 + n] == {top[n], entry[95:0]}, $sformatf("back-to-back entry %0d", 40 + n));
      end
      check(response[ids[6]] == RESP_OKAY && read_data[ids[6]] == 32'd46, "TW_INDEX read right after commits");
      $display("back-to-back TW_DATA3 data phases: %0d %0d %0d %0d %0d %0d cycles",
               waits[ids[0]] + 1, waits[ids[1]] + 1, waits[ids[2]] + 1,
               waits[ids[3]] + 1, waits[ids[4]] + 1, waits[ids[5]] + 1);
    end

    // ------------------------------------------------------------------------
    // Core reset against a pending commit
    // ------------------------------------------------------------------------
    foreach (error_count[n]) begin
      error_count[n] = 0;
      okay_count[n]  = 0;
    end
    for (int step = 0; step < 44; step++) begin
      logic [127:0] entry;
      longint       offset;
      longint       start;
      longint       bucket;
      bit           acknowledge_first;
      bit           acknowledge_short;
      set_entry(8'(60 + step), entry);
      acknowledge_rise_time = -1;
      rst_rise_time         = -1;
      acknowledge_capture   = -1;
      rst_capture           = -1;
      capture_armed         = 1'b1;

      // The write is shown at the next falling edge and taken at the rising
      // edge after it, 3,749 ps from here. The reset pin falls at an offset
      // from that edge, 2 to 3 core edges ahead of core_in_reset.
      start  = $time;
      offset = longint'(step) * 650 - 2800;
      id = enqueue(1'b1, TW_DATA3, words[3]);
      #(3749 + offset);
      core_rst_n = 1'b0;
      repeat (34) @(posedge core_clk);
      #100;
      core_rst_n = 1'b1;
      wait_done(id);
      capture_armed = 1'b0;

      // The fabric answers OKAY only if one of its edges caught the
      // acknowledge no later than the reset. A reset soon after the
      // acknowledge can cut it shorter than a fabric cycle.
      check(accepted_time[id] == start + 3749, "commit taken at the planned edge");
      acknowledge_first = (acknowledge_capture >= 0) && (rst_capture < 0 || acknowledge_capture <= rst_capture);
      acknowledge_short = (acknowledge_rise_time >= 0) && (acknowledge_rise_time < rst_rise_time) && !acknowledge_first;
      if (acknowledge_short)
        short_acknowledges++;
      bucket = (rst_rise_time - accepted_time[id] + 2 * FAB_PERIOD) / FAB_PERIOD;
      check(response[id] == RESP_OKAY || response[id] == RESP_ERROR, "commit ends under core reset");
      check(waits[id] + 1 <= HANG_CYCLES / 2, "commit under core reset ends promptly");
      check(response[id] == (acknowledge_first ? RESP_OKAY : RESP_ERROR),
            $sformatf("core reset in data cycle %0d: response %0d", bucket - 2, response[id]));
      if (bucket >= 0 && bucket < 32) begin
        if (response[id] == RESP_ERROR)
          error_count[int'(bucket)]++;
        else
          okay_count[int'(bucket)]++;
      end
      if (response[id] == RESP_OKAY) begin
        check(u_macro.memory[60 + step] == entry, "entry written when the commit ends OKAY");
        expect_read(TW_INDEX, 32'(61 + step), "TW_INDEX after OKAY under core reset");
      end
      else begin
        expect_read(TW_INDEX, 32'(60 + step), "TW_INDEX after ERROR under core reset");
      end
      expect_read(TW_DATA3, words[3], "TW_DATA3 kept through core reset");
      commit_entry(8'(60 + step), "commit after core reset");
    end
    $display("core reset against a commit: cycle of the rise relative to the first data cycle, ERROR/OKAY count");
    $display("  (%0d ERROR after an acknowledge cut short by the reset)", short_acknowledges);
    for (int n = 0; n < 32; n++)
      if (error_count[n] + okay_count[n] > 0)
        $display("  cycle %3d: %0d/%0d", n - 2, error_count[n], okay_count[n]);
    for (int n = 1; n < 13; n++)
      check(error_count[n] + okay_count[n] > 0, $sformatf("a core reset rises in data cycle %0d", n - 2));
    for (int n = 1; n < 4; n++)
      check(error_count[n] > 0, $sformatf("a core reset in data cycle %0d gives ERROR", n - 2));

    // ------------------------------------------------------------------------
    // Fabric reset against a pending commit
    // ------------------------------------------------------------------------
    begin
      logic [127:0] entry;
      wait_idle("before fabric reset point");
      set_entry(8'd90, entry);
      id = enqueue(1'b1, TW_DATA3, words[3]);
      cycles(3);
      fabric_reset(2);
      wait_done(id);
      check(response[id] == RESP_DROPPED, "commit dropped by fabric reset");
      expect_read(TW_INDEX, 32'h0, "TW_INDEX after fabric reset");
      expect_read(TW_DATA0, 32'h0, "TW_DATA0 after fabric reset");
      expect_read(TW_DATA3, 32'h0, "TW_DATA3 after fabric reset");
      wait_idle("after fabric reset");
      commit_entry(8'd0, "commit after fabric reset");
    end

    // ------------------------------------------------------------------------
    // STATUS.TAP_ERROR
    // ------------------------------------------------------------------------
    expect_read(STATUS, 32'h1, "TAP_ERROR clear");
    tap_events_requested++;
    cycles(6);
    expect_read(STATUS, 32'h5, "TAP_ERROR set by a toggle edge");
    write_register(STATUS, 32'hFFFF_FFFB);
    expect_read(STATUS, 32'h5, "TAP_ERROR kept by writing 0");
    ids[0] = enqueue(1'b1, STATUS, 32'h4);
    ids[1] = enqueue(1'b0, STATUS, '0);
    wait_done(ids[1]);
    check(read_data[ids[1]] == 32'h1, "TAP_ERROR cleared by writing 1, read right after");
    tap_events_requested++;
    cycles(6);
    expect_read(STATUS, 32'h5, "TAP_ERROR set by the falling edge");
    write_register(STATUS, 32'h4);

    // Set and clear in the same cycle
    begin
      int same;
      same = 0;
      for (int gap = 0; gap < 10; gap++) begin
        write_register(STATUS, 32'h4);
        cycles(6);
        tap_edge_cycle  = -1;
        tap_clear_cycle = -1;
        id = enqueue(1'b1, STATUS, 32'h4, gap);
        tap_events_requested++;
        wait_done(id);
        cycles(8);
        read_register(STATUS, value, result);
        check(tap_edge_cycle >= 0 && tap_clear_cycle >= 0, "set and clear both happen");
        check(value[2] == (tap_edge_cycle >= tap_clear_cycle),
              $sformatf("TAP_ERROR with edge in cycle %0d and clear in cycle %0d", tap_edge_cycle, tap_clear_cycle));
        if (tap_edge_cycle == tap_clear_cycle)
          same++;
      end
      check(same > 0, "a set met a clear in the same cycle");
    end

    // A core reset clears the toggle without setting TAP_ERROR
    write_register(STATUS, 32'h4);
    if (!tap_error_toggle) begin
      tap_events_requested++;
      cycles(6);
      write_register(STATUS, 32'h4);
    end
    cycles(2);
    expect_read(STATUS, 32'h1, "TAP_ERROR clear before core reset");
    core_reset(34);
    cycles(10);
    check(!tap_error_toggle, "toggle cleared by the core reset");
    expect_read(STATUS, 32'h1, "core reset clearing the toggle is not a tap error");

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------
    $display("single commits with the port free, by data phase length: cycles, count");
    foreach (commit_lengths[n])
      if (commit_lengths[n] > 0)
        $display("  %2d: %0d", n, commit_lengths[n]);
    $display("longest commit data phase: %0d cycles (limit %0d)", max_waits + 1, COMMIT_LIMIT);
    finish_bench();
  end

  initial begin
    #(64'd200_000_000);
    check(1'b0, "bench timeout");
    finish_bench();
  end

endmodule
