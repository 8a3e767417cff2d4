diff --git a/rtl/fdc_egress.sv b/rtl/fdc_egress.sv
index 0cc4834..afd47d4 100644
--- a/rtl/fdc_egress.sv
+++ b/rtl/fdc_egress.sv
@@ -6,6 +6,8 @@ module fdc_egress (
   input  logic              clk,
   input  logic              rst,
   input  logic              scan_en,
+  input  logic              rotator_enable,
+  input  logic [31:0]       rotator_step,
   output logic              out_valid,
   output logic [31:0]       out_data,
   input  logic              out_ready,
@@ -376,8 +378,9 @@ module fdc_egress (
   // --------------------------------------------------------------------------
   // Sample pipeline
   // --------------------------------------------------------------------------
-  // Four stages (lane select, conversion, difference, ramp) advance together
-  // and stall only while the output skid register is full.
+  // Four stages (lane select, conversion, difference, ramp) and the three of
+  // the rotator advance together and stall only while the output skid
+  // register is full.
   logic              stage1_valid;
   logic              stage2_valid;
   logic              stage3_valid;
@@ -523,6 +526,25 @@ module fdc_egress (
     stage4_data[31:16] <= blend(stage3_difference_q, stage3_old[31:16], stage3_weight[1]);
   end
 
+  // --------------------------------------------------------------------------
+  // Rotator
+  // --------------------------------------------------------------------------
+  logic              rotated_valid;
+  logic [31:0]       rotated_data;
+
+  fdc_rotator u_rotator (
+    .clk          (clk),
+    .rst          (rst),
+    .scan_en      (scan_en),
+    .enable       (rotator_enable),
+    .step         (rotator_step),
+    .advance      (advance),
+    .sample_valid (stage4_valid),
+    .sample_data  (stage4_data),
+    .result_valid (rotated_valid),
+    .result_data  (rotated_data)
+  );
+
   // --------------------------------------------------------------------------
   // Output registers
   // --------------------------------------------------------------------------
@@ -537,8 +559,8 @@ module fdc_egress (
   logic [31:0] hold_data;
 
   assign advance     = ~skid_valid;
-  assign offer_valid = skid_valid | stage4_valid;
-  assign offer_data  = skid_valid ? skid_data : stage4_data;
+  assign offer_valid = skid_valid | rotated_valid;
+  assign offer_data  = skid_valid ? skid_data : rotated_data;
   assign hold_data   = out_valid_q ? out_data : offer_data;
   assign out_valid   = out_valid_q & ~rst;
 
@@ -563,13 +585,13 @@ module fdc_egress (
 
   fdc_clock_gate u_skid_gate (
     .clk         (clk),
-    .enable      (~skid_valid & stage4_valid),
+    .enable      (~skid_valid & rotated_valid),
     .test_enable (scan_en),
     .gated_clk   (skid_clk)
   );
 
   always_ff @(posedge skid_clk) begin
-    skid_data <= stage4_data;
+    skid_data <= rotated_data;
   end
 
 endmodule
diff --git a/rtl/fdc_regs.sv b/rtl/fdc_regs.sv
index 7a29a36..652a8e5 100644
--- a/rtl/fdc_regs.sv
+++ b/rtl/fdc_regs.sv
@@ -19,6 +19,8 @@ module fdc_regs (
   output logic         hresp,
   input  logic         scan_en,
   output logic         enable,
+  output logic         rotator_enable,
+  output logic [31:0]  rotator_step,
   output logic         twiddle_request,
   output logic [7:0]   twiddle_index,
   output logic [127:0] twiddle_entry,
@@ -29,17 +31,19 @@ module fdc_regs (
 );
 
   // ==========================================================================
-  // Register offsets (haddr[4:2])
+  // Register offsets (haddr[5:2])
   // ==========================================================================
 
-  localparam logic [2:0] OFFSET_CTRL     = 3'd0;
-  localparam logic [2:0] OFFSET_STATUS   = 3'd1;
-  localparam logic [2:0] OFFSET_INDEX    = 3'd2;
-  localparam logic [2:0] OFFSET_RESERVED = 3'd3;
-  localparam logic [2:0] OFFSET_DATA0    = 3'd4;
-  localparam logic [2:0] OFFSET_DATA1    = 3'd5;
-  localparam logic [2:0] OFFSET_DATA2    = 3'd6;
-  localparam logic [2:0] OFFSET_DATA3    = 3'd7;
+  localparam logic [3:0] OFFSET_CTRL     = 4'd0;
+  localparam logic [3:0] OFFSET_STATUS   = 4'd1;
+  localparam logic [3:0] OFFSET_INDEX    = 4'd2;
+  localparam logic [3:0] OFFSET_RESERVED = 4'd3;
+  localparam logic [3:0] OFFSET_DATA0    = 4'd4;
+  localparam logic [3:0] OFFSET_DATA1    = 4'd5;
+  localparam logic [3:0] OFFSET_DATA2    = 4'd6;
+  localparam logic [3:0] OFFSET_DATA3    = 4'd7;
+  localparam logic [3:0] OFFSET_ROT_STEP = 4'd8;
+  localparam logic [3:0] OFFSET_ROT_CTRL = 4'd9;
 
   // Loaded on every CTRL write, IDLE may rise 8 cycles after it
   localparam logic [2:0] SETTLE_CYCLES   = 3'd7;
@@ -81,28 +85,35 @@ module fdc_regs (
   // Address phase
   // ==========================================================================
 
-  logic transfer;
-  logic word_access;
-  logic mapped;
-  logic twiddle_blocked;
-  logic start_error;
-  logic start_read;
-  logic start_write;
-  logic start_commit;
-  logic idle_next;
+  logic [3:0] offset;
+  logic       transfer;
+  logic       word_access;
+  logic       mapped;
+  logic       twiddle_blocked;
+  logic       step_blocked;
+  logic       rotator_enable_next;
+  logic       start_error;
+  logic       start_read;
+  logic       start_write;
+  logic       start_commit;
+  logic       idle_next;
 
   // Only this decode runs from the AHB inputs, which arrive half a cycle
   // late. Register selects are decoded from phase_offset in the data phase.
+  // A ROT_STEP write is refused when ROT_CTRL.ENABLE will be set in its data
+  // phase, which a ROT_CTRL write in the same cycle decides.
+  assign offset          = haddr[5:2];
   assign transfer        = hsel & hready & htrans[1];
   assign word_access     = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
-  assign mapped          = (haddr[11:5] == 7'd0) & (haddr[4:2] != OFFSET_RESERVED);
+  assign mapped          = (haddr[11:6] == 6'd0) & (offset != OFFSET_RESERVED) & (offset <= OFFSET_ROT_CTRL);
   assign twiddle_blocked = hwrite & haddr[4] & ~idle_next;
+  assign step_blocked    = hwrite & (offset == OFFSET_ROT_STEP) & rotator_enable_next;
 
   // Transfer kind
-  assign start_error  = transfer & ~(word_access & mapped & ~twiddle_blocked);
+  assign start_error  = transfer & ~(word_access & mapped & ~twiddle_blocked & ~step_blocked);
   assign start_read   = transfer & ~start_error & ~hwrite;
-  assign start_write  = transfer & ~start_error & hwrite & (haddr[4:2] != OFFSET_DATA3);
-  assign start_commit = transfer & ~start_error & hwrite & (haddr[4:2] == OFFSET_DATA3);
+  assign start_write  = transfer & ~start_error & hwrite & (offset != OFFSET_DATA3);
+  assign start_commit = transfer & ~start_error & hwrite & (offset == OFFSET_DATA3);
 
   // ==========================================================================
   // Data phase state
@@ -114,7 +125,7 @@ module fdc_regs (
   logic       commit_wait;
   logic       commit_first;
   logic       commit_done;
-  logic [2:0] phase_offset;
+  logic [3:0] phase_offset;
 
   logic commit_ok;
   logic commit_abort;
@@ -128,7 +139,7 @@ module fdc_regs (
 
   // Phase registers
   always_ff @(posedge clk) begin
-    phase_offset <= haddr[4:2];
+    phase_offset <= offset;
   end
 
   always_ff @(posedge clk) begin
@@ -178,11 +189,15 @@ module fdc_regs (
   logic       write_ctrl;
   logic       write_status;
   logic       write_index;
+  logic       write_rotator_step;
+  logic       write_rotator_ctrl;
   logic [3:0] write_word;
 
-  assign write_ctrl   = write_phase & (phase_offset == OFFSET_CTRL);
-  assign write_status = write_phase & (phase_offset == OFFSET_STATUS);
-  assign write_index  = write_phase & (phase_offset == OFFSET_INDEX);
+  assign write_ctrl         = write_phase & (phase_offset == OFFSET_CTRL);
+  assign write_status       = write_phase & (phase_offset == OFFSET_STATUS);
+  assign write_index        = write_phase & (phase_offset == OFFSET_INDEX);
+  assign write_rotator_step = write_phase & (phase_offset == OFFSET_ROT_STEP);
+  assign write_rotator_ctrl = write_phase & (phase_offset == OFFSET_ROT_CTRL);
 
   assign write_word[0] = write_phase & (phase_offset == OFFSET_DATA0);
   assign write_word[1] = write_phase & (phase_offset == OFFSET_DATA1);
@@ -303,20 +318,51 @@ module fdc_regs (
 
   assign twiddle_entry = entry_word;
 
+  // ==========================================================================
+  // Rotator
+  // ==========================================================================
+
+  logic step_clock;
+
+  assign rotator_enable_next = write_rotator_ctrl ? hwdata[0] : rotator_enable;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      rotator_enable <= 1'b0;
+    else
+      rotator_enable <= rotator_enable_next;
+  end
+
+  fdc_clock_gate u_gate_step (
+    .clk         (clk),
+    .enable      (write_rotator_step | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (step_clock)
+  );
+
+  always_ff @(posedge step_clock) begin
+    if (!rst_n)
+      rotator_step <= '0;
+    else
+      rotator_step <= hwdata;
+  end
+
   // ==========================================================================
   // Read data
   // ==========================================================================
 
   always_comb begin
     case (phase_offset)
-      OFFSET_CTRL:   read_value = {31'd0, enable};
-      OFFSET_STATUS: read_value = {29'd0, tap_error, status_core_reset, status_idle};
-      OFFSET_INDEX:  read_value = {24'd0, twiddle_index};
-      OFFSET_DATA0:  read_value = entry_word[0];
-      OFFSET_DATA1:  read_value = entry_word[1];
-      OFFSET_DATA2:  read_value = entry_word[2];
-      OFFSET_DATA3:  read_value = entry_word[3];
-      default:       read_value = '0;
+      OFFSET_CTRL:     read_value = {31'd0, enable};
+      OFFSET_STATUS:   read_value = {29'd0, tap_error, status_core_reset, status_idle};
+      OFFSET_INDEX:    read_value = {24'd0, twiddle_index};
+      OFFSET_DATA0:    read_value = entry_word[0];
+      OFFSET_DATA1:    read_value = entry_word[1];
+      OFFSET_DATA2:    read_value = entry_word[2];
+      OFFSET_DATA3:    read_value = entry_word[3];
+      OFFSET_ROT_STEP: read_value = rotator_step;
+      OFFSET_ROT_CTRL: read_value = {31'd0, rotator_enable};
+      default:         read_value = '0;
     endcase
   end
 
diff --git a/rtl/fdc_rotator.sv b/rtl/fdc_rotator.sv
new file mode 100644
index 0000000..656104d
--- /dev/null
+++ b/rtl/fdc_rotator.sv
@@ -0,0 +1,383 @@
+// ============================================================================
+// fdc_rotator.sv  Carrier-offset rotator of the output samples
+// ============================================================================
+
+module fdc_rotator (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        scan_en,
+  input  logic        enable,
+  input  logic [31:0] step,
+  input  logic        advance,
+  input  logic        sample_valid,
+  input  logic [31:0] sample_data,
+  output logic        result_valid,
+  output logic [31:0] result_data
+);
+
+  localparam int  INDEX_BITS = 12;
+  localparam int  ENTRIES    = 1 << (INDEX_BITS - 2);
+  localparam int  ADDRESS    = INDEX_BITS - 2;
+  localparam int  FRACTION   = 12;
+  localparam int  MAGNITUDE  = FRACTION + 1;
+  localparam int  DIGITS     = 8;
+  localparam int  PARTIAL    = MAGNITUDE + 2;
+  localparam int  COLUMNS    = FRACTION + 18;
+  localparam int  ROWS       = 2 * DIGITS + 3;
+  localparam int  LEVELS     = 6;
+  localparam real PI         = 3.14159265358979323846;
+
+  // The accumulator holds the phase plus half an index step, so that its top
+  // twelve bits are the phase rounded to the table's resolution.
+  localparam logic [31:0] PHASE_START = 32'(1) << (31 - INDEX_BITS);
+
+  typedef logic [ENTRIES-1:0][MAGNITUDE-1:0] table_t;
+
+  // ==========================================================================
+  // Quarter-wave table
+  // ==========================================================================
+  // Entry i is round(4096 sin(pi i / 2048)) for i = 0 to 1,024. Both reads
+  // fold their position into the first half, so the table is kept as its
+  // lower half (entries 0 to 512) and its upper half mirrored (entries 1,024
+  // down to 512), each read once at the folded address. Addresses above 512
+  // are never read and hold zero.
+  function automatic table_t half_table(input bit upper);
+    table_t entries;
+    int     position;
+    for (int address = 0; address < ENTRIES; address++) begin
+      position         = upper ? ENTRIES - address : address;
+      entries[address] = (address > ENTRIES / 2) ? '0
+                       : MAGNITUDE'($rtoi($floor(real'(1 << FRACTION)
+                                                 * $sin(PI * real'(position) / real'(2 * ENTRIES))
+                                                 + 0.5)));
+    end
+    return entries;
+  endfunction
+
+  localparam table_t LOWER = half_table(1'b0);
+  localparam table_t UPPER = half_table(1'b1);
+
+  // A read is a tree of two-way selects on the address bits. An indexed read
+  // of a constant array becomes a ROM, which the flow refuses above 4,096
+  // bits and would only map back to logic.
+  function automatic logic [MAGNITUDE-1:0] read_table(input table_t             entries,
+                                                      input logic [ADDRESS-1:0] address);
+    table_t level;
+    level = entries;
+    for (int bit_number = 0; bit_number < ADDRESS; bit_number++) begin
+      for (int node = 0; node < (1 << (ADDRESS - 1 - bit_number)); node++) begin
+        level[node] = address[bit_number] ? level[2*node+1] : level[2*node];
+      end
+    end
+    return level[0];
+  endfunction
+
+  // ==========================================================================
+  // Bit matrix plan
+  // ==========================================================================
+  // The partial-product sign bits are entered inverted. This row subtracts
+  // their weight again for both products of a sum and adds the rounding half.
+  function automatic logic [COLUMNS-1:0] constant_row();
+    longint value;
+    value = longint'(1) << (FRACTION - 1);
+    for (int digit = 0; digit < DIGITS; digit++) begin
+      value -= longint'(2) << (2 * digit + PARTIAL - 1);
+    end
+    return COLUMNS'(value);
+  endfunction
+
+  localparam logic [COLUMNS-1:0] CONSTANT = constant_row();
+
+  // Rows left after each carry-save level, three rows becoming two
+  function automatic int rows_after(int level);
+    int count;
+    count = ROWS;
+    for (int done = 0; done < level; done++) begin
+      count -= count / 3;
+    end
+    return count;
+  endfunction
+
+  // Sklansky adder, giving the bits above the fraction
+  function automatic logic [COLUMNS-FRACTION-1:0] add(input logic [COLUMNS-1:0] x,
+                                                      input logic [COLUMNS-1:0] y);
+    logic [COLUMNS-1:0] g;
+    logic [COLUMNS-1:0] t;
+    logic [COLUMNS-1:0] h;
+    h = x ^ y;
+    g = x & y;
+    t = h;
+    for (int span = 1; span < COLUMNS; span = span * 2) begin
+      for (int k = 0; k < COLUMNS; k++) begin
+        if ((k / span) % 2 == 1) begin
+          g[k] = g[k] | (t[k] & g[(k / span) * span - 1]);
+          t[k] = t[k] & t[(k / span) * span - 1];
+        end
+      end
+    end
+    return h[COLUMNS-1:FRACTION] ^ g[COLUMNS-2:FRACTION-1];
+  endfunction
+
+  // ==========================================================================
+  // Phase accumulator and step
+  // ==========================================================================
+  logic        take;
+  logic [31:0] phase;
+  logic [31:0] step_core;
+  logic        phase_clk;
+  logic        step_clk;
+
+  assign take = advance & sample_valid;
+
+  fdc_clock_gate u_phase_gate (
+    .clk         (clk),
+    .enable      (rst | ~enable | take),
+    .test_enable (scan_en),
+    .gated_clk   (phase_clk)
+  );
+
+  always_ff @(posedge phase_clk) begin
+    if (rst | ~enable)
+      phase <= PHASE_START;
+    else
+      phase <= phase + step_core;
+  end
+
+  // The copy follows ROT_STEP while the core sees the rotator disabled and
+  // holds while it is enabled. ROT_STEP refuses writes while ROT_CTRL.ENABLE
+  // is set, so the held word has settled before the synchronized enable rises.
+  fdc_clock_gate u_step_gate (
+    .clk         (clk),
+    .enable      (~enable),
+    .test_enable (scan_en),
+    .gated_clk   (step_clk)
+  );
+
+  always_ff @(posedge step_clk) begin
+    step_core <= step;
+  end
+
+  // ==========================================================================
+  // Stage valids and clocks
+  // ==========================================================================
+  logic       stage1_valid;
+  logic       stage2_valid;
+  logic       stage3_valid;
+  logic [2:0] stage_clk;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stage1_valid <= 1'b0;
+      stage2_valid <= 1'b0;
+      stage3_valid <= 1'b0;
+    end
+    else if (advance) begin
+      stage1_valid <= sample_valid;
+      stage2_valid <= stage1_valid;
+      stage3_valid <= stage2_valid;
+    end
+  end
+
+  fdc_clock_gate u_stage1_gate (
+    .clk         (clk),
+    .enable      (take),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk[0])
+  );
+
+  fdc_clock_gate u_stage2_gate (
+    .clk         (clk),
+    .enable      (advance & stage1_valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk[1])
+  );
+
+  fdc_clock_gate u_stage3_gate (
+    .clk         (clk),
+    .enable      (advance & stage2_valid),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk[2])
+  );
+
+  assign result_valid = stage3_valid;
+
+  // ==========================================================================
+  // Stage 1
+  // ==========================================================================
+  logic [INDEX_BITS-1:0] index;
+  logic [ADDRESS-1:0]    position;
+  logic [ADDRESS-1:0]    address;
+  logic                  fold;
+  logic                  swap;
+  logic [MAGNITUDE-1:0]  lower;
+  logic [MAGNITUDE-1:0]  upper;
+  logic                  cosine_negative;
+  logic                  sine_negative;
+
+  // A sample taken while the core sees the rotator disabled reads index 0,
+  // whose cosine is exactly one, so it passes unchanged. Position r reads
+  // the sine at r and the cosine at 1,024 - r. Above 512 both reads fold to
+  // 1,024 - r and exchange halves, and an odd quadrant exchanges them again.
+  assign index           = enable ? phase[31:32-INDEX_BITS] : '0;
+  assign position        = index[ADDRESS-1:0];
+  assign fold            = position[ADDRESS-1];
+  assign address         = fold ? -position : position;
+  assign swap            = fold ^ index[INDEX_BITS-2];
+  assign lower           = read_table(LOWER, address);
+  assign upper           = read_table(UPPER, address);
+  assign cosine_negative = index[INDEX_BITS-1] ^ index[INDEX_BITS-2];
+  assign sine_negative   = index[INDEX_BITS-1];
+
+  // Booth recoding of I and Q
+  logic [1:0][DIGITS-1:0] sample_one;
+  logic [1:0][DIGITS-1:0] sample_two;
+  logic [1:0][DIGITS-1:0] sample_negate;
+
+  for (genvar component = 0; component < 2; component++) begin : g_recode
+    logic [16:0] padded;
+
+    assign padded = {sample_data[16*component +: 16], 1'b0};
+
+    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
+      assign sample_one[component][digit]    = padded[2*digit+1] ^ padded[2*digit];
+      assign sample_two[component][digit]    = (padded[2*digit+2] ^ padded[2*digit+1])
+                                             & ~(padded[2*digit+1] ^ padded[2*digit]);
+      assign sample_negate[component][digit] = padded[2*digit+2];
+    end
+  end
+
+  // Each product takes the sign of its cosine or sine by inverting the negate
+  // lines of its recoded sample. An inverted zero digit adds all ones and a
+  // one, which is zero. Products 0 and 1 (I cos, -Q sin) form I, products 2
+  // and 3 (I sin, Q cos) form Q.
+  logic [MAGNITUDE-1:0]   stage1_cosine;
+  logic [MAGNITUDE-1:0]   stage1_sine;
+  logic [1:0][DIGITS-1:0] stage1_one;
+  logic [1:0][DIGITS-1:0] stage1_two;
+  logic [3:0][DIGITS-1:0] stage1_negate;
+
+  always_ff @(posedge stage_clk[0]) begin
+    stage1_cosine    <= swap ? lower : upper;
+    stage1_sine      <= swap ? upper : lower;
+    stage1_one       <= sample_one;
+    stage1_two       <= sample_two;
+    stage1_negate[0] <= sample_negate[0] ^ {DIGITS{cosine_negative}};
+    stage1_negate[1] <= sample_negate[1] ^ {DIGITS{~sine_negative}};
+    stage1_negate[2] <= sample_negate[0] ^ {DIGITS{sine_negative}};
+    stage1_negate[3] <= sample_negate[1] ^ {DIGITS{cosine_negative}};
+  end
+
+  // ==========================================================================
+  // Stage 2
+  // ==========================================================================
+  // Booth selection
+  function automatic logic [PARTIAL-1:0] select(input logic                 one,
+                                                input logic                 two,
+                                                input logic                 negate,
+                                                input logic [MAGNITUDE-1:0] magnitude);
+    logic [PARTIAL:0]   extended;
+    logic [PARTIAL-1:0] partial;
+    extended = {2'b00, magnitude, 1'b0};
+    for (int column = 0; column < PARTIAL; column++) begin
+      partial[column] = ((one & extended[column+1]) | (two & extended[column])) ^ negate;
+    end
+    partial[PARTIAL-1] = ~partial[PARTIAL-1];
+    return partial;
+  endfunction
+
+  // Carry-save adder as {carry, sum}
+  function automatic logic [2*COLUMNS-1:0] carry_save(input logic [COLUMNS-1:0] x,
+                                                      input logic [COLUMNS-1:0] y,
+                                                      input logic [COLUMNS-1:0] z);
+    logic [COLUMNS-2:0] carry;
+    carry = (x[COLUMNS-2:0] & y[COLUMNS-2:0])
+          | (x[COLUMNS-2:0] & z[COLUMNS-2:0])
+          | (y[COLUMNS-2:0] & z[COLUMNS-2:0]);
+    return {carry, 1'b0, x ^ y ^ z};
+  endfunction
+
+  logic [1:0][1:0][COLUMNS-1:0] stage2_rows;
+
+  // The columns hold the exact sum, at most 2^28 in magnitude, so every sum
+  // below can wrap modulo 2^COLUMNS.
+  for (genvar sum = 0; sum < 2; sum++) begin : g_sum
+    logic [MAGNITUDE-1:0] first_magnitude;
+    logic [MAGNITUDE-1:0] second_magnitude;
+    logic [COLUMNS-1:0]   matrix [ROWS];
+
+    assign first_magnitude  = (sum == 0) ? stage1_cosine : stage1_sine;
+    assign second_magnitude = (sum == 0) ? stage1_sine : stage1_cosine;
+
+    // Initial bit matrix
+    always_comb begin
+      for (int digit = 0; digit < DIGITS; digit++) begin
+        matrix[2*digit]   = COLUMNS'(select(stage1_one[0][digit], stage1_two[0][digit],
+                                            stage1_negate[2*sum][digit], first_magnitude)) << (2 * digit);
+        matrix[2*digit+1] = COLUMNS'(select(stage1_one[1][digit], stage1_two[1][digit],
+                                            stage1_negate[2*sum+1][digit], second_magnitude)) << (2 * digit);
+      end
+      matrix[2*DIGITS]   = '0;
+      matrix[2*DIGITS+1] = '0;
+      for (int digit = 0; digit < DIGITS; digit++) begin
+        matrix[2*DIGITS][2*digit]   = stage1_negate[2*sum][digit];
+        matrix[2*DIGITS+1][2*digit] = stage1_negate[2*sum+1][digit];
+      end
+      matrix[2*DIGITS+2] = CONSTANT;
+    end
+
+    // Carry-save levels
+    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
+      localparam int COUNT = rows_after(level);
+
+      logic [COLUMNS-1:0] rows [COUNT];
+
+      if (level == 0) begin : g_first
+        assign rows = matrix;
+      end
+      else begin : g_reduce
+        localparam int INPUTS = rows_after(level - 1);
+        localparam int ADDERS = INPUTS / 3;
+
+        for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
+          assign {rows[2*adder+1], rows[2*adder]} = carry_save(g_level[level-1].rows[3*adder],
+                                                               g_level[level-1].rows[3*adder+1],
+                                                               g_level[level-1].rows[3*adder+2]);
+        end
+
+        for (genvar passed = 3 * ADDERS; passed < INPUTS; passed++) begin : g_pass
+          assign rows[passed-ADDERS] = g_level[level-1].rows[passed];
+        end
+      end
+    end
+
+    always_ff @(posedge stage_clk[1]) begin
+      stage2_rows[sum][0] <= g_level[LEVELS].rows[0];
+      stage2_rows[sum][1] <= g_level[LEVELS].rows[1];
+    end
+  end
+
+  // A wrong level count instantiates a module that does not exist, so
+  // elaboration stops in any tool that reads this file.
+  if (rows_after(LEVELS) != 2) begin : g_invalid_levels
+    fdc_rotator_levels_are_invalid u_invalid ();
+  end
+
+  // ==========================================================================
+  // Stage 3
+  // ==========================================================================
+  // The sum above the fraction has 18 bits and is limited to 16
+  function automatic logic [15:0] saturate(input logic [17:0] rounded);
+    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111)
+      return rounded[15:0];
+    else if (rounded[17])
+      return 16'h8000;
+    else
+      return 16'h7fff;
+  endfunction
+
+  always_ff @(posedge stage_clk[2]) begin
+    result_data[15:0]  <= saturate(add(stage2_rows[0][0], stage2_rows[0][1]));
+    result_data[31:16] <= saturate(add(stage2_rows[1][0], stage2_rows[1][1]));
+  end
+
+endmodule
diff --git a/rtl/seimas_fdc.sv b/rtl/seimas_fdc.sv
index b3759c4..4df812b 100644
--- a/rtl/seimas_fdc.sv
+++ b/rtl/seimas_fdc.sv
@@ -41,11 +41,14 @@ module seimas_fdc #(
   // --------------------------------------------------------------------------
   // Reset, enable and idle
   // --------------------------------------------------------------------------
-  logic rst;
-  logic enable_fabric;
-  logic enable_core;
-  logic engine_busy;
-  logic core_idle;
+  logic        rst;
+  logic        enable_fabric;
+  logic        enable_core;
+  logic        engine_busy;
+  logic        core_idle;
+  logic        rotator_enable_fabric;
+  logic        rotator_enable_core;
+  logic [31:0] rotator_step;
 
   fdc_reset_sync u_reset_sync (
     .clk       (core_clk),
@@ -60,6 +63,12 @@ module seimas_fdc #(
     .q   (enable_core)
   );
 
+  fdc_sync u_sync_rotator_enable (
+    .clk (core_clk),
+    .d   (rotator_enable_fabric),
+    .q   (rotator_enable_core)
+  );
+
   // Registered so that the fabric synchronizers never sample a glitch of the
   // two inputs changing together.
   always_ff @(posedge core_clk) begin
@@ -350,6 +359,8 @@ module seimas_fdc #(
     .hresp               (hresp),
     .scan_en             (scan_en),
     .enable              (enable_fabric),
+    .rotator_enable      (rotator_enable_fabric),
+    .rotator_step        (rotator_step),
     .twiddle_request     (twiddle_request),
     .twiddle_index       (twiddle_index),
     .twiddle_entry       (twiddle_entry),
@@ -552,6 +563,8 @@ module seimas_fdc #(
     .clk             (core_clk),
     .rst             (rst),
     .scan_en         (scan_en),
+    .rotator_enable  (rotator_enable_core),
+    .rotator_step    (rotator_step),
     .out_valid       (out_valid),
     .out_data        (out_data),
     .out_ready       (out_ready),
diff --git a/signoff/seimas_fdc.toml b/signoff/seimas_fdc.toml
index cc58890..a8f83c6 100644
--- a/signoff/seimas_fdc.toml
+++ b/signoff/seimas_fdc.toml
@@ -115,8 +115,8 @@ reason = "scan flip-flops are swapped in after the floorplan and stitched into c
 # (fdc_sync) of the receiving clock
 [[crossing]]
 scheme = "synchroniser"
-from   = ["core_idle", "u_regs.enable", "u_regs.twiddle_request", "u_tap_stage.tap_error_toggle", "u_twiddle_load.twiddle_acknowledge"]
-reason = "registered core idle state to STATUS.IDLE, CTRL.ENABLE to the core, and the twiddle request, acknowledge and tap error toggle of the handshakes between the domains"
+from   = ["core_idle", "u_regs.enable", "u_regs.rotator_enable", "u_regs.twiddle_request", "u_tap_stage.tap_error_toggle", "u_twiddle_load.twiddle_acknowledge"]
+reason = "registered core idle state to STATUS.IDLE, CTRL.ENABLE and ROT_CTRL.ENABLE to the core, and the twiddle request, acknowledge and tap error toggle of the handshakes between the domains"
 
 [[crossing]]
 scheme = "reset"
@@ -137,6 +137,15 @@ from   = ["u_regs.g_word[*].word_value", "u_regs.twiddle_index"]
 to     = ["u_tw.wdata_q", "u_tw.addr_q"]
 reason = "twiddle entry and index, stable from before twiddle_request rises until the acknowledge returns"
 
+# The core copies ROT_STEP while it sees ROT_CTRL.ENABLE clear and holds the
+# copy while it sees the enable set. ROT_STEP refuses writes while the enable
+# is set, so the word is stable from before the synchronized enable rises.
+[[crossing]]
+scheme = "qualified"
+from   = ["u_regs.rotator_step"]
+to     = ["u_egress.u_rotator.step_core"]
+reason = "rotator step, stable from before u_sync_rotator_enable rises until the fabric clears ROT_CTRL.ENABLE"
+
 # ============================================================================
 # Structure
 # ============================================================================
