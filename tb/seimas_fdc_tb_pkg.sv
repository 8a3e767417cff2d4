// ============================================================================
// seimas_fdc_tb_pkg.sv  Testbench types, case files and failure reporting
// ============================================================================

package seimas_fdc_tb_pkg;

  // ==========================================================================
  // Register map and stream constants
  // ==========================================================================

  localparam logic [11:0] CTRL_ADDR     = 12'h000;
  localparam logic [11:0] STATUS_ADDR   = 12'h004;
  localparam logic [11:0] TW_INDEX_ADDR = 12'h008;
  localparam logic [11:0] TW_DATA0_ADDR = 12'h010;
  localparam logic [11:0] TW_DATA3_ADDR = 12'h01C;
  localparam logic [11:0] ROT_STEP_ADDR = 12'h020;
  localparam logic [11:0] ROT_CTRL_ADDR = 12'h024;

  localparam int STATUS_IDLE       = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_TAP_ERROR  = 2;

  localparam int BLOCK_OUTPUTS     = 768;
  localparam int TWIDDLE_ENTRIES   = 256;
  localparam int BLOCK_CYCLE_LIMIT = 4608;
  localparam int COMMIT_WAIT_LIMIT = 12;
  localparam int AHB_HANG_LIMIT    = 32;

  localparam string CASE_ROOT = "tests/cases";

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string run_name = "";
  bit    failed   = 1'b0;

  // $finish ends the run only at the end of the time step, so the caller
  // carries on until then and must not report a pass.
  function automatic void bench_fail(input string message);
    failed = 1'b1;
    $display("[%0t] %s: %s", $realtime, run_name, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // AHB transfers
  // ==========================================================================

  typedef struct {
    bit          select;
    bit   [1:0]  trans;
    bit          write;
    bit   [11:0] address;
    bit   [2:0]  size;
    bit   [31:0] wdata;
    int          hold;
  } ahb_request;

  typedef struct {
    ahb_request  request;
    bit          error;
    bit          aborted;
    bit   [31:0] rdata;
    int          wait_cycles;
    longint      accept_edge;
    longint      done_edge;
  } ahb_response;

  function automatic ahb_request word_request(input bit write, input logic [11:0] address,
                                              input logic [31:0] wdata);
    ahb_request request;
    request.select  = 1'b1;
    request.trans   = 2'b10;
    request.write   = write;
    request.address = address;
    request.size    = 3'd2;
    request.wdata   = wdata;
    request.hold    = 0;
    return request;
  endfunction

  typedef enum int {
    MODE_OFF,
    MODE_ALWAYS,
    MODE_PACED,
    MODE_RANDOM
  } stream_mode;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A private xorshift generator keeps every run repeatable, also when the
  // simulator reseeds $urandom.
  class fdc_random;
    bit [31:0] state;

    function new(input int seed, input int stream);
      state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0100_0193) ^ (32'(stream) * 32'h85EB_CA6B);
      if (state == 0)
        state = 32'h1234_5678;
      repeat (8)
        void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(input int low, input int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Stream pacing
  // ==========================================================================

  // One decision a cycle: offer a sample (or take one, for the sink) or not.
  // MODE_PACED runs at 122.88 MS/s against a 1,062.5 MHz core clock, so it
  // gains a credit 12,288 times in 106,250 cycles and keeps at most two.
  class fdc_pacer;
    stream_mode mode;
    fdc_random  random;
    int         percent;
    int         gap_per_mille;
    int         gap_shortest;
    int         gap_longest;
    int         gap_left;
    int         credit;
    int         phase;

    function new(input fdc_random generator);
      random = generator;
      configure(MODE_OFF);
    endfunction

    function void configure(input stream_mode new_mode, input int offer_percent = 100,
                            input int gap_rate = 0, input int shortest = 0,
                            input int longest = 0);
      mode          = new_mode;
      percent       = offer_percent;
      gap_per_mille = gap_rate;
      gap_shortest  = shortest;
      gap_longest   = longest;
      gap_left      = 0;
      credit        = 0;
      phase         = 0;
    endfunction

    function bit advance();
      if (mode != MODE_OFF && gap_left > 0) begin
        gap_left--;
        return 1'b0;
      end
      case (mode)
        MODE_ALWAYS:
          return 1'b1;
        MODE_PACED: begin
          phase += 12288;
          if (phase >= 106250) begin
            phase -= 106250;
            if (credit < 2)
              credit++;
          end
          return credit > 0;
        end
        MODE_RANDOM: begin
          if (random.range(0, 999) < gap_per_mille) begin
            gap_left = random.range(gap_shortest, gap_longest);
            return 1'b0;
          end
          return random.chance(percent);
        end
        default:
          return 1'b0;
      endcase
    endfunction

    function void taken();
      if (credit > 0)
        credit--;
    endfunction

    function void stall(input int cycles);
      gap_left = cycles;
    endfunction
  endclass

  // ==========================================================================
  // Hex files
  // ==========================================================================

  function automatic int hex_value(input byte character);
    int code;
    code = int'(character);
    if (code >= 48 && code <= 57)
      return code - 48;
    if (code >= 97 && code <= 102)
      return code - 87;
    if (code >= 65 && code <= 70)
      return code - 55;
    return -1;
  endfunction

  // Every data line must hold between the given numbers of hex digits. Blank
  // lines and // comment lines are skipped.
  function automatic string read_hex(input string path, input int min_digits,
                                     input int max_digits, ref logic [127:0] values[$]);
    int          file;
    int          line_number;
    string       line;
    string       text;
    logic [127:0] value;
    int          nibble;

    values.delete();
    file = $fopen(path, "r");
    if (file == 0)
      return $sformatf("cannot open %s", path);
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      text = "";
      foreach (line[i])
        if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
          text = {text, string'(line[i])};
      if (text.len() == 0)
        continue;
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      if (text.len() < min_digits || text.len() > max_digits) begin
        $fclose(file);
        return $sformatf("%s line %0d: %0d hex digits, %0d expected", path, line_number,
                         text.len(), max_digits);
      end
      value = '0;
      foreach (text[i]) begin
        nibble = hex_value(text[i]);
        if (nibble < 0) begin
          $fclose(file);
          return $sformatf("%s line %0d: not a hex number", path, line_number);
        end
        value = (value << 4) | 128'(nibble);
      end
      values.push_back(value);
    end
    $fclose(file);
    return "";
  endfunction

  // ==========================================================================
  // Twiddle table
  // ==========================================================================

  class fdc_twiddles;
    logic [127:0] entries[$];

    function string load();
      string problem;
      problem = read_hex({CASE_ROOT, "/twiddle.hex"}, 32, 32, entries);
      if (problem != "")
        return problem;
      if (entries.size() != TWIDDLE_ENTRIES)
        return $sformatf("twiddle.hex holds %0d entries, %0d expected", entries.size(),
                         TWIDDLE_ENTRIES);
      return "";
    endfunction
  endclass

  // ==========================================================================
  // Stream cases
  // ==========================================================================

  class fdc_case;
    string        name;
    logic [31:0]  samples[$];
    logic [64:0]  beats[$];
    logic [31:0]  expected[$];
    bit           tap_error;

    function new(input string case_name);
      name = case_name;
      tap_error = 1'b0;
    endfunction

    function string load();
      logic [127:0] values[$];
      logic [127:0] sizes[$];
      string        folder;
      string        problem;

      folder = {CASE_ROOT, "/", name};

      problem = read_hex({folder, "/sizes.hex"}, 1, 8, sizes);
      if (problem == "" && sizes.size() != 4)
        problem = $sformatf("%s/sizes.hex holds %0d lines, 4 expected", folder, sizes.size());
      if (problem != "")
        return problem;
      if (sizes[3] > 1)
        return $sformatf("%s/sizes.hex: TAP_ERROR %0h is not 0 or 1", folder, sizes[3]);
      tap_error = sizes[3][0];

      problem = read_hex({folder, "/input.hex"}, 8, 8, values);
      if (problem != "")
        return problem;
      foreach (values[i])
        samples.push_back(values[i][31:0]);

      problem = read_hex({folder, "/taps.hex"}, 17, 17, values);
      if (problem != "")
        return problem;
      foreach (values[i]) begin
        if (values[i][67:64] > 1)
          return $sformatf("%s/taps.hex line for beat %0d: tap_last digit %0h", folder, i,
                           values[i][67:64]);
        beats.push_back(values[i][64:0]);
      end

      problem = read_hex({folder, "/expect.hex"}, 8, 8, values);
      if (problem != "")
        return problem;
      foreach (values[i])
        expected.push_back(values[i][31:0]);

      if (samples.size() != int'(sizes[0]) || beats.size() != int'(sizes[1])
          || expected.size() != int'(sizes[2]))
        return $sformatf("%s: files hold %0d samples, %0d beats, %0d outputs, sizes.hex %0d, %0d, %0d",
                         folder, samples.size(), beats.size(), expected.size(),
                         sizes[0], sizes[1], sizes[2]);
      if (expected.size() == 0 || expected.size() % BLOCK_OUTPUTS != 0)
        return $sformatf("%s: %0d outputs is not a whole number of blocks", folder,
                         expected.size());
      return "";
    endfunction

    function int blocks();
      return expected.size() / BLOCK_OUTPUTS;
    endfunction
  endclass

endpackage
