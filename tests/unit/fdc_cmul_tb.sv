// ============================================================================
// fdc_cmul_tb.sv  Complex multiplier testbench against a behavioural reference
// ============================================================================

module fdc_cmul_tb #(
  parameter int WIDTH          = 18,
  parameter int RANDOM_VECTORS = 100000,
  parameter int WRAP_VECTORS   = 5000
);

  localparam int DATA_WIDTH   = WIDTH + 2;
  localparam int OUTPUT_WIDTH = WIDTH + 4;
  localparam int LATENCY      = 4;
  localparam int TIMEOUT      = 2000000;

  // ==========================================================================
  // Clock and unit
  // ==========================================================================
  logic                           clk;
  logic signed [DATA_WIDTH-1:0]   data_re    = '0;
  logic signed [DATA_WIDTH-1:0]   data_im    = '0;
  logic signed [19:0]             twiddle_re = '0;
  logic signed [19:0]             twiddle_im = '0;
  logic signed [OUTPUT_WIDTH-1:0] product_re;
  logic signed [OUTPUT_WIDTH-1:0] product_im;

  fdc_cmul #(
    .WIDTH (WIDTH)
  ) dut (
    .*
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================
  function automatic longint reference_re(longint dre, longint dim, longint twr, longint twi);
    return (dre * twr - dim * twi + (longint'(1) <<< 17)) >>> 18;
  endfunction

  function automatic longint reference_im(longint dre, longint dim, longint twr, longint twi);
    return (dre * twi + dim * twr + (longint'(1) <<< 17)) >>> 18;
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================
  longint vector_data_re [$];
  longint vector_data_im [$];
  longint vector_twiddle_re [$];
  longint vector_twiddle_im [$];
  bit     vector_wrap [$];

  longint data_corner [8];
  longint twiddle_corner [9];

  function automatic longint random_data();
    longint value;
    value = longint'({$urandom, $urandom}) & ((longint'(1) << DATA_WIDTH) - 1);
    if (value >= (longint'(1) << (DATA_WIDTH - 1))) value -= (longint'(1) << DATA_WIDTH);
    return value;
  endfunction

  function automatic longint random_twiddle();
    return longint'($urandom_range(0, 1 << 19)) - (longint'(1) << 18);
  endfunction

  function automatic longint random_twiddle_full();
    return longint'($urandom_range(0, (1 << 20) - 1)) - (longint'(1) << 19);
  endfunction

  task automatic add_vector(longint dre, longint dim, longint twr, longint twi, bit wrap);
    vector_data_re.push_back(dre);
    vector_data_im.push_back(dim);
    vector_twiddle_re.push_back(twr);
    vector_twiddle_im.push_back(twi);
    vector_wrap.push_back(wrap);
  endtask

  // Corner values
  initial begin
    data_corner    = '{-(longint'(1) << (DATA_WIDTH - 1)), (longint'(1) << (DATA_WIDTH - 1)) - 1,
                       0, 1, -1, -(longint'(1) << (DATA_WIDTH - 1)) + 1,
                       (longint'(1) << (DATA_WIDTH - 2)), -(longint'(1) << (DATA_WIDTH - 2))};
    twiddle_corner = '{(longint'(1) << 18), -(longint'(1) << 18), 0, 1, -1,
                       (longint'(1) << 18) - 1, -(longint'(1) << 18) + 1,
                       (longint'(1) << 17), -(longint'(1) << 17)};
  end

  // Vector list
  int vector_count = -1;

  initial begin
    #1;

    // Full cross of corners
    foreach (data_corner[a]) begin
      foreach (data_corner[b]) begin
        foreach (twiddle_corner[c]) begin
          foreach (twiddle_corner[d]) begin
            add_vector(data_corner[a], data_corner[b], twiddle_corner[c], twiddle_corner[d], 1'b0);
          end
        end
      end
    end

    // Random vectors
    for (int n = 0; n < RANDOM_VECTORS; n++) begin
      add_vector(($urandom_range(0, 3) == 0) ? data_corner[$urandom_range(0, 7)] : random_data(),
                 ($urandom_range(0, 3) == 0) ? data_corner[$urandom_range(0, 7)] : random_data(),
                 ($urandom_range(0, 3) == 0) ? twiddle_corner[$urandom_range(0, 8)] : random_twiddle(),
                 ($urandom_range(0, 3) == 0) ? twiddle_corner[$urandom_range(0, 8)] : random_twiddle(),
                 1'b0);
    end

    // Twiddles beyond 1.0 overflow the output, which is then checked modulo
    // 2^OUTPUT_WIDTH because the unit keeps the low bits of an exact result.
    for (int n = 0; n < WRAP_VECTORS; n++) begin
      add_vector(random_data(), random_data(), random_twiddle_full(), random_twiddle_full(), 1'b1);
    end

    vector_count = vector_data_re.size();
  end

  // ==========================================================================
  // Drive
  // ==========================================================================
  // A new vector goes in every cycle, so a wrong latency or a path straight
  // from input to output shows up as mismatches. The vector index follows the
  // unit through in_flight, clocked by the same edges.
  int next_vector = 0;
  int in_flight [LATENCY+1] = '{default: -1};

  always @(posedge clk) begin
    if (vector_count > 0 && next_vector < vector_count) begin
      data_re      <= DATA_WIDTH'(vector_data_re[next_vector]);
      data_im      <= DATA_WIDTH'(vector_data_im[next_vector]);
      twiddle_re   <= 20'(vector_twiddle_re[next_vector]);
      twiddle_im   <= 20'(vector_twiddle_im[next_vector]);
      in_flight[0] <= next_vector;
      next_vector  <= next_vector + 1;
    end else begin
      data_re      <= DATA_WIDTH'(random_data());
      data_im      <= DATA_WIDTH'(random_data());
      twiddle_re   <= 20'(random_twiddle());
      twiddle_im   <= 20'(random_twiddle());
      in_flight[0] <= -1;
    end
    for (int k = 1; k <= LATENCY; k++) begin
      in_flight[k] <= in_flight[k-1];
    end
  end

  // ==========================================================================
  // Check
  // ==========================================================================
  int checked      = 0;
  int mismatches   = 0;
  int range_errors = 0;

  task automatic check(int n);
    longint                  expect_re;
    longint                  expect_im;
    logic [OUTPUT_WIDTH-1:0] expect_re_bits;
    logic [OUTPUT_WIDTH-1:0] expect_im_bits;
    expect_re      = reference_re(vector_data_re[n], vector_data_im[n],
                                  vector_twiddle_re[n], vector_twiddle_im[n]);
    expect_im      = reference_im(vector_data_re[n], vector_data_im[n],
                                  vector_twiddle_re[n], vector_twiddle_im[n]);
    expect_re_bits = OUTPUT_WIDTH'(expect_re);
    expect_im_bits = OUTPUT_WIDTH'(expect_im);

    // Output range for twiddles up to 1.0
    if (!vector_wrap[n]
        && (expect_re != longint'($signed(expect_re_bits))
            || expect_im != longint'($signed(expect_im_bits)))) begin
      range_errors = range_errors + 1;
      if (range_errors <= 5) begin
        $display("RANGE vec %0d: reference %0d/%0d does not fit %0d bits",
                 n, expect_re, expect_im, OUTPUT_WIDTH);
      end
    end

    // Outputs
    if (product_re !== expect_re_bits || product_im !== expect_im_bits) begin
      mismatches = mismatches + 1;
      if (mismatches <= 10) begin
        $display("MISMATCH vec %0d: dre=%0d dim=%0d twr=%0d twi=%0d: got re=%0d im=%0d, want re=%0d im=%0d",
                 n, vector_data_re[n], vector_data_im[n], vector_twiddle_re[n], vector_twiddle_im[n],
                 product_re, product_im, $signed(expect_re_bits), $signed(expect_im_bits));
      end
    end

    checked = checked + 1;
  endtask

  always @(negedge clk) begin
    if (in_flight[LATENCY] >= 0) begin
      check(in_flight[LATENCY]);
    end
    if (vector_count > 0 && in_flight[LATENCY] == vector_count - 1) begin
      $display("fdc_cmul_tb WIDTH=%0d: %0d vectors checked (%0d full-range twiddle), %0d mismatches, %0d range errors",
               WIDTH, checked, WRAP_VECTORS, mismatches, range_errors);
      if (mismatches == 0 && range_errors == 0 && checked == vector_count) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish(0);
    end
  end

  // Timeout
  initial begin
    #(10 * 64'(TIMEOUT));
    $display("fdc_cmul_tb: timeout");
    $display("BENCH FAIL");
    $finish(0);
  end

endmodule
