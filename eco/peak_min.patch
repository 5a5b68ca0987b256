# -----------------------------------------------------------------------------
# peak_min.patch
# Release 1.3 RTL and bench for the PEAK_MIN register
# -----------------------------------------------------------------------------

--- a/rtl/top/cabrera_hist.sv
+++ b/rtl/top/cabrera_hist.sv
@@ -238,6 +238,7 @@
   logic        ack_error;
   logic        expo_request;
   logic [15:0] eps;
+  logic [15:0] peak_min;
   logic        exposing;
   logic        readout_busy;
   logic        partitions_ready;
@@ -281,6 +282,7 @@
     .ack_error        (ack_error),
     .expo_request     (expo_request),
     .eps              (eps),
+    .peak_min         (peak_min),
     .exposing         (exposing),
     .readout_busy     (readout_busy),
     .partitions_ready (partitions_ready),
@@ -377,6 +379,7 @@
     .word_valid (word_valid),
     .word_data  (word_data),
     .word_last  (word_last),
+    .peak_min   (peak_min),
     .code_valid (code_valid),
     .code       (code)
   );
--- a/rtl/top/core_regs.sv
+++ b/rtl/top/core_regs.sv
@@ -19,6 +19,7 @@
 
   output logic         expo_request,
   output logic [15:0]  eps,
+  output logic [15:0]  peak_min,
   input  logic         exposing,
   input  logic         readout_busy,
   input  logic         partitions_ready,
@@ -48,6 +49,7 @@
   localparam logic [2:0]  REG_EPS       = 3'd5;
   localparam logic [2:0]  REG_FRAMES    = 3'd6;
   localparam logic [2:0]  REG_CLEAR     = 3'd7;
+  localparam logic [9:0]  REG_PEAK_MIN  = 10'h008;
 
   logic         req_seen;
   logic         ack_q;
@@ -62,6 +64,7 @@
   logic [11:0]  gate_hi_q;
   logic [2:0]   shift_q;
   logic [15:0]  eps_q;
+  logic [15:0]  peak_min_q;
   logic [15:0]  frames_q;
   logic         abandoned_q;
 
@@ -78,6 +81,7 @@
   logic         is_local;
   logic         is_counter;
   logic         is_offset;
+  logic         is_peak_min;
   logic [2:0]   local_index;
   logic [1:0]   partition;
   logic [1:0]   counter_index;
@@ -91,6 +95,7 @@
   logic         write_gate;
   logic         write_shift;
   logic         write_eps;
+  logic         write_peak_min;
   logic         finish_remote;
   logic         respond;
   logic         respond_error;
