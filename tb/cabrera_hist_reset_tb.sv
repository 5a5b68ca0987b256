// -----------------------------------------------------------------------------
// cabrera_hist_reset_tb.sv
// Four-state reset check of the top netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module cabrera_hist_reset_tb;

  // ---- Run control --------------------------------------------------------------

  localparam real CORE_PERIOD_NS  = 8.51;
  localparam real APB_PERIOD_NS   = 40.0;
  localparam real PIX_PERIOD_NS   = 10.0;
  localparam real CORE_PHASE_NS   = 1.3;
  localparam real APB_PHASE_NS    = 3.1;
  localparam real PIX_PHASE_NS    = 1.7;
  localparam real RESET_NS        = 320.0;
  localparam real CLEAR_LIMIT_NS  = 6000.0;
  localparam real TAIL_NS         = 500.0;
  localparam real DRIVE_NS        = 1.0;
  localparam int  CLEAR_CYCLES    = 512;
  localparam int  APB_WAIT_LIMIT  = 64;
  localparam int  APB_START_EDGES = 4;
  localparam int  SIGNALS         = 13;
  localparam int  COUNTED         = 11;

  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [31:0] ID_VALUE     = 32'h4348_0100;
  localparam logic [31:0] STATUS_READY = 32'h0000_0004;

  int unsigned errors = 0;

  // ---- Clocks and inputs ----------------------------------------------------------

  // The three clocks start at unrelated phases, so that no two edges and no
  // reset release fall in one time step.
  logic clk_core = 1'b0;
  logic clk_apb  = 1'b0;
  logic clk_pix  = 1'b0;

  initial begin
    #(CORE_PHASE_NS);
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) clk_apb = ~clk_apb;
  end

  initial begin
    #(PIX_PHASE_NS);
    forever #(PIX_PERIOD_NS / 2.0) clk_pix = ~clk_pix;
  end

  logic        rst_core_n  = 1'b0;
  logic        rst_apb_n   = 1'b0;
  logic        rst_pix_n   = 1'b0;
  logic        evt0_valid  = 1'b0;
  logic        evt1_valid  = 1'b0;
  logic        evt2_valid  = 1'b0;
  logic        evt3_valid  = 1'b0;
  logic [23:0] evt0_data   = '0;
  logic [23:0] evt1_data   = '0;
  logic [23:0] evt2_data   = '0;
  logic [23:0] evt3_data   = '0;
  logic [95:0] byp_in      = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [2:0]  apb_pprot   = '0;
  logic        scan_en     = 1'b0;
  logic [23:0] scan_in     = '0;

  wire         evt0_ready;
  wire         evt1_ready;
  wire         evt2_ready;
  wire         evt3_ready;
  wire [95:0]  byp_out;
  wire [15:0]  pix_data;
  wire         pix_line;
  wire         pix_frame;
  wire         clk_pix_fwd;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [23:0]  scan_out;

  cabrera_hist u_dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .clk_pix     (clk_pix),
    .rst_pix_n   (rst_pix_n),
    .evt0_valid  (evt0_valid),
    .evt0_data   (evt0_data),
    .evt0_ready  (evt0_ready),
    .evt1_valid  (evt1_valid),
    .evt1_data   (evt1_data),
    .evt1_ready  (evt1_ready),
    .evt2_valid  (evt2_valid),
    .evt2_data   (evt2_data),
    .evt2_ready  (evt2_ready),
    .evt3_valid  (evt3_valid),
    .evt3_data   (evt3_data),
    .evt3_ready  (evt3_ready),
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

  // ---- Unknown monitor ------------------------------------------------------------

  // Signals below COUNTED must stay 0 or 1 from the reset release to the end.
  // apb_prdata and scan_out are only reported: read data is defined in the
  // cycle that ends a read, and in func mode each scan_out bit shows the last
  // flop of its chain, which may be a data flop without reset.
  bit               checking      = 1'b0;
  bit [SIGNALS-1:0] was_unknown   = '1;
  real              known_since   [SIGNALS];
  real              first_unknown [SIGNALS];
  int               unknown_count [SIGNALS];

  function automatic string signal_name(input int index);
    case (index)
      0:       return "evt0_ready";
      1:       return "evt1_ready";
      2:       return "evt2_ready";
      3:       return "evt3_ready";
      4:       return "apb_pready";
      5:       return "apb_pslverr";
      6:       return "pix_line";
      7:       return "pix_frame";
      8:       return "clk_pix_fwd";
      9:       return "pix_data";
      10:      return "byp_out";
      11:      return "apb_prdata";
      default: return "scan_out";
    endcase
  endfunction

  function automatic bit unknown_now(input int index);
    case (index)
      0:       return $isunknown(evt0_ready);
      1:       return $isunknown(evt1_ready);
      2:       return $isunknown(evt2_ready);
      3:       return $isunknown(evt3_ready);
      4:       return $isunknown(apb_pready);
      5:       return $isunknown(apb_pslverr);
      6:       return $isunknown(pix_line);
      7:       return $isunknown(pix_frame);
      8:       return $isunknown(clk_pix_fwd);
      9:       return $isunknown(pix_data);
      10:      return $isunknown(byp_out);
      11:      return $isunknown(apb_prdata);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  // An interval is counted from the release or from a change to unknown
  function automatic void note_unknown(input int index);
    if (unknown_count[index] == 0) first_unknown[index] = $realtime;
    unknown_count[index]++;
  endfunction

  function automatic void observe(input int index);
    bit unknown;
    unknown = unknown_now(index);
    if (unknown && checking && !was_unknown[index]) note_unknown(index);
    if (!unknown && was_unknown[index]) known_since[index] = $realtime;
    was_unknown[index] = unknown;
  endfunction

  always @(evt0_ready)  observe(0);
  always @(evt1_ready)  observe(1);
  always @(evt2_ready)  observe(2);
  always @(evt3_ready)  observe(3);
  always @(apb_pready)  observe(4);
  always @(apb_pslverr) observe(5);
  always @(pix_line)    observe(6);
  always @(pix_frame)   observe(7);
  always @(clk_pix_fwd) observe(8);
  always @(pix_data)    observe(9);
  always @(byp_out)     observe(10);
  always @(apb_prdata)  observe(11);
  always @(scan_out)    observe(12);

  task automatic error(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // ---- Reset values ---------------------------------------------------------------

  // Checked in the last step before the release, after 320 ns of reset
  task automatic check_reset_values();
    if (evt0_ready !== 1'b0 || evt1_ready !== 1'b0 || evt2_ready !== 1'b0 || evt3_ready !== 1'b0)
      error($sformatf("evt_ready %b%b%b%b in reset, expected 0", evt3_ready, evt2_ready, evt1_ready, evt0_ready));
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)
      error($sformatf("APB outputs in reset: pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata));
    if (pix_line !== 1'b0 || pix_frame !== 1'b0 || pix_data !== 16'd0)
      error($sformatf("pixel outputs in reset: line %b frame %b data %h", pix_line, pix_frame, pix_data));
    if (byp_out !== 96'd0)
      error($sformatf("byp_out %h with byp_in 0", byp_out));
  endtask

  // ---- APB read -------------------------------------------------------------------

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    int waits;
    @(posedge clk_apb);
    #(DRIVE_NS);
    apb_psel    = 1'b1;
    apb_paddr   = address;
    @(posedge clk_apb);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    waits       = 0;
    @(posedge clk_apb);
    while (apb_pready !== 1'b1 && waits < APB_WAIT_LIMIT) begin
      waits++;
      @(posedge clk_apb);
    end
    if (apb_pready !== 1'b1)
      error($sformatf("read of %s never ended, pready %b", name, apb_pready));
    else if (apb_pslverr !== 1'b0 || apb_prdata !== expected)
      error($sformatf("read of %s gave %h with pslverr %b, expected %h", name, apb_prdata, apb_pslverr, expected));
    else
      $display("read %-6s 0x%03h = %h after %0d wait cycles", name, address, apb_prdata, waits);
    #(DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = '0;
  endtask

  // ---- Sequence -------------------------------------------------------------------

  wire [3:0] evt_ready = {evt3_ready, evt2_ready, evt1_ready, evt0_ready};
  real       release_ns;
  real       ready_ns [4];

  initial begin
    bit all_ready;

    // Every output's reset path is at most three periods of its own clock,
    // far inside the 320 ns reset, so the check starts at the release itself.
    #(RESET_NS);
    check_reset_values();
    for (int index = 0; index < SIGNALS; index++) begin
      observe(index);
      if (was_unknown[index]) note_unknown(index);
    end
    checking = 1'b1;
    rst_core_n = 1'b1;
    rst_apb_n  = 1'b1;
    rst_pix_n  = 1'b1;
    release_ns = $realtime;

    // First access once the APB side is out of its synchronizer
    repeat (APB_START_EDGES) @(posedge clk_apb);
    apb_read(ID, ID_VALUE, "ID");

    // The partitions clear their banks before evt_ready rises
    for (int port = 0; port < 4; port++) ready_ns[port] = -1.0;
    all_ready = 1'b0;
    while (!all_ready && $realtime < release_ns + CLEAR_LIMIT_NS) begin
      @(posedge clk_core);
      all_ready = 1'b1;
      for (int port = 0; port < 4; port++) begin
        if (ready_ns[port] < 0.0 && evt_ready[port] === 1'b1)
          ready_ns[port] = $realtime;
        if (ready_ns[port] < 0.0) all_ready = 1'b0;
      end
    end
    for (int port = 0; port < 4; port++) begin
      if (ready_ns[port] < 0.0)
        error($sformatf("evt%0d_ready not 1 within %0.0f ns of the release", port, CLEAR_LIMIT_NS));
      else if (ready_ns[port] - release_ns < CLEAR_CYCLES * CORE_PERIOD_NS)
        error($sformatf("evt%0d_ready rose %0.1f ns after the release, before the bank clear", port,
                        ready_ns[port] - release_ns));
      else
        $display("evt%0d_ready rose %0.1f ns after the release", port, ready_ns[port] - release_ns);
    end

    repeat (APB_START_EDGES) @(posedge clk_apb);
    apb_read(STATUS, STATUS_READY, "STATUS");
    #(TAIL_NS);

    // Report
    $display("reset released at %0.3f ns, checked to %0.3f ns", release_ns, $realtime);
    $display("%-12s %-8s %-16s %s", "output", "counted", "known from (ns)", "unknown intervals after release");
    for (int index = 0; index < SIGNALS; index++) begin
      string known;
      string unknown;
      string counted;
      counted = "no";
      known   = "unknown at end";
      unknown = "never";
      if (index < COUNTED) counted = "yes";
      if (!was_unknown[index]) known = $sformatf("%0.3f", known_since[index]);
      if (unknown_count[index] != 0)
        unknown = $sformatf("%0d, first from %0.3f ns", unknown_count[index], first_unknown[index]);
      $display("%-12s %-8s %-16s %s", signal_name(index), counted, known, unknown);
    end
    for (int index = 0; index < COUNTED; index++) begin
      if (unknown_count[index] != 0) begin
        errors++;
        $display("ERROR %s unknown from %0.3f ns", signal_name(index), first_unknown[index]);
      end
    end
    $display("scan_out at end %b", scan_out);

    if (errors == 0) $display("RESET PASS");
    else $display("RESET FAIL %0d errors", errors);
    $finish;
  end

endmodule
