// -----------------------------------------------------------------------------
// cabrera_hist_tb.sv
// Self-checking top-level testbench of the histogram engine
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module cabrera_hist_tb;

  // ---- Run control --------------------------------------------------------------

  localparam real APB_PERIOD_NS  = 40.0;
  localparam real PIX_PERIOD_NS  = 10.0;
  localparam real SAMPLE_NS      = 0.5;
  localparam real DRIVE_NS       = 1.0;
  localparam real RESET_NS       = 320.0;
  localparam real CUT_WINDOW_NS  = 3000.0;
  localparam real WATCHDOG_NS    = 12.0e6;
  localparam real FRAME_WAIT_NS  = 2.5e6;
  localparam int  MAX_EVENTS     = 65536;
  localparam int  PIXELS         = 16384;
  localparam int  CLEAR_CYCLES   = 512;
  localparam int  BANK_WORDS     = 1024;

  // evt_ready follows rst_core_n through the two-flop reset synchronizer, the
  // partition's reset register and its own register.
  localparam int  EVT_RESET_EDGES = 4;

  // The probe's idle follows expo_on through its pin register and idle register
  localparam int  IDLE_ALLOWANCE = 2;

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] GATE        = 12'h00C;
  localparam logic [11:0] BIN_SHIFT   = 12'h010;
  localparam logic [11:0] EPS         = 12'h014;
  localparam logic [11:0] FRAMES      = 12'h018;
  localparam logic [11:0] COUNT_CLEAR = 12'h01C;
  localparam logic [31:0] ID_VALUE    = 32'h4348_0100;

  localparam logic [31:0] EXPOSING    = 32'h1;
  localparam logic [31:0] BUSY        = 32'h2;
  localparam logic [31:0] READY       = 32'h4;
  localparam logic [31:0] ABANDONED   = 32'h8;

  real         period_ns   = 8.51;
  string       test_name   = "workload";
  int unsigned seed        = 1;
  int unsigned errors      = 0;
  string       first_error = "";

  // Loop bounds are variables, so that Verilator keeps the bench's loops as
  // loops instead of copying their bodies.
  int          ports            = 4;
  int          zones            = 64;
  int          zone_bins        = 32;
  int          zone_rows        = 8;
  int          zone_cols        = 8;
  int          zone_words       = 16;
  int          pixel_rows       = 64;
  int          halves           = 2;
  int          lanes            = 4;
  int          banks            = 4;
  int          image_size       = 128;
  int          sweep_start      = -1;
  int          transfer_offsets = 5;

  // ---- Clocks and resets ----------------------------------------------------------

  logic        clk_core    = 1'b0;
  logic        clk_apb     = 1'b0;
  logic        clk_pix     = 1'b0;
  logic        rst_core_n  = 1'b0;
  logic        rst_apb_n   = 1'b0;
  logic        rst_pix_n   = 1'b0;
  logic        probe_rst_n = 1'b0;

  // ---- Design under test ----------------------------------------------------------

  logic [3:0]  evt_valid   = '0;
  logic [23:0] evt_data [4];
  logic [3:0]  evt_ready;
  logic [95:0] byp_in      = '0;
  logic [95:0] byp_out;
  logic [15:0] pix_data;
  logic        pix_line;
  logic        pix_frame;
  logic        clk_pix_fwd;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [2:0]  apb_pprot   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en     = 1'b0;
  logic [23:0] scan_in     = '0;
  logic [23:0] scan_out;

  cabrera_hist dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .clk_pix     (clk_pix),
    .rst_pix_n   (rst_pix_n),
    .evt0_valid  (evt_valid[0]),
    .evt0_data   (evt_data[0]),
    .evt0_ready  (evt_ready[0]),
    .evt1_valid  (evt_valid[1]),
    .evt1_data   (evt_data[1]),
    .evt1_ready  (evt_ready[1]),
    .evt2_valid  (evt_valid[2]),
    .evt2_data   (evt_data[2]),
    .evt2_ready  (evt_ready[2]),
    .evt3_valid  (evt_valid[3]),
    .evt3_data   (evt_data[3]),
    .evt3_ready  (evt_ready[3]),
    .byp_in      (byp_in),
    .byp_out     (byp_out),
    .pix_data    (pix_data),
    .pix_line    (pix_line),
    .pix_frame   (pix_frame),
    .clk_pix_fwd (clk_pix_fwd),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---- Partition probe ------------------------------------------------------------

  // Commit and bank contents are not visible at the top's ports, so a partition
  // of its own, driven by the bench, stands beside the design for those runs.
  logic        probe_evt_valid     = 1'b0;
  logic [23:0] probe_evt_data      = '0;
  logic        probe_evt_ready;
  logic        probe_cfg_valid     = 1'b0;
  logic        probe_cfg_write     = 1'b0;
  logic [7:0]  probe_cfg_addr      = '0;
  logic [31:0] probe_cfg_wdata     = '0;
  logic        probe_cfg_rvalid;
  logic [31:0] probe_cfg_rdata;
  logic        probe_expo_on       = 1'b0;
  logic        probe_idle;
  logic        probe_rdo_cmd_valid = 1'b0;
  logic [1:0]  probe_rdo_cmd_op    = '0;
  logic [5:0]  probe_rdo_cmd_arg   = '0;
  logic        probe_rdo_valid;
  logic [31:0] probe_rdo_data;
  logic        probe_rdo_done;
  logic [3:0]  probe_scan_out;

  hist_quad u_quad_probe (
    .clk_core      (clk_core),
    .rst_core_n    (probe_rst_n),
    .evt_valid     (probe_evt_valid),
    .evt_data      (probe_evt_data),
    .evt_ready     (probe_evt_ready),
    .cfg_valid     (probe_cfg_valid),
    .cfg_write     (probe_cfg_write),
    .cfg_addr      (probe_cfg_addr),
    .cfg_wdata     (probe_cfg_wdata),
    .cfg_rvalid    (probe_cfg_rvalid),
    .cfg_rdata     (probe_cfg_rdata),
    .expo_on       (probe_expo_on),
    .idle          (probe_idle),
    .rdo_cmd_valid (probe_rdo_cmd_valid),
    .rdo_cmd_op    (probe_rdo_cmd_op),
    .rdo_cmd_arg   (probe_rdo_cmd_arg),
    .rdo_valid     (probe_rdo_valid),
    .rdo_data      (probe_rdo_data),
    .rdo_done      (probe_rdo_done),
    .scan_en       (1'b0),
    .scan_in       (4'h0),
    .scan_out      (probe_scan_out)
  );

  // ---- Reporting and stepping -----------------------------------------------------

  task automatic error(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 25) $display("ERROR %t: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  int unsigned core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Outputs are sampled half a nanosecond after an edge and inputs driven a
  // nanosecond after it, so every bench process sees settled register values.
  task automatic core_step(input int count = 1);
    repeat (count) begin
      @(posedge clk_core);
      #(DRIVE_NS);
    end
  endtask

  task automatic apb_step(input int count = 1);
    repeat (count) begin
      @(posedge clk_apb);
      #(DRIVE_NS);
    end
  endtask

  function automatic int core_reset_cycles();
    return int'($ceil(RESET_NS / period_ns));
  endfunction

  // ---- Bypass ---------------------------------------------------------------------

  // The bypass has no reset, so it is checked in every cycle, resets included
  logic [95:0] byp_sent [2];
  int          byp_cycles = 0;
  int          byp_errors = 0;

  // byp_in changes at drive time, so byp_out then shows the word driven two
  // cycles earlier. Each 32-bit lane gets its own pattern from one random word.
  always @(posedge clk_core) begin
    logic [31:0] word;
    #(DRIVE_NS);
    if (byp_cycles >= 2 && byp_out !== byp_sent[1]) begin
      byp_errors++;
      if (byp_errors == 1) error($sformatf("byp_out 0x%024h, expected 0x%024h", byp_out, byp_sent[1]));
    end
    word        = $urandom;
    byp_sent[1] = byp_sent[0];
    byp_in      = {~word, {word[15:0], word[31:16]}, word};
    byp_sent[0] = byp_in;
    byp_cycles++;
  end

  // ---- APB reset monitor ----------------------------------------------------------

  bit apb_monitor_on     = 1'b0;
  int apb_reset_edges    = 0;
  int apb_reset_failures = 0;

  // The slave's own reset lags the pin by its synchronizer, so the outputs are
  // held to 0 from the third clk_apb edge with the pin low.
  always @(posedge clk_apb) begin
    #(SAMPLE_NS);
    if (!rst_apb_n) apb_reset_edges++;
    else apb_reset_edges = 0;
    if (apb_monitor_on && apb_reset_edges >= 3 && (apb_pready || apb_pslverr || apb_prdata != 0)) begin
      apb_reset_failures++;
      if (apb_reset_failures == 1)
        error($sformatf("APB outputs not 0 at clk_apb edge %0d of rst_apb_n: pready %0b pslverr %0b prdata 0x%08h",
                        apb_reset_edges, apb_pready, apb_pslverr, apb_prdata));
    end
  end

  // ---- Frame cut to STATUS.ready ---------------------------------------------------

  // A cut is counted from the fall of rst_pix_n or the rise of rst_core_n at
  // its pin. A STATUS read taken READY_BOUND or more clk_core cycles after it
  // samples the register at least one edge later, so a ready bit still 0
  // there fails the run, once for each cut. The reported time ends with the
  // first read that sees the bit set, so it may lie one read above the truth.
  int          ready_bound      = 683;
  bit          cut_watch        = 1'b0;
  string       cut_source       = "";
  int unsigned cut_cycle        = 0;
  int unsigned status_taken     = 0;
  int          status_low_cycle = -1;
  bit          expo_written     = 1'b0;
  int          cuts_measured    = 0;
  int          cuts_unmeasured  = 0;
  int          worst_low        = -1;
  int          worst_seen       = 0;

  task automatic watch_cut(input string source);
    if (cut_watch) cuts_unmeasured++;
    cut_watch        = 1'b1;
    cut_source       = source;
    cut_cycle        = core_cycle;
    status_low_cycle = -1;
  endtask

  // An exposure requested at the cut keeps ready low for its own sake, so
  // such cuts are not timed.
  always @(negedge rst_pix_n)
    if (rst_core_n && !expo_written && !cut_watch) watch_cut("rst_pix_n");

  always @(negedge rst_core_n) begin
    if (cut_watch) cuts_unmeasured++;
    cut_watch = 1'b0;
  end

  always @(posedge rst_core_n) begin
    expo_written = 1'b0;
    watch_cut("rst_core_n");
  end

  always @(posedge clk_apb) begin
    int elapsed;
    #(SAMPLE_NS);
    if (rst_apb_n && apb_psel && !apb_penable) status_taken = core_cycle;
    if (rst_apb_n && apb_psel && apb_penable && apb_pready && !apb_pslverr) begin
      if (apb_pwrite && apb_paddr == CTRL) begin
        expo_written = apb_pwdata[0];
        if (apb_pwdata[0]) cut_watch = 1'b0;
      end

      if (!apb_pwrite && apb_paddr == STATUS && cut_watch) begin
        elapsed = int'(status_taken - cut_cycle);
        if (!apb_prdata[2]) begin
          if (elapsed >= ready_bound && status_low_cycle < ready_bound)
            error($sformatf("STATUS.ready still 0 in a read taken %0d clk_core cycles after %s, bound %0d",
                            elapsed, cut_source, ready_bound));
          status_low_cycle = elapsed;
        end
        else begin
          elapsed = int'(core_cycle - cut_cycle);
          $display("%s at clk_core cycle %0d: STATUS.ready 0 at cycle %0d, seen 1 by cycle %0d", cut_source,
                   cut_cycle, status_low_cycle, elapsed);
          if (status_low_cycle > worst_low) worst_low = status_low_cycle;
          if (elapsed > worst_seen) worst_seen = elapsed;
          cuts_measured++;
          cut_watch = 1'b0;
        end
      end
    end
  end

  task automatic report_cuts();
    if (cut_watch) cuts_unmeasured++;
    $display("cut to STATUS.ready: %0d cuts timed, ready 0 up to cycle %0d, seen 1 by cycle %0d, bound %0d",
             cuts_measured, worst_low, worst_seen, ready_bound);
    if (cuts_unmeasured > 0) $display("cut to STATUS.ready: %0d cuts without a read of ready set", cuts_unmeasured);
  endtask

  // ---- Pixel port monitor ---------------------------------------------------------

  logic [15:0] frame_got      [PIXELS];
  logic [15:0] frame_expected [PIXELS];
  bit          pix_monitor_on = 1'b0;
  int          frames_done    = 0;
  int          frames_cut     = 0;
  int          line_index     = 0;
  int          line_length    = 0;
  int          cut_pixels     = 0;
  bit          in_frame       = 1'b0;
  bit          previous_line  = 1'b0;
  bit          previous_frame = 1'b0;
  real         cut_until      = 0.0;
  int          lines_started  = 0;
  real         line_rise_ns   = 0.0;

  always @(posedge pix_line) line_rise_ns = $realtime;

  // Sampled at the rising edge of the forwarded clock, as the receiver does
  always @(posedge clk_pix_fwd) begin
    bit cut_ok;
    if (pix_monitor_on) begin
      cut_ok = $realtime < cut_until;
      if (clk_pix !== 1'b0) error("clk_pix_fwd rose while clk_pix was high");
      if (!pix_line && pix_data != 0) error($sformatf("pix_data 0x%04h while pix_line is low", pix_data));
      if (pix_line && !pix_frame) error("pix_line high outside pix_frame");

      if (pix_frame && !previous_frame) begin
        if (!pix_line) error("pix_frame rose without pix_line");
        if (in_frame) error("pix_frame rose inside a frame");
        in_frame    = 1'b1;
        line_index  = 0;
        line_length = 0;
      end

      if (pix_line && !previous_line) lines_started++;

      if (pix_line) begin
        if (!in_frame) error("row sent outside a frame");
        else if (line_index >= image_size) error("more than 128 rows in a frame");
        else begin
          if (line_length < image_size) frame_got[line_index * image_size + line_length] = pix_data;
          line_length++;
        end
      end

      if (!pix_line && previous_line && in_frame) begin
        if (line_length == image_size) begin
          line_index++;
          if (line_index == image_size) begin
            if (pix_frame) error("pix_frame still high after the last pixel");
            in_frame = 1'b0;
            frames_done++;
          end
        end
        else begin
          if (!cut_ok) error($sformatf("row %0d ended after %0d pixels", line_index, line_length));
          cut_pixels = line_index * image_size + line_length;
          in_frame   = 1'b0;
          frames_cut++;
        end
        line_length = 0;
      end

      if (!pix_frame && previous_frame && in_frame) begin
        if (!cut_ok) error($sformatf("pix_frame fell after %0d rows", line_index));
        cut_pixels = line_index * image_size;
        in_frame   = 1'b0;
        frames_cut++;
      end

      previous_line  = pix_line;
      previous_frame = pix_frame;
    end
  end

  always @(pix_data or pix_line or pix_frame)
    if (pix_monitor_on && clk_pix !== 1'b1) error("pixel outputs changed away from the rising edge of clk_pix");

  task automatic compare_frame(input int count, input string what);
    int mismatches;
    mismatches = 0;
    for (int i = 0; i < count; i++)
      if (frame_got[i] != frame_expected[i]) begin
        mismatches++;
        if (mismatches <= 6)
          error($sformatf("%s: pixel (%0d,%0d) is %0d, expected %0d", what, i / image_size, i % image_size,
                          frame_got[i], frame_expected[i]));
      end
    if (mismatches > 0) error($sformatf("%s: %0d of %0d pixels differ", what, mismatches, count));
  endtask

  task automatic wait_frame(input string what);
    int  previous_count;
    real start;
    previous_count = frames_done;
    start  = $realtime;
    while (frames_done == previous_count && $realtime - start < FRAME_WAIT_NS) #(1000.0);
    if (frames_done == previous_count) error({what, ": no complete frame at the pixel port"});
  endtask

  task automatic expect_zero_frame();
    for (int i = 0; i < PIXELS; i++) frame_expected[i] = '0;
  endtask

  // ---- APB master -----------------------------------------------------------------

  // Long tasks run as processes of their own and are called through events,
  // because each call of an inlined task would copy its whole body.
  event        apb_call;
  event        apb_return;
  logic        apb_call_write = 1'b0;
  logic [11:0] apb_call_addr  = '0;
  logic [31:0] apb_call_wdata = '0;
  logic [3:0]  apb_call_strb  = 4'hF;
  logic [31:0] apb_call_rdata = '0;
  logic        apb_call_error = 1'b0;
  bit          apb_call_cut   = 1'b0;
  int          apb_call_waits = 0;

  // An access whose rst_apb_n pin falls is abandoned by the master, as the
  // protocol allows, and reported as cut.
  always begin
    bit ready;
    @(apb_call);
    apb_call_cut   = 1'b0;
    apb_call_error = 1'b0;
    apb_call_rdata = '0;
    apb_call_waits = 0;
    apb_psel       = 1'b1;
    apb_penable    = 1'b0;
    apb_pwrite     = apb_call_write;
    apb_paddr      = apb_call_addr;
    apb_pwdata     = apb_call_wdata;
    apb_pstrb      = apb_call_strb;
    apb_pprot      = 3'($urandom);
    apb_step();
    apb_penable    = 1'b1;
    ready          = 1'b0;
    while (!ready && !apb_call_cut) begin
      #(SAMPLE_NS);
      if (!rst_apb_n) apb_call_cut = 1'b1;
      else begin
        ready          = apb_pready;
        apb_call_rdata = apb_prdata;
        apb_call_error = apb_pslverr;
        @(posedge clk_apb);
        #(DRIVE_NS);
        apb_call_waits++;
        if (apb_call_waits > 400) begin
          error($sformatf("APB access to 0x%03h never ended", apb_call_addr));
          apb_call_cut = 1'b1;
        end
      end
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    ->apb_return;
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb);
    apb_call_write = write;
    apb_call_addr  = addr;
    apb_call_wdata = wdata;
    apb_call_strb  = strb;
    ->apb_call;
    @(apb_return);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    apb_access(1'b1, addr, data, 4'hF);
    if (apb_call_cut) error($sformatf("APB write to 0x%03h cut", addr));
    else if (apb_call_error) error($sformatf("APB write to 0x%03h ended with pslverr", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, '0, 4'hF);
    data = apb_call_rdata;
    if (apb_call_cut) error($sformatf("APB read of 0x%03h cut", addr));
    else if (apb_call_error) error($sformatf("APB read of 0x%03h ended with pslverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data != expected)
      error($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  event        status_call;
  event        status_return;
  logic [31:0] status_mask  = '0;
  logic [31:0] status_value = '0;
  logic [31:0] status_seen  = '0;
  string       status_what  = "";

  always begin
    int polls;
    @(status_call);
    polls = 0;
    apb_read(STATUS, status_seen);
    while ((status_seen & status_mask) != status_value && polls < 8000) begin
      apb_read(STATUS, status_seen);
      polls++;
    end
    if ((status_seen & status_mask) != status_value)
      error($sformatf("%s: STATUS stayed 0x%08h", status_what, status_seen));
    ->status_return;
  end

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    status_mask  = mask;
    status_value = value;
    status_what  = what;
    ->status_call;
    @(status_return);
  endtask

  // ---- Resets ---------------------------------------------------------------------

  // Every reset is applied at the specification's minimum length. The pixel
  // port may cut a row only inside the window that follows a reset.
  task automatic pulse_resets(input bit core, input bit apb, input bit pix);
    cut_until = $realtime + RESET_NS + CUT_WINDOW_NS;
    if (core) rst_core_n = 1'b0;
    if (apb)  rst_apb_n  = 1'b0;
    if (pix)  rst_pix_n  = 1'b0;
    #(RESET_NS);
    if ((core || pix) && pix_monitor_on && (pix_line || pix_frame))
      error("pix_line or pix_frame still high at the end of a reset");
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    rst_pix_n  = 1'b1;
  endtask

  task automatic boot();
    rst_core_n  = 1'b0;
    rst_apb_n   = 1'b0;
    rst_pix_n   = 1'b0;
    probe_rst_n = 1'b0;
    #(RESET_NS + 97.0);
    rst_apb_n = 1'b1;
    #(13.0);
    rst_pix_n = 1'b1;
    core_step();
    rst_core_n  = 1'b1;
    probe_rst_n = 1'b1;
    apb_monitor_on = 1'b1;
    wait_status(READY, READY, "ready after reset");
    pix_monitor_on = 1'b1;
  endtask

  // ---- Top cases ------------------------------------------------------------------

  logic [43:0] case_config [2048];
  logic [31:0] case_meta   [4];
  logic [31:0] case_counts [12];
  logic [23:0] events_q0   [MAX_EVENTS];
  logic [23:0] events_q1   [MAX_EVENTS];
  logic [23:0] events_q2   [MAX_EVENTS];
  logic [23:0] events_q3   [MAX_EVENTS];
  int          event_count [4];

  function automatic logic [23:0] event_word(input int port, input int index);
    case (port)
      0:       return events_q0[index];
      1:       return events_q1[index];
      2:       return events_q2[index];
      default: return events_q3[index];
    endcase
  endfunction

  function automatic void set_event(input int port, input int index, input logic [23:0] word);
    case (port)
      0:       events_q0[index] = word;
      1:       events_q1[index] = word;
      2:       events_q2[index] = word;
      default: events_q3[index] = word;
    endcase
  endfunction

  task automatic load_top_case(input string name);
    string path;
    path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 2048; i++) case_config[i] = 44'hEEE_EEEE_EEEE;
    for (int p = 0; p < ports; p++) case_meta[p] = 32'hFFFF_FFFF;
    case_counts[11]            = 32'hEEEE_EEEE;
    frame_expected[PIXELS - 1] = 16'hEEEE;
    $readmemh({path, "config.hex"}, case_config);
    $readmemh({path, "events_meta.hex"}, case_meta);
    $readmemh({path, "frame.hex"}, frame_expected);
    $readmemh({path, "counts.hex"}, case_counts);
    for (int p = 0; p < ports; p++) begin
      event_count[p] = case_meta[p];
      if (case_meta[p] == 32'hFFFF_FFFF || case_meta[p] > MAX_EVENTS) begin
        error($sformatf("case %s: events_meta.hex missing or too large for quadrant %0d", name, p));
        event_count[p] = 0;
      end
    end
    if (event_count[0] > 0) $readmemh({path, "events_q0.hex"}, events_q0, 0, event_count[0] - 1);
    if (event_count[1] > 0) $readmemh({path, "events_q1.hex"}, events_q1, 0, event_count[1] - 1);
    if (event_count[2] > 0) $readmemh({path, "events_q2.hex"}, events_q2, 0, event_count[2] - 1);
    if (event_count[3] > 0) $readmemh({path, "events_q3.hex"}, events_q3, 0, event_count[3] - 1);
    if (frame_expected[PIXELS - 1] == 16'hEEEE) error({"case ", name, ": frame.hex missing or short"});
    if (case_counts[11] == 32'hEEEE_EEEE)       error({"case ", name, ": counts.hex missing or short"});
    $display("case %s: %0d, %0d, %0d and %0d events", name, event_count[0], event_count[1],
             event_count[2], event_count[3]);
  endtask

  event config_call;
  event config_return;

  always begin
    int i;
    @(config_call);
    i = 0;
    while (case_config[i][43:32] != 12'hFFF && i < 2047) begin
      if (case_config[i] == 44'hEEE_EEEE_EEEE) begin
        error("config.hex missing or without its end mark");
        break;
      end
      apb_write(case_config[i][43:32], case_config[i][31:0]);
      i++;
    end
    ->config_return;
  end

  task automatic apply_top_config();
    ->config_call;
    @(config_return);
  endtask

  function automatic string counter_name(input int index);
    case (index)
      0:       return "EVENTS";
      1:       return "DROPS";
      default: return "DISCARDS";
    endcase
  endfunction

  event counts_call;
  event counts_return;
  string counts_what = "";

  always begin
    logic [31:0] data;
    @(counts_call);
    for (int p = 0; p < ports; p++)
      for (int k = 0; k < 3; k++) begin
        apb_read(12'h100 + 12'(16 * p + 4 * k), data);
        if (data != case_counts[3 * p + k])
          error($sformatf("%s: %s of quadrant %0d is %0d, expected %0d", counts_what, counter_name(k), p, data,
                          case_counts[3 * p + k]));
      end
    ->counts_return;
  end

  task automatic check_top_counts(input string what);
    counts_what = what;
    ->counts_call;
    @(counts_return);
  endtask

  // ---- Event streams --------------------------------------------------------------

  event        stream_call;
  event        stream_return;
  int unsigned stream_held  [4];
  int unsigned stream_taken [4];

  // Valid stays high on each port from its first event to its last, so every
  // cycle counted is one in which the partition could have taken an event.
  always begin
    int index [4];
    bit accept [4];
    bit active;
    int cycles;
    @(stream_call);
    for (int p = 0; p < ports; p++) begin
      index[p]        = 0;
      stream_held[p]  = 0;
      stream_taken[p] = 0;
      evt_valid[p]    = event_count[p] > 0;
      evt_data[p]     = event_word(p, 0);
    end
    active = evt_valid != 0;
    cycles = 0;
    while (active) begin
      for (int p = 0; p < ports; p++) accept[p] = evt_valid[p] && evt_ready[p];
      core_step();
      cycles++;
      for (int p = 0; p < ports; p++)
        if (evt_valid[p]) begin
          stream_held[p]++;
          if (accept[p]) begin
            index[p]++;
            stream_taken[p]++;
            if (index[p] < event_count[p]) evt_data[p] = event_word(p, index[p]);
            else evt_valid[p] = 1'b0;
          end
        end
      active = evt_valid != 0;
      if (cycles > 4 * MAX_EVENTS) begin
        error("event streams stalled");
        evt_valid = '0;
        active    = 1'b0;
      end
    end
    ->stream_return;
  end

  task automatic stream_events();
    ->stream_call;
    @(stream_return);
  endtask

  function automatic real stream_permille();
    real sum;
    int  used;
    sum  = 0.0;
    used = 0;
    for (int p = 0; p < ports; p++)
      if (stream_held[p] > 0) begin
        sum += 1000.0 * real'(stream_taken[p]) / real'(stream_held[p]);
        used++;
      end
    return used > 0 ? sum / real'(used) : 0.0;
  endfunction

  task automatic start_exposure();
    apb_write(CTRL, 32'h1);
    wait_status(EXPOSING, EXPOSING, "exposure start");
    core_step(8);
  endtask

  task automatic end_exposure();
    core_step(8);
    apb_write(CTRL, 32'h0);
  endtask

  task automatic run_frame_case(input string name);
    load_top_case(name);
    apply_top_config();
    apb_write(COUNT_CLEAR, 32'h0);
    start_exposure();
    stream_events();
    end_exposure();
    wait_frame(name);
    compare_frame(PIXELS, name);
    check_top_counts(name);
  endtask

  // A frame whose guide I is 0 everywhere has a = 0, so q follows from the
  // depth codes alone: b = floor(32 * SP / 800) and q = floor(32 * SB / 800).
  int unsigned flat_depth [256];
  int          flat_b     [PIXELS];

  function automatic int clamp_index(input int value);
    return value < 0 ? 0 : value > 127 ? 127 : value;
  endfunction

  task automatic expect_flat_frame();
    for (int r = 0; r < image_size; r++)
      for (int c = 0; c < image_size; c++) begin
        int sum;
        sum = 0;
        for (int dr = -2; dr <= 2; dr++)
          for (int dc = -2; dc <= 2; dc++)
            sum += flat_depth[(clamp_index(r + dr) >> 3) * 16 + (clamp_index(c + dc) >> 3)];
        flat_b[r * image_size + c] = 32 * sum / 800;
      end
    for (int r = 0; r < image_size; r++)
      for (int c = 0; c < image_size; c++) begin
        int sum;
        int q;
        sum = 0;
        for (int dr = -2; dr <= 2; dr++)
          for (int dc = -2; dc <= 2; dc++)
            sum += flat_b[clamp_index(r + dr) * image_size + clamp_index(c + dc)];
        q = 32 * sum / 800;
        frame_expected[r * image_size + c] = q > 65535 ? 16'hFFFF : 16'(q);
      end
  endtask

  // ---- Probe reference state ------------------------------------------------------

  int unsigned model_hist [64][32];
  int unsigned model_int  [4096];
  logic [11:0] model_offset [64];
  logic [11:0] model_gate_lo;
  logic [11:0] model_gate_hi;
  logic [2:0]  model_bin_shift;
  int unsigned model_events;
  int unsigned model_drops;
  int unsigned model_discards;

  logic [31:0] probe_hist_expected [BANK_WORDS];
  logic [31:0] probe_int_expected  [BANK_WORDS];
  logic [31:0] probe_counts_expected [3];

  function automatic void model_reset();
    for (int z = 0; z < zones; z++) begin
      model_offset[z] = '0;
      for (int b = 0; b < zone_bins; b++) model_hist[z][b] = 0;
    end
    for (int p = 0; p < 4096; p++) model_int[p] = 0;
    model_gate_lo   = '0;
    model_gate_hi   = '0;
    model_bin_shift = '0;
    model_events    = 0;
    model_drops     = 0;
    model_discards  = 0;
  endfunction

  function automatic void model_config(input logic [7:0] addr, input logic [31:0] data);
    if (addr < 8'h40) model_offset[addr[5:0]] = data[11:0];
    else if (addr == 8'h40) begin
      model_gate_lo = data[11:0];
      model_gate_hi = data[27:16];
    end
    else if (addr == 8'h41) model_bin_shift = data[2:0];
    else if (addr == 8'h45) begin
      model_events   = 0;
      model_drops    = 0;
      model_discards = 0;
    end
  endfunction

  function automatic void model_event(input logic [23:0] event_word, input bit exposing);
    logic [5:0]  row;
    logic [5:0]  col;
    logic [5:0]  zone;
    logic [12:0] corrected;
    logic [11:0] t;
    logic [11:0] bin;
    row       = event_word[23:18];
    col       = event_word[17:12];
    zone      = {row[5:3], col[5:3]};
    corrected = {1'b0, event_word[11:0]} - {1'b0, model_offset[zone]};
    t         = corrected[11:0];
    bin       = t >> model_bin_shift;
    if (!exposing) begin
      model_discards++;
      return;
    end
    model_events++;
    if (corrected[12] || bin > 31) model_drops++;
    if (!corrected[12] && bin <= 31 && model_hist[zone][bin[4:0]] < 65535) model_hist[zone][bin[4:0]]++;
    if (!corrected[12] && t >= model_gate_lo && t <= model_gate_hi && model_int[{row, col}] < 255)
      model_int[{row, col}]++;
  endfunction

  function automatic void expect_from_model();
    for (int row = 0; row < zone_rows; row++)
      for (int c = 0; c < zone_cols; c++)
        for (int w = 0; w < zone_words; w++)
          probe_hist_expected[row * 128 + c * 16 + w] = {model_hist[row * 8 + c][2 * w + 1][15:0],
                                                         model_hist[row * 8 + c][2 * w][15:0]};
    for (int r = 0; r < pixel_rows; r++)
      for (int c = 0; c < zone_cols; c++)
        for (int h = 0; h < halves; h++)
          for (int k = 0; k < lanes; k++)
            probe_int_expected[r * 16 + c * 2 + h][8 * k +: 8] = model_int[r * 64 + c * 8 + h * 4 + k][7:0];
    probe_counts_expected[0] = model_events;
    probe_counts_expected[1] = model_drops;
    probe_counts_expected[2] = model_discards;
  endfunction

  function automatic void model_drained();
    for (int z = 0; z < zones; z++)
      for (int b = 0; b < zone_bins; b++) model_hist[z][b] = 0;
    for (int p = 0; p < 4096; p++) model_int[p] = 0;
  endfunction

  // ---- Probe monitor and ports ----------------------------------------------------

  logic [31:0] probe_words [$];
  int unsigned probe_done_count    = 0;
  bit          probe_drain_active  = 1'b0;
  bit          probe_monitor_on    = 1'b0;
  int unsigned probe_cfg_requests  = 0;
  int unsigned probe_cfg_responses = 0;
  logic [31:0] probe_cfg_last      = '0;
  int          probe_idle_late     = 0;

  always begin
    wait (probe_monitor_on);
    @(posedge clk_core);
    #(SAMPLE_NS);
    if (probe_monitor_on) begin
      if (probe_rdo_valid) begin
        if (!probe_drain_active) error("probe rdo_valid with no readout command running");
        probe_words.push_back(probe_rdo_data);
      end
      if (probe_rdo_done) probe_done_count++;
      if (probe_cfg_rvalid) begin
        probe_cfg_responses++;
        probe_cfg_last = probe_cfg_rdata;
        if (probe_cfg_responses > probe_cfg_requests) error("probe cfg_rvalid without a request");
      end
    end
  end

  event        probe_cfg_call;
  event        probe_cfg_return;
  logic        probe_call_write = 1'b0;
  logic [7:0]  probe_call_addr  = '0;
  logic [31:0] probe_call_wdata = '0;
  logic [31:0] probe_call_rdata = '0;

  always begin
    int unsigned target;
    int          waited;
    @(probe_cfg_call);
    target = probe_cfg_requests + 1;
    probe_cfg_requests++;
    probe_cfg_valid = 1'b1;
    probe_cfg_write = probe_call_write;
    probe_cfg_addr  = probe_call_addr;
    probe_cfg_wdata = probe_call_wdata;
    core_step();
    probe_cfg_valid = 1'b0;
    probe_cfg_write = 1'b0;
    waited          = 0;
    while (probe_cfg_responses < target && waited < 64) begin
      core_step();
      waited++;
    end
    probe_call_rdata = probe_cfg_last;
    if (probe_cfg_responses < target) error($sformatf("probe: no cfg_rvalid for address 0x%02h", probe_call_addr));
    ->probe_cfg_return;
  end

  task automatic probe_cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                  output logic [31:0] rdata);
    probe_call_write = write;
    probe_call_addr  = addr;
    probe_call_wdata = wdata;
    ->probe_cfg_call;
    @(probe_cfg_return);
    rdata = probe_call_rdata;
  endtask

  task automatic probe_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    probe_cfg_access(1'b1, addr, data, unused);
    model_config(addr, data);
  endtask

  task automatic probe_check_counts(input string what);
    logic [31:0] data;
    for (int k = 0; k < 3; k++) begin
      probe_cfg_access(1'b0, 8'h42 + 8'(k), '0, data);
      if (data != probe_counts_expected[k])
        error($sformatf("%s: probe counter 0x%02h is %0d, expected %0d", what, 8'h42 + 8'(k), data,
                        probe_counts_expected[k]));
    end
  endtask

  task automatic probe_wait_idle(input string what);
    int count;
    count = 0;
    while (!probe_idle && count < 20000) begin
      core_step();
      count++;
    end
    if (!probe_idle) error({what, ": probe idle never rose"});
  endtask

  event        probe_drain_call;
  event        probe_drain_return;
  logic [1:0]  probe_drain_op    = '0;
  logic [5:0]  probe_drain_arg   = '0;
  int          probe_drain_words = 0;
  string       probe_drain_what  = "";

  always begin
    int unsigned target;
    int          waited;
    @(probe_drain_call);
    probe_wait_idle(probe_drain_what);
    probe_words.delete();
    target              = probe_done_count + 1;
    probe_drain_active  = 1'b1;
    probe_rdo_cmd_valid = 1'b1;
    probe_rdo_cmd_op    = probe_drain_op;
    probe_rdo_cmd_arg   = probe_drain_arg;
    core_step();
    probe_rdo_cmd_valid = 1'b0;
    waited              = 0;
    while (probe_done_count < target && waited < 8 * CLEAR_CYCLES) begin
      core_step();
      waited++;
    end
    probe_drain_active = 1'b0;
    if (probe_done_count < target)
      error($sformatf("%s: no probe rdo_done for op %0d arg %0d", probe_drain_what, probe_drain_op, probe_drain_arg));
    if (probe_words.size() != probe_drain_words)
      error($sformatf("%s: probe op %0d arg %0d gave %0d words, expected %0d", probe_drain_what,
                      probe_drain_op, probe_drain_arg, probe_words.size(), probe_drain_words));
    if (probe_done_count >= target && !probe_idle) begin
      waited = 0;
      while (!probe_idle && waited < 64) begin
        core_step();
        waited++;
      end
      probe_idle_late++;
      if (probe_idle_late == 1)
        error($sformatf("%s: probe idle rose %0d cycles after rdo_done, not with it", probe_drain_what, waited));
    end
    ->probe_drain_return;
  end

  task automatic probe_drain(input logic [1:0] op, input logic [5:0] arg, input int words, input string what);
    probe_drain_op    = op;
    probe_drain_arg   = arg;
    probe_drain_words = words;
    probe_drain_what  = what;
    ->probe_drain_call;
    @(probe_drain_return);
  endtask

  event  probe_banks_call;
  event  probe_banks_return;
  string probe_banks_what = "";

  always begin
    int mismatches;
    @(probe_banks_call);
    mismatches = 0;
    for (int row = 0; row < zone_rows; row++) begin
      probe_drain(2'd0, 6'(row << 3), 128, probe_banks_what);
      for (int i = 0; i < 128 && i < probe_words.size(); i++)
        if (probe_words[i] != probe_hist_expected[row * 128 + i]) begin
          mismatches++;
          if (mismatches <= 8)
            error($sformatf("%s: probe histogram zone (%0d,%0d) word %0d read 0x%08h, expected 0x%08h",
                            probe_banks_what, row, i / 16, i % 16, probe_words[i], probe_hist_expected[row * 128 + i]));
        end
    end
    for (int r = 0; r < pixel_rows; r++) begin
      probe_drain(2'd1, 6'(r), 16, probe_banks_what);
      for (int i = 0; i < 16 && i < probe_words.size(); i++)
        if (probe_words[i] != probe_int_expected[r * 16 + i]) begin
          mismatches++;
          if (mismatches <= 8)
            error($sformatf("%s: probe intensity row %0d word %0d read 0x%08h, expected 0x%08h",
                            probe_banks_what, r, i, probe_words[i], probe_int_expected[r * 16 + i]));
        end
    end
    if (mismatches > 0) error($sformatf("%s: %0d probe words differ", probe_banks_what, mismatches));
    model_drained();
    ->probe_banks_return;
  end

  task automatic probe_check_banks(input string what);
    probe_banks_what = what;
    ->probe_banks_call;
    @(probe_banks_return);
  endtask

  task automatic probe_reset();
    probe_monitor_on = 1'b0;
    probe_rst_n      = 1'b0;
    probe_expo_on    = 1'b0;
    probe_evt_valid  = 1'b0;
    core_step(core_reset_cycles());
    probe_rst_n      = 1'b1;
    core_step();
    probe_monitor_on = 1'b1;
    probe_wait_idle("probe reset");
    model_reset();
  endtask

  // ---- Probe cases ----------------------------------------------------------------

  logic [39:0] quad_config [1024];
  logic [31:0] quad_meta   [1];
  logic [23:0] quad_events [MAX_EVENTS];
  int          quad_event_count;

  event  quad_case_call;
  event  quad_case_return;
  string quad_case_name = "";

  // A partition case runs on the probe and is checked word by word
  always begin
    string path;
    int    i;
    bit    accept;
    @(quad_case_call);
    path = {"tests/cases/", quad_case_name, "/"};
    for (int k = 0; k < 1024; k++) quad_config[k] = 40'hEE_EEEE_EEEE;
    quad_meta[0]                          = 32'hFFFF_FFFF;
    probe_hist_expected[BANK_WORDS - 1]   = 32'hEEEE_EEEE;
    probe_int_expected[BANK_WORDS - 1]    = 32'hEEEE_EEEE;
    probe_counts_expected[2]              = 32'hEEEE_EEEE;
    $readmemh({path, "config.hex"}, quad_config);
    $readmemh({path, "events_meta.hex"}, quad_meta);
    quad_event_count = quad_meta[0];
    if (quad_meta[0] == 32'hFFFF_FFFF || quad_meta[0] > MAX_EVENTS) begin
      error({"case ", quad_case_name, ": events_meta.hex missing or too large"});
      quad_event_count = 0;
    end
    if (quad_event_count > 0) $readmemh({path, "events.hex"}, quad_events, 0, quad_event_count - 1);
    $readmemh({path, "hist.hex"}, probe_hist_expected);
    $readmemh({path, "int.hex"}, probe_int_expected);
    $readmemh({path, "counts.hex"}, probe_counts_expected);
    if (probe_hist_expected[BANK_WORDS - 1] == 32'hEEEE_EEEE) error({"case ", quad_case_name, ": hist.hex missing"});
    if (probe_int_expected[BANK_WORDS - 1] == 32'hEEEE_EEEE)  error({"case ", quad_case_name, ": int.hex missing"});
    if (probe_counts_expected[2] == 32'hEEEE_EEEE)             error({"case ", quad_case_name, ": counts.hex missing"});
    $display("case %s: %0d events on the probe", quad_case_name, quad_event_count);

    i = 0;
    while (quad_config[i][39:32] != 8'hFF && i < 1023) begin
      if (quad_config[i] == 40'hEE_EEEE_EEEE) begin
        error("config.hex missing or without its end mark");
        break;
      end
      probe_write(quad_config[i][39:32], quad_config[i][31:0]);
      i++;
    end

    probe_expo_on = 1'b1;
    core_step(IDLE_ALLOWANCE + 2);
    i = 0;
    probe_evt_valid = quad_event_count > 0;
    probe_evt_data  = quad_events[0];
    while (i < quad_event_count) begin
      accept = probe_evt_ready;
      core_step();
      if (accept) begin
        i++;
        if (i < quad_event_count) probe_evt_data = quad_events[i];
        else probe_evt_valid = 1'b0;
      end
    end
    probe_expo_on = 1'b0;
    core_step(IDLE_ALLOWANCE + 2);
    probe_check_banks(quad_case_name);
    probe_check_counts(quad_case_name);
    ->quad_case_return;
  end

  task automatic run_quad_case(input string name);
    quad_case_name = name;
    ->quad_case_call;
    @(quad_case_return);
  endtask

  // An exposure that ends inside a burst: every event accepted while exposing
  // must be in the first word drained, and none may land after the drain.
  task automatic probe_burst_to_end();
    logic [23:0] accepted [$];
    logic [31:0] data;
    int          count;
    bit          accept;
    probe_write(8'h40, {4'h0, 12'd4095, 4'h0, 12'd0});
    probe_write(8'h45, 32'h0);
    probe_expo_on   = 1'b1;
    core_step();
    count           = 0;
    probe_evt_valid = 1'b1;
    probe_evt_data  = {6'd0, 6'd0, 12'd1};
    for (int c = 0; c < 40; c++) begin
      accept = probe_evt_ready;
      core_step();
      if (c >= 1 && probe_idle) error("probe idle high during exposure");
      if (accept) accepted.push_back(probe_evt_data);
    end
    probe_expo_on = 1'b0;
    for (int c = 0; c < 12; c++) begin
      accept = probe_evt_ready;
      core_step();
      if (accept) accepted.push_back(probe_evt_data);
    end
    probe_evt_valid = 1'b0;
    probe_drain(2'd0, 6'd0, 128, "probe drain after burst");
    probe_cfg_access(1'b0, 8'h42, '0, data);
    for (int k = 0; k < accepted.size(); k++) model_event(accepted[k], k < data);
    expect_from_model();
    probe_check_counts("burst to end of exposure");
    if (probe_counts_expected[0] == 0 || probe_counts_expected[2] == 0)
      error("probe burst did not straddle the end of exposure");
    for (int i = 0; i < 128 && i < probe_words.size(); i++)
      if (probe_words[i] != probe_hist_expected[i])
        error($sformatf("burst: zone row 0 word %0d read 0x%08h, expected 0x%08h", i, probe_words[i],
                        probe_hist_expected[i]));
    for (int i = 0; i < 128; i++) probe_hist_expected[i] = '0;
    probe_check_banks("rest of burst");
    expect_from_model();
    probe_check_banks("second drain after burst");
  endtask

  // ---- Runs -----------------------------------------------------------------------

  task automatic run_workload();
    run_frame_case("top_spread");
    $display("FIGURE spread_permille %0.2f", stream_permille());
  endtask

  // The counters are final once the exposure ends, so the run stops there and
  // leaves the frame to the runs that check one.
  task automatic run_hot();
    load_top_case("top_hot");
    apply_top_config();
    apb_write(COUNT_CLEAR, 32'h0);
    start_exposure();
    stream_events();
    end_exposure();
    check_top_counts("top_hot");
    $display("FIGURE hot_permille %0.2f", stream_permille());
  endtask

  // commit_latency = idle_edge - accept_edge - 1. accept_edge is the clock edge
  // at which evt_valid and evt_ready are both high, and idle_edge the edge at
  // which the idle register loads 1 (seen just after it). The idle register loads
  // one edge after the commit that empties the pipeline, hence the 1. expo_on is
  // dropped right after accept_edge, so its input register is already low at the
  // commit and adds nothing. An extra internal register on idle only makes the
  // figure larger, never smaller.
  task automatic run_latency();
    int worst_histogram;
    int worst_both;
    int best_histogram;
    int best_both;
    worst_histogram = 0;
    worst_both      = 0;
    best_histogram  = 99;
    best_both       = 99;
    probe_reset();

    // gate 0..0 passes t = 0 only, so t = 5 is a histogram-only event
    probe_write(8'h40, 32'h0);
    for (int trial = 0; trial < 2 * banks; trial++) begin
      logic [23:0] word;
      int          accept_edge;
      int          latency;
      int          waited;
      word = {6'd9, 6'(8 * (trial / 2) + 1), trial % 2 == 0 ? 12'd5 : 12'd0};
      probe_expo_on = 1'b1;
      core_step(IDLE_ALLOWANCE + 2);
      probe_evt_valid = 1'b1;
      probe_evt_data  = word;
      waited          = 0;
      while (!probe_evt_ready && waited < 100) begin
        core_step();
        waited++;
      end
      accept_edge = core_cycle + 1;
      core_step();
      probe_evt_valid = 1'b0;
      probe_expo_on   = 1'b0;
      model_event(word, 1'b1);
      waited = 0;
      while (!probe_idle && waited < 100) begin
        core_step();
        waited++;
      end
      if (!probe_idle) error("probe idle never rose after a single event");
      latency = core_cycle - accept_edge - 1;
      if (trial % 2 == 0 && latency > worst_histogram) worst_histogram = latency;
      if (trial % 2 == 0 && latency < best_histogram) best_histogram = latency;
      if (trial % 2 == 1 && latency > worst_both) worst_both = latency;
      if (trial % 2 == 1 && latency < best_both) best_both = latency;
    end
    $display("latency histogram op %0d, with intensity op %0d", worst_histogram, worst_both);

    // idle can't rise before the commit, so neither figure can be shorter than
    // the pipeline's stages: 6 for the histogram op and 7 for the intensity op
    if (best_histogram < 6 || best_both < 7)
      error($sformatf("probe idle rose %0d and %0d cycles after the accepting edge, before the commit",
                      best_histogram + 1, best_both + 1));
    expect_from_model();
    probe_check_counts("latency events");
    probe_check_banks("latency events");
    $display("FIGURE commit_latency %0d", worst_histogram > worst_both ? worst_histogram : worst_both);
  endtask

  // The partition case goes to the probe for a word-by-word check, and the same
  // events with the same configuration go to every port of the design, whose
  // counters must agree.
  task automatic run_collide();
    probe_reset();
    run_quad_case("quad_collide");
    for (int i = 0; quad_config[i][39:32] != 8'hFF && i < 1023; i++)
      for (int p = 0; p < ports; p++)
        if (quad_config[i][39:32] < 8'h40)
          apb_write(12'h400 + 12'(256 * p) + 12'(4 * quad_config[i][37:32]), quad_config[i][31:0]);
        else if (quad_config[i][39:32] == 8'h40 && p == 0) apb_write(GATE, quad_config[i][31:0]);
        else if (quad_config[i][39:32] == 8'h41 && p == 0) apb_write(BIN_SHIFT, quad_config[i][31:0]);
    for (int p = 0; p < ports; p++) begin
      event_count[p] = quad_event_count;
      for (int i = 0; i < quad_event_count; i++) set_event(p, i, quad_events[i]);
      for (int k = 0; k < 3; k++) case_counts[3 * p + k] = probe_counts_expected[k];
    end
    apb_write(COUNT_CLEAR, 32'h0);
    start_exposure();
    stream_events();
    end_exposure();
    check_top_counts("quad_collide through the design");
  endtask

  // The next exposure overlaps the filtering of top_review and ends before
  // the filter does, so its readout starts two cycles after the filter hands
  // over the last pixel, which it does while column 114 of row 127 leaves the
  // port. rst_pix_n falls at column 120, when both frames are in progress.
  int overlap_cut_column = 120;

  task automatic overlap_events();
    for (int p = 0; p < ports; p++) event_count[p] = p < 2 ? 128 : 0;
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < event_count[p]; i++) set_event(p, i, {6'(i % 16), 6'(i / 16), 12'd500});
  endtask

  // top_review holds R1, R5 and a zone boundary, and writes eps 0, which must
  // read 1. It is checked up to the cut in its last row, and top_frame is
  // checked whole by every reset run.
  task automatic run_frame();
    logic [31:0] status;
    int          waited;
    int          rows;
    int          previous_count;
    apb_expect(FRAMES, 32'h0, "FRAMES after reset");
    load_top_case("top_review");
    apply_top_config();
    apb_write(COUNT_CLEAR, 32'h0);
    start_exposure();
    stream_events();
    end_exposure();
    apb_read(STATUS, status);
    if ((status & (EXPOSING | BUSY)) != BUSY) error($sformatf("STATUS 0x%08h right after the exposure", status));
    wait_status(READY, READY, "top_review readout");
    check_top_counts("top_review");

    // next exposure during the filtering, ended while the filter still runs
    overlap_events();
    start_exposure();
    stream_events();
    apb_write(CTRL, 32'h0);
    apb_read(STATUS, status);
    if ((status & (EXPOSING | BUSY | READY)) != BUSY)
      error($sformatf("STATUS 0x%08h after an exposure that overlaps the filtering", status));

    waited = 0;
    while (!(in_frame && line_index == image_size - 1 && line_length >= overlap_cut_column) && waited < 2000000) begin
      @(posedge clk_pix);
      waited++;
    end
    if (waited >= 2000000) error("top_review never reached its last row");
    previous_count = frames_cut;
    rows           = lines_started;
    pulse_resets(1'b0, 1'b0, 1'b1);
    if (frames_cut != previous_count + 1) error("rst_pix_n in the last row did not cut top_review");
    compare_frame(cut_pixels, "top_review up to the cut in its last row");
    if (cut_pixels == PIXELS) error("top_review was sent whole although the cut fell in its last row");
    wait_status(BUSY, 0, "clear after the cut of both frames");
    apb_expect(STATUS, READY | ABANDONED, "STATUS after the cut of both frames");
    apb_expect(EPS, 32'h1, "EPS written 0");
    apb_expect(FRAMES, 32'h1, "FRAMES after a frame cut once handed to the pixel FIFO");
    if (lines_started != rows) error("the overlapping exposure's frame reached the pixel port");
    $display("rst_pix_n in top_review's last row: %0d of %0d pixels sent, the next frame abandoned", cut_pixels,
             PIXELS);
    apb_write(STATUS, ABANDONED);
    apb_expect(STATUS, READY, "STATUS after clearing abandoned");

    // The abandoned frame's counts must be gone from the banks
    expect_zero_frame();
    apb_write(CTRL, 32'h1);
    wait_status(EXPOSING, EXPOSING, "empty exposure");
    apb_write(CTRL, 32'h0);
    waited = 0;
    while (!(line_index == 8 && in_frame) && waited < 300000) begin
      @(posedge clk_pix);
      waited++;
    end
    if (waited >= 300000) error("empty frame after the cut never reached row 8");
    compare_frame(8 * image_size, "rows 0 to 7 of the empty exposure after the abandoned frame");
    pulse_resets(1'b0, 1'b0, 1'b1);
    wait_status(BUSY | ABANDONED, ABANDONED, "clear after the cut of the empty frame");
    apb_write(STATUS, ABANDONED);
    apb_expect(FRAMES, 32'h1, "FRAMES after the cut of the empty frame");
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] gate_word;
    logic [31:0] offsets [4][64];
    int          drops [4];

    // reset values
    apb_expect(ID,          ID_VALUE, "reset value");
    apb_expect(CTRL,        32'h0,    "reset value");
    apb_expect(STATUS,      READY,    "reset value");
    apb_expect(GATE,        32'h0,    "reset value");
    apb_expect(BIN_SHIFT,   32'h0,    "reset value");
    apb_expect(EPS,         32'h1,    "reset value");
    apb_expect(FRAMES,      32'h0,    "reset value");
    apb_expect(COUNT_CLEAR, 32'h0,    "write-only read");
    for (int p = 0; p < ports; p++) begin
      for (int k = 0; k < 4; k++) apb_expect(12'h100 + 12'(16 * p + 4 * k), 32'h0, "counter reset value");
      for (int z = 0; z < zones; z++) apb_expect(12'h400 + 12'(256 * p + 4 * z), 32'h0, "OFFSET reset value");
    end

    // read and write
    gate_word = $urandom;
    apb_write(GATE, gate_word);
    apb_expect(GATE, gate_word & 32'h0FFF_0FFF, "GATE");
    apb_write(BIN_SHIFT, 32'hFFFF_FFFD);
    apb_expect(BIN_SHIFT, 32'h5, "BIN_SHIFT");
    apb_write(EPS, 32'h1234_ABCD);
    apb_expect(EPS, 32'h0000_ABCD, "EPS");
    apb_write(EPS, 32'h0);
    apb_expect(EPS, 32'h1, "EPS written 0");
    for (int p = 0; p < ports; p++)
      for (int z = 0; z < zones; z++) begin
        offsets[p][z] = $urandom;
        apb_write(12'h400 + 12'(256 * p + 4 * z), offsets[p][z]);
      end
    for (int p = 0; p < ports; p++)
      for (int z = 0; z < zones; z++)
        apb_expect(12'h400 + 12'(256 * p + 4 * z), offsets[p][z] & 32'h0000_0FFF, "OFFSET");

    // strobes and protection
    apb_access(1'b1, GATE, 32'h0123_0456, 4'h0);
    apb_expect(GATE, gate_word & 32'h0FFF_0FFF, "GATE after a write with pstrb 0");
    apb_access(1'b1, GATE, 32'h0765_0432, 4'h2);
    apb_expect(GATE, 32'h0765_0432, "GATE after a write with pstrb 2");
    apb_access(1'b1, EPS, 32'h77, 4'h0);
    apb_expect(EPS, 32'h1, "EPS after a write with pstrb 0");

    // read-only registers ignore writes
    apb_write(ID, 32'h0);
    apb_write(FRAMES, 32'hFFFF);
    apb_write(STATUS, 32'hFFFF_FFFF);
    for (int p = 0; p < ports; p++) apb_write(12'h100 + 12'(16 * p), 32'h55);
    apb_expect(ID,     ID_VALUE, "ID after a write");
    apb_expect(FRAMES, 32'h0,    "FRAMES after a write");
    apb_expect(STATUS, READY,    "STATUS after a write");
    for (int p = 0; p < ports; p++) apb_expect(12'h100 + 12'(16 * p), 32'h0, "EVENTS after a write");

    // unmapped addresses
    for (int k = 0; k < 24; k++) begin
      logic [11:0] addr;
      case (k % 4)
        0:       addr = 12'h020 + 12'(4 * $urandom_range(0, 55));
        1:       addr = 12'h10C + 12'(16 * $urandom_range(0, 3));
        2:       addr = 12'h140 + 12'(4 * $urandom_range(0, 175));
        default: addr = 12'h800 + 12'(4 * $urandom_range(0, 511));
      endcase
      apb_write(addr, $urandom);
      apb_expect(addr, 32'h0, "unmapped address");
    end
    apb_expect(GATE, 32'h0765_0432, "GATE after unmapped writes");

    // counters: zone 0 borrows, zone 1 lands in bin 20 and zone 2 past bin 31
    for (int p = 0; p < ports; p++) begin
      apb_write(12'h400 + 12'(256 * p), 32'd100);
      apb_write(12'h404 + 12'(256 * p), 32'd0);
      apb_write(12'h408 + 12'(256 * p), 32'd0);
    end
    apb_write(BIN_SHIFT, 32'h0);
    apb_write(COUNT_CLEAR, 32'h0);
    for (int p = 0; p < ports; p++) begin
      event_count[p] = 30 + 10 * p;
      drops[p]       = 0;
      for (int i = 0; i < event_count[p]; i++)
        case (i % 3)
          0: begin
            set_event(p, i, {6'd1, 6'd2, 12'd50});
            drops[p]++;
          end
          1: set_event(p, i, {6'd3, 6'd9, 12'd20});
          default: begin
            set_event(p, i, {6'd7, 6'd17, 12'd40});
            drops[p]++;
          end
        endcase
    end
    stream_events();
    for (int p = 0; p < ports; p++) begin
      case_counts[3 * p]     = 0;
      case_counts[3 * p + 1] = 0;
      case_counts[3 * p + 2] = event_count[p];
    end
    check_top_counts("events outside exposure");
    apb_write(COUNT_CLEAR, 32'h0);
    start_exposure();
    apb_expect(CTRL, 32'h1, "CTRL during exposure");
    stream_events();
    end_exposure();
    apb_expect(CTRL, 32'h0, "CTRL after exposure");
    for (int p = 0; p < ports; p++) begin
      case_counts[3 * p]     = event_count[p];
      case_counts[3 * p + 1] = drops[p];
      case_counts[3 * p + 2] = 0;
    end
    check_top_counts("events in exposure");
    apb_write(COUNT_CLEAR, 32'h5);
    for (int p = 0; p < ports; p++)
      for (int k = 0; k < 3; k++) case_counts[3 * p + k] = 0;
    check_top_counts("after COUNT_CLEAR");
  endtask

  // Every event borrows against offset 4095, and each partition's DROPS must
  // equal its EVENTS. COUNT_CLEAR may act anywhere inside its APB access, and
  // EVENTS must lie between the events taken after the access and those
  // taken after its start.
  int clear_stream_events = 300;
  int clear_after_cycles  = 100;

  task automatic run_count_clear();
    logic [31:0] events_seen;
    logic [31:0] drops_seen;
    int unsigned taken_before [4];
    int unsigned taken_after  [4];

    for (int p = 0; p < ports; p++)
      for (int z = 0; z < zones; z++) apb_write(12'h400 + 12'(256 * p + 4 * z), 32'd4095);
    for (int p = 0; p < ports; p++) begin
      event_count[p] = clear_stream_events;
      for (int i = 0; i < event_count[p]; i++) set_event(p, i, {12'($urandom), 12'($urandom_range(0, 4094))});
    end
    apb_write(COUNT_CLEAR, 32'h0);
    start_exposure();
    fork
      stream_events();
      begin
        core_step(clear_after_cycles);
        taken_before = stream_taken;
        apb_write(COUNT_CLEAR, 32'h0);
        taken_after = stream_taken;
      end
    join
    end_exposure();

    for (int p = 0; p < ports; p++) begin
      apb_read(12'h100 + 12'(16 * p), events_seen);
      apb_read(12'h104 + 12'(16 * p), drops_seen);
      $display("quadrant %0d: EVENTS %0d, DROPS %0d, events taken after the clear's access %0d, after its start %0d",
               p, events_seen, drops_seen, event_count[p] - taken_after[p], event_count[p] - taken_before[p]);
      if (events_seen < event_count[p] - taken_after[p] || events_seen > event_count[p] - taken_before[p])
        error($sformatf("quadrant %0d: EVENTS %0d, expected %0d to %0d", p, events_seen,
                        event_count[p] - taken_after[p], event_count[p] - taken_before[p]));
      if (drops_seen != events_seen)
        error($sformatf("quadrant %0d: DROPS %0d with EVENTS %0d, expected equal", p, drops_seen, events_seen));
      apb_expect(12'h108 + 12'(16 * p), 32'h0, $sformatf("DISCARDS of quadrant %0d", p));
    end
  endtask

  // An APB access with rst_core_n pulsed a given number of clk_apb edges after
  // its setup phase was driven. OKAY must carry the register's value before or
  // after the reset, never the previous read's data, and an error must carry 0.
  task automatic core_reset_in_access(input bit write, input int offset);
    logic [31:0] data;
    logic        response_error;
    logic [31:0] response_data;
    apb_write(EPS, 32'h5A5A);
    apb_write(GATE, 32'h0ABC_0123);
    apb_read(EPS, data);
    fork
      begin
        if (offset < 0) apb_step(-offset);
        apb_access(write, GATE, 32'h0321_0CBA, 4'hF);
      end
      begin
        if (offset > 0) apb_step(offset);
        pulse_resets(1'b1, 1'b0, 1'b0);
      end
    join
    response_error = apb_call_error;
    response_data  = apb_call_rdata;
    if (apb_call_cut) error("APB access cut by rst_core_n");
    wait_status(READY, READY, "ready after rst_core_n");
    if (!write) begin
      if (response_error && response_data != 0)
        error($sformatf("read with pslverr carried 0x%08h (offset %0d)", response_data, offset));
      if (!response_error && response_data != 32'h0ABC_0123 && response_data != 32'h0)
        error($sformatf("OKAY read of GATE carried 0x%08h (offset %0d)", response_data, offset));
    end
    else begin
      apb_read(GATE, data);
      if (response_error && data != 0)
        error($sformatf("write ended with pslverr but GATE is 0x%08h (offset %0d)", data, offset));
      if (!response_error && data != 32'h0321_0CBA && data != 0)
        error($sformatf("OKAY write left GATE at 0x%08h (offset %0d)", data, offset));
    end
    if (write) $display("rst_core_n at clk_apb edge %0d of a write: pslverr %0b", offset, response_error);
    else $display("rst_core_n at clk_apb edge %0d of a read: pslverr %0b", offset, response_error);
  endtask

  // ---- Resets at the start of a frame ---------------------------------------------

  // A reset of either side alone that lands after the first words of a frame
  // have entered the pixel FIFO, but before the reader has begun the first row,
  // must not leave that frame's start at the FIFO head. The leads are measured
  // back from the time at which the frame's first row would rise.
  real start_leads [4] = '{600.0, 110.0, 80.0, 50.0};
  int  start_points    = 4;
  real first_row_ns    = 0.0;
  int  start_rows_mark = 0;
  int  start_cuts_mark = 0;

  function automatic string reset_name(input bit core);
    return core ? "rst_core_n" : "rst_pix_n";
  endfunction

  task automatic recover_from_cut(input bit core, input string what);
    if (core) wait_status(READY, READY, what);
    else begin
      wait_status(BUSY | ABANDONED, ABANDONED, what);
      apb_write(STATUS, ABANDONED);
    end
  endtask

  // The write of CTRL = 0 is presented just after a clk_apb edge, so the slave
  // takes it on the next edge and the first row follows it by the same time
  // in every empty frame, to within a clk_core and a clk_pix period.
  task automatic end_empty_exposure(output real end_ns);
    apb_write(CTRL, 32'h1);
    wait_status(EXPOSING, EXPOSING, "empty exposure");
    @(posedge clk_apb);
    #(DRIVE_NS);
    end_ns = $realtime;
    apb_write(CTRL, 32'h0);
  endtask

  // Time from the end of an empty exposure to its first row
  task automatic measure_first_row(input bit core);
    real end_ns;
    int  rows;
    int  waited;
    rows = lines_started;
    end_empty_exposure(end_ns);
    waited = 0;
    while (lines_started == rows && waited < 200000) begin
      @(posedge clk_pix);
      waited++;
    end
    if (lines_started == rows) error("empty frame never reached the pixel port");
    first_row_ns = line_rise_ns - end_ns;
    $display("first row %0.1f ns after the write that ends an empty exposure", first_row_ns);
    pulse_resets(core, 1'b0, !core);
    recover_from_cut(core, {"clear after ", reset_name(core), " in the first row"});
  endtask

  // Nothing may reach the port from the end of this reset until the first row
  // of the next frame, which the caller checks.
  task automatic reset_at_frame_start(input bit core, input real lead_ns);
    real end_ns;
    real wait_ns;
    int  rows;
    end_empty_exposure(end_ns);
    wait_ns = first_row_ns - lead_ns - ($realtime - end_ns);
    if (wait_ns < 0.0) error($sformatf("CTRL write too slow for a reset %0.0f ns before the first row", lead_ns));
    else #(wait_ns);
    rows = lines_started;
    pulse_resets(core, 1'b0, !core);
    start_rows_mark = lines_started;
    start_cuts_mark = frames_cut;
    $display("%s %0.0f ns before the first row of an empty frame: %0d rows begun", reset_name(core), lead_ns,
             start_rows_mark - rows);
    recover_from_cut(core, $sformatf("clear after %s %0.0f ns before the first row", reset_name(core), lead_ns));
  endtask

  // top_frame's exposure, cut by one reset alone in the middle of a row. Its
  // rows up to the cut must be the only rows at the port since the reset that
  // reset_at_frame_start applied.
  task automatic top_frame_cut_in_row(input bit core, input int row, input string what);
    int waited;
    if (core) apply_top_config();
    apb_write(COUNT_CLEAR, 32'h0);
    start_exposure();
    stream_events();
    end_exposure();
    waited = 0;
    while (!(line_index == row && line_length >= 60 && in_frame) && waited < 200000) begin
      @(posedge clk_pix);
      waited++;
    end
    if (waited >= 200000) error($sformatf("%s: frame never reached row %0d", what, row));
    if (lines_started != start_rows_mark + row + 1 || frames_cut != start_cuts_mark)
      error($sformatf("%s: %0d rows and %0d cut frames at the port up to row %0d of top_frame, expected %0d and 0",
                      what, lines_started - start_rows_mark, frames_cut - start_cuts_mark, row, row + 1));
    pulse_resets(core, 1'b0, !core);
    if (frames_cut != start_cuts_mark + 1) error({what, ": ", reset_name(core), " in mid-row did not cut the frame"});
    compare_frame(cut_pixels, {what, ": pixels before the cut by ", reset_name(core)});
    recover_from_cut(core, {what, ": clear after the cut"});
  endtask

  task automatic sweep_frame_start(input bit core, input int row);
    measure_first_row(core);
    for (int k = 0; k < start_points; k++) begin
      reset_at_frame_start(core, start_leads[k]);
      top_frame_cut_in_row(core, row, $sformatf("top_frame after %s %0.0f ns before the first row",
                                                reset_name(core), start_leads[k]));
    end
  endtask

  task automatic run_reset_core();
    int          since;
    int          first_accept [4];
    bit          accept [4];
    logic [31:0] data;
    int          index [4];
    int          baseline;

    // rst_core_n in mid-traffic, with an event offered in the first cycle after it
    load_top_case("top_frame");
    apply_top_config();
    start_exposure();
    for (int p = 0; p < ports; p++) begin
      index[p]        = 0;
      first_accept[p] = -1;
      evt_valid[p]    = 1'b1;
      evt_data[p]     = event_word(p, 0);
    end
    for (int c = 0; c < 300; c++) begin
      for (int p = 0; p < ports; p++) accept[p] = evt_ready[p];
      core_step();
      for (int p = 0; p < ports; p++)
        if (accept[p]) begin
          index[p]++;
          evt_data[p] = event_word(p, index[p]);
        end
    end
    cut_until  = $realtime + RESET_NS + CUT_WINDOW_NS;
    rst_core_n = 1'b0;
    for (since = 1; since <= core_reset_cycles(); since++) begin
      for (int p = 0; p < ports; p++) accept[p] = evt_ready[p];
      core_step();
      for (int p = 0; p < ports; p++)
        if (accept[p]) begin
          if (since > EVT_RESET_EDGES) error($sformatf("port %0d took an event %0d cycles into rst_core_n", p, since));
          index[p]++;
          evt_data[p] = event_word(p, index[p]);
        end
    end
    rst_core_n = 1'b1;
    since      = 0;
    while (evt_valid != 0 && since < 4 * CLEAR_CYCLES) begin
      for (int p = 0; p < ports; p++) accept[p] = evt_ready[p];
      core_step();
      since++;
      for (int p = 0; p < ports; p++)
        if (accept[p] && evt_valid[p]) begin
          first_accept[p] = since;
          evt_valid[p]    = 1'b0;
        end
    end
    for (int p = 0; p < ports; p++)
      if (first_accept[p] < 0) error($sformatf("port %0d took no event after rst_core_n", p));
      else if (first_accept[p] < CLEAR_CYCLES)
        error($sformatf("port %0d took its first event %0d cycles after rst_core_n", p, first_accept[p]));
    evt_valid = '0;
    wait_status(READY, READY, "ready after rst_core_n");
    apb_expect(CTRL, 32'h0, "CTRL after rst_core_n");
    apb_expect(EPS,  32'h1, "EPS after rst_core_n");
    for (int p = 0; p < ports; p++) begin
      case_counts[3 * p]     = 0;
      case_counts[3 * p + 1] = 0;
      case_counts[3 * p + 2] = 1;
    end
    check_top_counts("event offered in the first cycle after rst_core_n");

    // rst_core_n in each cycle of an APB read and of an APB write
    apb_access(1'b0, ID, '0, 4'hF);
    baseline = apb_call_waits + 1;
    for (int offset = sweep_start; offset <= baseline + 1; offset++) core_reset_in_access(1'b0, offset);
    for (int offset = sweep_start; offset <= baseline + 1; offset++) core_reset_in_access(1'b1, offset);

    // accesses in the first clk_apb cycle after rst_core_n
    apb_step();
    cut_until  = $realtime + RESET_NS + CUT_WINDOW_NS;
    rst_core_n = 1'b0;
    apb_step(8);
    rst_core_n = 1'b1;
    apb_access(1'b0, ID, '0, 4'hF);
    if (apb_call_error ? apb_call_rdata != 0 : apb_call_rdata != ID_VALUE)
      error($sformatf("first read after rst_core_n: pslverr %0b data 0x%08h", apb_call_error, apb_call_rdata));
    apb_access(1'b0, ID, '0, 4'hF);
    if (apb_call_error || apb_call_rdata != ID_VALUE)
      error($sformatf("second read after rst_core_n: pslverr %0b data 0x%08h", apb_call_error, apb_call_rdata));
    apb_step();
    cut_until  = $realtime + RESET_NS + CUT_WINDOW_NS;
    rst_core_n = 1'b0;
    apb_step(8);
    rst_core_n = 1'b1;
    apb_access(1'b1, GATE, 32'h0456_0789, 4'hF);
    data = apb_call_error;
    wait_status(READY, READY, "ready after rst_core_n");
    apb_expect(GATE, data[0] ? 32'h0 : 32'h0456_0789, "GATE written in the first cycle after rst_core_n");

    // rst_core_n around the first words of a frame entering the pixel FIFO,
    // each followed by a frame cut by rst_core_n in the middle of a row, then
    // a clean frame
    sweep_frame_start(1'b1, 2);
    run_frame_case("top_frame");
  endtask

  // rst_pix_n a given number of clk_core cycles after the write that ends an
  // empty exposure, which lands in the first histogram drain. The frame is in
  // progress there, so it is cut, and the next frame must still reach the port.
  task automatic pix_reset_in_drain(input int delay, input real extra_ns);
    apb_write(CTRL, 32'h1);
    wait_status(EXPOSING, EXPOSING, "empty exposure");
    apb_write(CTRL, 32'h0);
    core_step(delay);
    #(extra_ns);
    pulse_resets(1'b0, 1'b0, 1'b1);
    wait_status(BUSY | ABANDONED, ABANDONED, $sformatf("clear after a cut %0d cycles into the readout", delay));
    apb_write(STATUS, ABANDONED);
  endtask

  // rst_pix_n at a given number of clk_pix cycles after the first pixel of an
  // empty frame, while words cross the pixel FIFO.
  task automatic pix_reset_in_transfer(input int offset);
    int waited;
    int previous_count;
    expect_zero_frame();
    apb_write(CTRL, 32'h1);
    wait_status(EXPOSING, EXPOSING, "empty exposure");
    apb_write(CTRL, 32'h0);
    waited = 0;
    while (!(in_frame && (offset >= 0 ? line_length >= 1 : line_index == 2 && line_length == 0)) && waited < 20000) begin
      @(posedge clk_pix);
      waited++;
    end
    if (waited >= 20000) error("empty frame never reached the pixel port");
    repeat (offset > 0 ? offset : 0) @(posedge clk_pix);
    #(2.0);
    previous_count = frames_cut;
    pulse_resets(1'b0, 1'b0, 1'b1);
    if (frames_cut != previous_count + 1) error($sformatf("rst_pix_n at offset %0d did not cut the frame", offset));
    compare_frame(cut_pixels, "pixels before the cut by rst_pix_n");
    wait_status(BUSY | ABANDONED, ABANDONED, "clear after the cut");
    apb_write(STATUS, ABANDONED);
    apb_expect(STATUS, READY, "STATUS after clearing abandoned");
  endtask

  task automatic run_reset_pix();
    int          waited;
    int          previous_count;
    logic [31:0] status;

    // in the first histogram drain, stepping across the end of a zone's words,
    // each followed by a frame cut in a FIFO transfer or in the gap between rows
    for (int offset = -1; offset < transfer_offsets; offset++) begin
      pix_reset_in_drain(14 + (offset + 1) / 3, 2.13 * real'((offset + 1) % 3));
      pix_reset_in_transfer(offset);
    end

    // around the first words of a frame entering the pixel FIFO, each followed
    // by a full frame cut in the middle of a row, then the same exposure again
    load_top_case("top_frame");
    apply_top_config();
    sweep_frame_start(1'b0, 3);

    // rst_pix_n during the next exposure cuts nothing. The frame is still in
    // progress in its last row, after the filter has handed over every pixel,
    // so a cut there sets STATUS.abandoned too.
    apb_write(COUNT_CLEAR, 32'h0);
    start_exposure();
    fork
      stream_events();
      begin
        core_step(400);
        pulse_resets(1'b0, 1'b0, 1'b1);
      end
    join
    end_exposure();
    waited = 0;
    while (!(line_index == image_size - 1 && line_length >= image_size - 4 && in_frame) && waited < 300000) begin
      @(posedge clk_pix);
      waited++;
    end
    if (waited >= 300000) error("top_frame after the cut never reached its last row");
    previous_count = frames_cut;
    pulse_resets(1'b0, 1'b0, 1'b1);
    if (frames_cut != previous_count + 1) error("rst_pix_n in the last row did not cut the frame");
    compare_frame(cut_pixels, "top_frame after the cut, up to the cut in its last row");
    check_top_counts("top_frame after the cut");
    wait_status(BUSY, 0, "end of the frame cut in its last row");
    apb_read(STATUS, status);
    if (!status[3]) error($sformatf("STATUS 0x%08h after a cut in the last row, abandoned not set", status));
    apb_write(STATUS, ABANDONED);
    apb_expect(STATUS, READY, "STATUS after clearing abandoned");
  endtask

  // rst_apb_n pulsed a given number of clk_apb edges after the setup phase of
  // a write of GATE, which must then be performed in full or not at all.
  task automatic apb_reset_in_access(input bit write, input int offset, inout logic [31:0] gate_value);
    logic [31:0] data;
    logic [31:0] written;
    written = {4'h0, 12'(offset + 100), 4'h0, 12'(offset + 7)};
    fork
      begin
        if (offset < 0) apb_step(-offset);
        apb_access(write, GATE, written, 4'hF);
      end
      begin
        if (offset > 0) apb_step(offset);
        pulse_resets(1'b0, 1'b1, 1'b0);
      end
    join
    apb_step();
    apb_read(GATE, data);
    if (write && data != gate_value && data != written)
      error($sformatf("GATE 0x%08h after a write cut by rst_apb_n (offset %0d)", data, offset));
    if (!write && data != gate_value)
      error($sformatf("GATE 0x%08h after a read cut by rst_apb_n (offset %0d)", data, offset));
    gate_value = data;
  endtask

  task automatic run_reset_apb();
    logic [31:0] gate_value;
    logic [31:0] eps_value;
    logic [31:0] shift_value;
    int          baseline;

    load_top_case("top_frame");
    apply_top_config();
    apb_read(GATE, gate_value);
    apb_read(EPS, eps_value);
    apb_read(BIN_SHIFT, shift_value);
    apb_write(COUNT_CLEAR, 32'h0);

    // rst_apb_n in mid-exposure
    start_exposure();
    fork
      stream_events();
      begin
        core_step(500);
        pulse_resets(1'b0, 1'b1, 1'b0);
      end
    join
    apb_read(STATUS, eps_value);
    if (!eps_value[0]) error("exposure ended by rst_apb_n");
    apb_read(EPS, eps_value);
    end_exposure();

    // rst_apb_n in each cycle of an APB read and of an APB write, during readout
    apb_access(1'b0, ID, '0, 4'hF);
    baseline = apb_call_waits + 1;
    for (int offset = sweep_start; offset <= baseline + 1; offset++) apb_reset_in_access(1'b0, offset, gate_value);
    for (int offset = sweep_start; offset <= baseline + 1; offset++) apb_reset_in_access(1'b1, offset, gate_value);

    // an access in the first clk_apb cycle after rst_apb_n
    apb_step();
    rst_apb_n = 1'b0;
    apb_step(8);
    rst_apb_n = 1'b1;
    apb_access(1'b0, EPS, '0, 4'hF);
    if (apb_call_cut || apb_call_error || apb_call_rdata != eps_value)
      error($sformatf("first read after rst_apb_n: pslverr %0b data 0x%08h", apb_call_error, apb_call_rdata));

    // registers kept their values and the frame goes on
    apb_expect(EPS,       eps_value,   "EPS after rst_apb_n");
    apb_expect(BIN_SHIFT, shift_value, "BIN_SHIFT after rst_apb_n");
    apb_expect(ID,        ID_VALUE,    "ID after rst_apb_n");
    wait_frame("top_frame through rst_apb_n");
    compare_frame(PIXELS, "top_frame through rst_apb_n");
    check_top_counts("top_frame through rst_apb_n");
    apb_expect(FRAMES, 32'h1, "FRAMES after rst_apb_n");
  endtask

  // All resets together from a state reached by random stimulus
  task automatic run_reset_all();
    int wait_ns;
    for (int p = 0; p < ports; p++) begin
      event_count[p] = $urandom_range(200, 1500);
      for (int i = 0; i < event_count[p]; i++) set_event(p, i, 24'($urandom));
    end
    apb_write(GATE, $urandom);
    apb_write(BIN_SHIFT, $urandom);
    apb_write(EPS, $urandom);
    for (int k = 0; k < 16; k++) apb_write(12'h400 + 12'(4 * $urandom_range(0, 255)), $urandom);
    start_exposure();
    stream_events();
    end_exposure();
    wait_ns = $urandom_range(1000, 200000);
    $display("all resets %0d ns after the exposure", wait_ns);
    #(real'(wait_ns));
    fork
      apb_access(1'b1, EPS, $urandom, 4'hF);
      begin
        apb_step($urandom_range(0, 3));
        #(real'($urandom_range(0, 39)));
        pulse_resets(1'b1, 1'b1, 1'b1);
      end
    join
    wait_status(READY, READY, "ready after all resets");
    apb_expect(EPS, 32'h1, "EPS after all resets");
    apb_expect(GATE, 32'h0, "GATE after all resets");
    run_frame_case("top_frame");
  endtask

  // ---- Pixel reset at the readout start -------------------------------------------

  // The write of CTRL = 0 is taken at a clk_apb edge, and its request toggle
  // is sampled at the next clk_core edge, counted here as edge 1. With every
  // unit idle the readout starts at edge 12, after the synchronizer, the CTRL
  // register, the step into the quiesce and its seven cycles. Each reset falls
  // a set number of edges after edge 1, so it keeps its distance from the
  // start. A reset that falls at least START_CUT_NS before the start must
  // leave the frame waiting, and one that falls after the start must cut it.
  localparam int  START_EDGE   = 12;
  localparam real START_CUT_NS = 64.0;

  int start_sweep_first = 1;
  int start_sweep_last  = START_EDGE + 2;

  // An empty exposure whose readout start meets rst_pix_n. The frame is either
  // abandoned before it sends anything, or it waits for the pixel side and is
  // then read out, and the first of those frames is followed to its first row.
  task automatic pix_reset_at_start(input int edges, input bit watch_row, output bit abandoned);
    logic [31:0] status;
    logic [31:0] frames;
    int          rows;
    int          waited;
    string       what;
    what = $sformatf("rst_pix_n at clk_core edge %0d after CTRL = 0", edges);
    apb_read(FRAMES, frames);
    apb_write(CTRL, 32'h1);
    wait_status(EXPOSING, EXPOSING, "empty exposure");
    @(posedge clk_apb);
    #(DRIVE_NS);
    rows = lines_started;
    fork
      apb_write(CTRL, 32'h0);
      begin
        @(posedge clk_apb);
        core_step(edges);
        pulse_resets(1'b0, 1'b0, 1'b1);
      end
    join
    apb_read(STATUS, status);
    abandoned = status[3];

    // A frame that waits for the pixel side is read out in full before ready
    if (!abandoned) cut_watch = 1'b0;

    if (abandoned) begin
      wait_status(BUSY, 0, {what, ": clear"});
      apb_expect(STATUS, READY | ABANDONED, {what, ": STATUS after the clear"});
    end
    else begin
      if ((status & (BUSY | READY)) != BUSY)
        error($sformatf("%s: STATUS 0x%08h, frame neither waiting nor cut", what, status));
      if (watch_row) begin
        waited = 0;
        while (!(in_frame && line_index == 1) && waited < 100000) begin
          @(posedge clk_pix);
          waited++;
        end
        if (waited >= 100000) error({what, ": the waiting frame never reached the pixel port"});
        if (lines_started != rows + 1)
          error($sformatf("%s: %0d rows began before row 1 of the waiting frame", what, lines_started - rows));
        compare_frame(image_size, {what, ": row 0 of the waiting frame"});
        apb_expect(STATUS, BUSY, {what, ": STATUS in row 1 of the waiting frame"});
      end
      else core_step(100);
      pulse_resets(1'b0, 1'b0, 1'b1);
      wait_status(BUSY | ABANDONED, ABANDONED, {what, ": clear after the waiting frame is cut"});
    end

    if (!(watch_row && !abandoned) && lines_started != rows)
      error($sformatf("%s: %0d rows at the pixel port", what, lines_started - rows));
    apb_expect(FRAMES, frames, {what, ": FRAMES"});
    apb_write(STATUS, ABANDONED);
    apb_expect(STATUS, READY, {what, ": STATUS after clearing abandoned"});
  endtask

  // Late points come first, so the first frame that waits is the one whose
  // reset fell closest to the start. Every later point must wait too.
  task automatic sweep_readout_start();
    bit  abandoned;
    bit  waiting_seen;
    int  boundary;
    real lead_ns;
    expect_zero_frame();
    waiting_seen = 1'b0;
    boundary     = start_sweep_first - 1;
    for (int edges = start_sweep_last; edges >= start_sweep_first; edges--) begin
      lead_ns = real'(START_EDGE - edges) * period_ns - DRIVE_NS;
      pix_reset_at_start(edges, !waiting_seen, abandoned);
      if (abandoned) $display("rst_pix_n %0.1f ns before the readout start: frame abandoned", lead_ns);
      else $display("rst_pix_n %0.1f ns before the readout start: frame waits and is read out", lead_ns);
      if (abandoned && lead_ns >= START_CUT_NS)
        error($sformatf("rst_pix_n %0.1f ns before the readout start abandoned the frame", lead_ns));
      if (!abandoned && lead_ns < 0.0)
        error($sformatf("rst_pix_n %0.1f ns after the readout start let the frame wait", -lead_ns));
      if (abandoned && waiting_seen)
        error($sformatf("rst_pix_n at clk_core edge %0d abandoned the frame, a later one let it wait", edges));
      if (!abandoned && !waiting_seen) boundary = edges;
      if (!abandoned) waiting_seen = 1'b1;
    end
    if (boundary < start_sweep_first || boundary >= start_sweep_last)
      error($sformatf("the sweep from edge %0d to %0d did not straddle the readout start", start_sweep_first,
                      start_sweep_last));
    $display("latest rst_pix_n that let the frame wait: clk_core edge %0d after CTRL = 0", boundary);
  endtask

  // R2 and R10 share one exposure. Zones 9 to 16 of every quadrant get offset
  // 10 and events at times 0 to 9, which borrow. At bin_shift 7 an event that
  // ignored the borrow would land in bin 31. Then the exposure ends inside a
  // burst on zone 0 at time 901 (bin 7, outside the reset gate of 0 to 0), so
  // the guide is 0 everywhere and zone 0 of each quadrant has depth code 14336.
  task automatic run_review();
    logic [31:0] events_seen;
    logic [31:0] drops_seen;
    logic [31:0] discards_seen;
    int          waited;
    int          previous_count;
    int          borrowed;

    borrowed = 300;
    apb_write(BIN_SHIFT, 32'h7);
    for (int p = 0; p < ports; p++)
      for (int z = 9; z <= 16; z++) apb_write(12'h400 + 12'(256 * p + 4 * z), 32'd10);
    for (int p = 0; p < ports; p++) begin
      event_count[p] = borrowed + 3000;
      for (int i = 0; i < borrowed; i++) begin
        logic [5:0] zone;
        logic [5:0] pixel;
        zone  = 6'($urandom_range(9, 16));
        pixel = 6'($urandom);
        set_event(p, i, {zone[5:3], pixel[5:3], zone[2:0], pixel[2:0], 12'($urandom_range(0, 9))});
      end
      for (int i = borrowed; i < event_count[p]; i++) set_event(p, i, {6'd0, 6'd0, 12'd901});
    end
    apb_write(COUNT_CLEAR, 32'h0);
    start_exposure();
    fork
      stream_events();
      begin
        core_step(1500);
        apb_write(CTRL, 32'h0);
      end
    join
    for (int z = 0; z < 256; z++) flat_depth[z] = 0;
    flat_depth[0]   = 14336;
    flat_depth[8]   = 14336;
    flat_depth[128] = 14336;
    flat_depth[136] = 14336;
    expect_flat_frame();
    wait_frame("borrow and burst to the end of exposure");
    compare_frame(PIXELS, "borrow and burst to the end of exposure");
    for (int p = 0; p < ports; p++) begin
      apb_read(12'h100 + 12'(16 * p), events_seen);
      apb_read(12'h104 + 12'(16 * p), drops_seen);
      apb_read(12'h108 + 12'(16 * p), discards_seen);
      if (events_seen + discards_seen != event_count[p] || events_seen <= borrowed || discards_seen == 0)
        error($sformatf("quadrant %0d burst: EVENTS %0d and DISCARDS %0d of %0d", p, events_seen,
                        discards_seen, event_count[p]));
      if (drops_seen != borrowed) error($sformatf("quadrant %0d: DROPS %0d, expected %0d", p, drops_seen, borrowed));
    end

    // The next exposure is empty, so its first zone rows must be 0. A count of
    // the burst written after its word was drained would show here.
    expect_zero_frame();
    apb_write(CTRL, 32'h1);
    wait_status(EXPOSING, EXPOSING, "empty exposure");
    apb_write(CTRL, 32'h0);
    waited = 0;
    while (!(line_index == 8 && in_frame) && waited < 300000) begin
      @(posedge clk_pix);
      waited++;
    end
    if (waited >= 300000) error("empty frame never reached row 8");
    compare_frame(8 * image_size, "rows 0 to 7 of the empty exposure after the burst");
    previous_count = frames_cut;
    pulse_resets(1'b0, 1'b0, 1'b1);
    if (frames_cut != previous_count + 1) error("rst_pix_n in row 8 did not cut the frame");
    wait_status(BUSY | ABANDONED, ABANDONED, "clear after the cut");
    apb_write(STATUS, ABANDONED);
    apb_expect(STATUS, READY, "STATUS after clearing abandoned");

    // rst_pix_n swept across the readout start of an empty frame
    sweep_readout_start();

    // R2 and R10 on the probe, word by word
    probe_reset();
    run_quad_case("quad_borrow");
    probe_reset();
    probe_burst_to_end();
  endtask

  // ---- Main -----------------------------------------------------------------------

  // Clocks stand in processes of their own, away from the long main sequence
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(3.1);
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  initial begin
    #(1.7);
    forever #(PIX_PERIOD_NS / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog: run %s hung", test_name);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("READY_BOUND=%d", ready_bound));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    for (int p = 0; p < 4; p++) evt_data[p] = '0;
    model_reset();
    boot();
    case (test_name)
      "workload":    run_workload();
      "hot":         run_hot();
      "latency":     run_latency();
      "collide":     run_collide();
      "frame":       run_frame();
      "apb":         run_apb();
      "reset_core":  run_reset_core();
      "reset_pix":   run_reset_pix();
      "reset_apb":   run_reset_apb();
      "reset_all":   run_reset_all();
      "review":      run_review();
      "count_clear": run_count_clear();
      default:       error({"unknown test ", test_name});
    endcase
    report_cuts();
    if (probe_idle_late > 1) error($sformatf("probe idle rose after rdo_done in %0d commands", probe_idle_late));
    if (probe_cfg_responses != probe_cfg_requests)
      error($sformatf("%0d probe cfg requests, %0d responses", probe_cfg_requests, probe_cfg_responses));
    finish_run();
  end

endmodule