@@ -112,6 +117,7 @@
   assign is_local       = (req_addr[9:3] == 7'd0);
   assign is_counter     = (req_addr[9:4] == 6'b000100) && (req_addr[1:0] != 2'd3);
   assign is_offset      = (req_addr[9:8] == 2'b01);
+  assign is_peak_min    = (req_addr == REG_PEAK_MIN);
   assign local_index    = req_addr[2:0];
   assign partition      = is_offset ? req_addr[7:6] : req_addr[3:2];
   assign counter_index  = req_addr[1:0];
@@ -122,6 +128,7 @@
   assign write_gate     = start && is_local && req_write && (local_index == REG_GATE);
   assign write_shift    = start && is_local && req_write && (local_index == REG_SHIFT);
   assign write_eps      = start && is_local && req_write && (local_index == REG_EPS);
+  assign write_peak_min = start && is_peak_min && req_write;
 
   // Partition traffic: GATE, BIN_SHIFT and COUNT_CLEAR writes go to all four,
   // counter reads and offset accesses to the addressed one. Writes to the
@@ -159,6 +166,8 @@
         REG_FRAMES: local_rdata = {16'd0, frames_q};
         default:    local_rdata = 32'd0;
       endcase
+    end else if (is_peak_min) begin
+      local_rdata = {16'd0, peak_min_q};
     end
   end
 
@@ -218,6 +227,7 @@
       gate_hi_q   <= 12'd0;
       shift_q     <= 3'd0;
       eps_q       <= 16'd1;
+      peak_min_q  <= 16'd0;
       frames_q    <= 16'd0;
       abandoned_q <= 1'b0;
     end else begin
@@ -234,6 +244,9 @@
       if (write_eps) begin
         eps_q <= (req_wdata[15:0] == 16'd0) ? 16'd1 : req_wdata[15:0];
       end
+      if (write_peak_min) begin
+        peak_min_q <= req_wdata[15:0];
+      end
       if (frame_sent) begin
         frames_q <= frames_q + 16'd1;
       end
@@ -297,6 +310,7 @@
   assign ack_error    = ack_error_q;
   assign expo_request = expo_q;
   assign eps          = eps_q;
+  assign peak_min     = peak_min_q;
   assign cfg_valid    = cfg_valid_q;
   assign cfg_write    = cfg_write_q;
   assign cfg_addr     = cfg_addr_q;
--- a/rtl/top/depth_extract.sv
+++ b/rtl/top/depth_extract.sv
@@ -11,6 +11,7 @@
   input  logic        word_valid,
   input  logic [31:0] word_data,
   input  logic        word_last,
+  input  logic [15:0] peak_min,
   output logic        code_valid,
   output logic [15:0] code
 );
@@ -190,13 +191,15 @@
       snap_right_q <= right_next;
     end
 
+    // peak_min is read live, once a zone, so a write during a readout
+    // reaches only the zones whose snapshot follows it
     if (snap_valid_q) begin
       step_q      <= 4'd10;
       sum_q       <= sum_init;
       remainder_q <= {2'b00, magnitude};
       quotient_q  <= 11'd0;
       negative_q  <= difference_negative;
-      empty_q     <= (snap_peak_q == 16'd0);
+      empty_q     <= (snap_peak_q == 16'd0) || (snap_peak_q < peak_min);
       bin_q       <= snap_bin_q;
     end else if (divide_q) begin
       step_q      <= step_q - 4'd1;
--- a/tb/cabrera_hist_tb.sv
+++ b/tb/cabrera_hist_tb.sv
@@ -37,6 +37,7 @@
   localparam logic [11:0] EPS         = 12'h014;
   localparam logic [11:0] FRAMES      = 12'h018;
   localparam logic [11:0] COUNT_CLEAR = 12'h01C;
+  localparam logic [11:0] PEAK_MIN    = 12'h020;
   localparam logic [31:0] ID_VALUE    = 32'h4348_0100;
 
   localparam logic [31:0] EXPOSING    = 32'h1;
@@ -1452,6 +1453,7 @@
     apb_expect(EPS,         32'h1,    "reset value");
     apb_expect(FRAMES,      32'h0,    "reset value");
     apb_expect(COUNT_CLEAR, 32'h0,    "write-only read");
+    apb_expect(PEAK_MIN,    32'h0,    "reset value");
     for (int p = 0; p < ports; p++) begin
       for (int k = 0; k < 4; k++) apb_expect(12'h100 + 12'(16 * p + 4 * k), 32'h0, "counter reset value");
       for (int z = 0; z < zones; z++) apb_expect(12'h400 + 12'(256 * p + 4 * z), 32'h0, "OFFSET reset value");
@@ -1498,7 +1500,7 @@
     for (int k = 0; k < 24; k++) begin
       logic [11:0] addr;
       case (k % 4)
-        0:       addr = 12'h020 + 12'(4 * $urandom_range(0, 55));
+        0:       addr = 12'h024 + 12'(4 * $urandom_range(0, 54));
         1:       addr = 12'h10C + 12'(16 * $urandom_range(0, 3));
         2:       addr = 12'h140 + 12'(4 * $urandom_range(0, 175));
         default: addr = 12'h800 + 12'(4 * $urandom_range(0, 511));
@@ -2241,6 +2243,90 @@
     probe_burst_to_end();
   endtask
 
+  // ---- Minimum peak ---------------------------------------------------------------
+
+  logic [15:0] peak_min_steps [2];
+
+  // One frame of top_peak_min, checked over rows 0 to 15, which hold every
+  // zone of the case, and then cut by rst_pix_n to keep the run short. Step 0
+  // keeps PEAK_MIN as it is, and step k writes its threshold while
+  // STATUS.ready is set, or during the exposure when asked to.
+  task automatic peak_min_frame(input int step, input bit during_exposure);
+    string       what;
+    logic [31:0] status;
+    int          waited;
+    int          previous_count;
+    what = step == 0 ? "top_peak_min at PEAK_MIN's reset value"
+                     : $sformatf("top_peak_min at PEAK_MIN %0d", peak_min_steps[step - 1]);
+    if (step > 0) $readmemh($sformatf("tests/cases/top_peak_min/frame_%0d.hex", step), frame_expected);
+    apb_write(COUNT_CLEAR, 32'h0);
+
+    if (step > 0 && !during_exposure) begin
+      apb_expect(STATUS, READY, {what, ": STATUS before the write"});
+      apb_write(PEAK_MIN, 32'(peak_min_steps[step - 1]));
+    end
+    start_exposure();
+    if (step > 0 && during_exposure) begin
+      apb_read(STATUS, status);
+      if ((status & EXPOSING) == 0) error($sformatf("%s: STATUS 0x%08h at the write", what, status));
+      apb_write(PEAK_MIN, 32'(peak_min_steps[step - 1]));
+    end
+    stream_events();
+    end_exposure();
+    check_top_counts(what);
+
+    waited = 0;
+    while (!(line_index == 16 && in_frame) && waited < 400000) begin
+      @(posedge clk_pix);
+      waited++;
+    end
+    if (waited >= 400000) error({what, ": frame never reached row 16"});
+    compare_frame(16 * image_size, what);
+
+    previous_count = frames_cut;
+    pulse_resets(1'b0, 1'b0, 1'b1);
+    if (frames_cut != previous_count + 1) error({what, ": rst_pix_n in row 16 did not cut the frame"});
+    wait_status(BUSY | ABANDONED, ABANDONED, {what, ": clear after the cut"});
+    apb_write(STATUS, ABANDONED);
+    apb_expect(STATUS, READY, {what, ": STATUS after clearing abandoned"});
+  endtask
+
+  task automatic run_peak_min();
+    load_top_case("top_peak_min");
+    peak_min_steps[1] = 16'hEEEE;
+    $readmemh("tests/cases/top_peak_min/peak_min.hex", peak_min_steps);
+    if (peak_min_steps[1] == 16'hEEEE) error("case top_peak_min: peak_min.hex missing or short");
+    apply_top_config();
+
+    // reset value
+    apb_expect(PEAK_MIN, 32'h0, "PEAK_MIN reset value");
+    peak_min_frame(0, 1'b0);
+
+    // read back, bits 31:16 read 0
+    apb_write(PEAK_MIN, 32'hFFFF_FFFF);
+    apb_expect(PEAK_MIN, 32'h0000_FFFF, "PEAK_MIN");
+    apb_write(PEAK_MIN, 32'h5A5A_A5A5);
+    apb_expect(PEAK_MIN, 32'h0000_A5A5, "PEAK_MIN");
+    apb_write(PEAK_MIN, 32'hA5A5_5A5A);
+    apb_expect(PEAK_MIN, 32'h0000_5A5A, "PEAK_MIN");
+    apb_expect(PEAK_MIN, 32'h0000_5A5A, "PEAK_MIN read twice");
+    apb_access(1'b1, PEAK_MIN, 32'h0000_1234, 4'h0);
+    apb_expect(PEAK_MIN, 32'h0000_5A5A, "PEAK_MIN after a write with pstrb 0");
+    apb_expect(EPS, 32'd40, "EPS beside PEAK_MIN");
+    apb_expect(12'h024, 32'h0, "unmapped address above PEAK_MIN");
+
+    // threshold written while ready, then a new one during the next exposure
+    peak_min_frame(1, 1'b0);
+    peak_min_frame(2, 1'b1);
+    apb_expect(PEAK_MIN, 32'(peak_min_steps[1]), "PEAK_MIN after the frames");
+
+    // rst_core_n alone restores the reset value
+    apb_write(PEAK_MIN, 32'h0000_FFFF);
+    pulse_resets(1'b1, 1'b0, 1'b0);
+    wait_status(READY, READY, "ready after rst_core_n");
+    apb_expect(PEAK_MIN, 32'h0, "PEAK_MIN after rst_core_n");
+  endtask
+
   // ---- Main -----------------------------------------------------------------------
 
   // Clocks stand in processes of their own, away from the long main sequence
@@ -2288,6 +2374,7 @@
       "reset_all":   run_reset_all();
       "review":      run_review();
       "count_clear": run_count_clear();
+      "peak_min":    run_peak_min();
       default:       error({"unknown test ", test_name});
     endcase
     report_cuts();
