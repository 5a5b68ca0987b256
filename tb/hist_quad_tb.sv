// -----------------------------------------------------------------------------
// hist_quad_tb.sv
// Self-checking testbench of the histogram partition
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module hist_quad_tb;

  // ---- Run control --------------------------------------------------------------

  localparam real SAMPLE_NS      = 0.5;
  localparam real DRIVE_NS       = 1.0;
  localparam real RESET_NS       = 320.0;
  localparam real WATCHDOG_NS    = 20.0e6;
  localparam int  CLEAR_CYCLES   = 512;
  localparam int  MAX_EVENTS     = 131072;
  localparam int  BANK_WORDS     = 1024;

  // idle follows expo_on through the pin register and the idle register
  localparam int  IDLE_ALLOWANCE = 2;

  real         period_ns   = 8.51;
  string       test_name   = "basic";
  int unsigned seed        = 1;
  int unsigned errors      = 0;
  string       first_error = "";
  int unsigned cycle       = 0;

  // Loop bounds are variables, so that Verilator keeps the bench's loops as
  // loops instead of copying their bodies.
  int          zones          = 64;
  int          zone_bins      = 32;
  int          zone_rows      = 8;
  int          zone_cols      = 8;
  int          zone_words     = 16;
  int          pixel_rows     = 64;
  int          halves         = 2;
  int          lanes          = 4;
  int          banks          = 4;
  int          burst_variants = 3;
  int          tail_cycles    = 12;

  // ---- Design under test ----------------------------------------------------------

  logic        clk_core      = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        evt_valid     = 1'b0;
  logic [23:0] evt_data      = '0;
  logic        evt_ready;
  logic        cfg_valid     = 1'b0;
  logic        cfg_write     = 1'b0;
  logic [7:0]  cfg_addr      = '0;
  logic [31:0] cfg_wdata     = '0;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        expo_on       = 1'b0;
  logic        idle;
  logic        rdo_cmd_valid = 1'b0;
  logic [1:0]  rdo_cmd_op    = '0;
  logic [5:0]  rdo_cmd_arg   = '0;
  logic        rdo_valid;
  logic [31:0] rdo_data;
  logic        rdo_done;
  logic        scan_en       = 1'b0;
  logic [3:0]  scan_in       = '0;
  logic [3:0]  scan_out;

  hist_quad dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .expo_on       (expo_on),
    .idle          (idle),
    .rdo_cmd_valid (rdo_cmd_valid),
    .rdo_cmd_op    (rdo_cmd_op),
    .rdo_cmd_arg   (rdo_cmd_arg),
    .rdo_valid     (rdo_valid),
    .rdo_data      (rdo_data),
    .rdo_done      (rdo_done),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always @(posedge clk_core) cycle <= cycle + 1;

  // ---- Reporting ------------------------------------------------------------------

  task automatic error(input string message);
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 20) $display("ERROR %t: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // Outputs are sampled half a nanosecond after the edge and inputs driven a
  // nanosecond after it, so every bench process sees the settled register values.
  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge clk_core);
      #(DRIVE_NS);
    end
  endtask

  // ---- Output monitor -------------------------------------------------------------

  logic [31:0] rdo_words [$];
  int unsigned rdo_done_count = 0;
  bit          drain_active   = 1'b0;
  bit          monitor_on     = 1'b0;
  int unsigned cfg_requests   = 0;
  int unsigned cfg_responses  = 0;
  logic [31:0] cfg_last_rdata = '0;

  always @(posedge clk_core) begin
    #(SAMPLE_NS);
    if (monitor_on) begin
      if (rdo_valid) begin
        if (!drain_active) error("rdo_valid with no readout command running");
        rdo_words.push_back(rdo_data);
      end
      if (rdo_done) rdo_done_count++;
      if (cfg_rvalid) begin
        cfg_responses++;
        cfg_last_rdata = cfg_rdata;
        if (cfg_responses > cfg_requests) error("cfg_rvalid without a request");
      end
    end
  end

  // ---- Reference state ------------------------------------------------------------

  // Bench-generated events are checked against this state; model cases load
  // their expected words straight from their files instead.
  int unsigned model_hist [64][32];
  int unsigned model_int  [4096];
  logic [11:0] model_offset [64];
  logic [11:0] model_gate_lo;
  logic [11:0] model_gate_hi;
  logic [2:0]  model_bin_shift;
  int unsigned model_events;
  int unsigned model_drops;
  int unsigned model_discards;

  logic [31:0] expected_hist [BANK_WORDS];
  logic [31:0] expected_int  [BANK_WORDS];
  logic [31:0] expected_counts [3];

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
          expected_hist[row * 128 + c * 16 + w] = {model_hist[row * 8 + c][2 * w + 1][15:0],
                                                   model_hist[row * 8 + c][2 * w][15:0]};
    for (int r = 0; r < pixel_rows; r++)
      for (int c = 0; c < zone_cols; c++)
        for (int h = 0; h < halves; h++)
          for (int k = 0; k < lanes; k++)
            expected_int[r * 16 + c * 2 + h][8 * k +: 8] = model_int[r * 64 + c * 8 + h * 4 + k][7:0];
    expected_counts[0] = model_events;
    expected_counts[1] = model_drops;
    expected_counts[2] = model_discards;
  endfunction

  // Drained words are cleared, so the reference is cleared with them
  function automatic void model_drained();
    for (int z = 0; z < zones; z++)
      for (int b = 0; b < zone_bins; b++) model_hist[z][b] = 0;
    for (int p = 0; p < 4096; p++) model_int[p] = 0;
  endfunction

  // ---- Case files -----------------------------------------------------------------

  logic [39:0] case_config [1024];
  logic [31:0] case_meta [1];
  logic [23:0] case_events [MAX_EVENTS];
  int unsigned case_event_count;

  task automatic load_case(input string name);
    string path;
    path = {"tests/cases/", name, "/"};
    for (int i = 0; i < 1024; i++) case_config[i] = 40'hEE_EEEE_EEEE;
    case_meta[0] = 32'hFFFF_FFFF;
    expected_hist[BANK_WORDS - 1] = 32'hEEEE_EEEE;
    expected_int[BANK_WORDS - 1]  = 32'hEEEE_EEEE;
    expected_counts[2]            = 32'hEEEE_EEEE;
    $readmemh({path, "config.hex"}, case_config);
    $readmemh({path, "events_meta.hex"}, case_meta);
    case_event_count = case_meta[0];
    if (case_meta[0] == 32'hFFFF_FFFF || case_event_count > MAX_EVENTS) begin
      error({"case ", name, ": events_meta.hex missing or too large"});
      case_event_count = 0;
    end
    if (case_event_count > 0) $readmemh({path, "events.hex"}, case_events, 0, case_event_count - 1);
    $readmemh({path, "hist.hex"}, expected_hist);
    $readmemh({path, "int.hex"}, expected_int);
    $readmemh({path, "counts.hex"}, expected_counts);
    if (expected_hist[BANK_WORDS - 1] == 32'hEEEE_EEEE) error({"case ", name, ": hist.hex missing or short"});
    if (expected_int[BANK_WORDS - 1] == 32'hEEEE_EEEE)  error({"case ", name, ": int.hex missing or short"});
    if (expected_counts[2] == 32'hEEEE_EEEE)             error({"case ", name, ": counts.hex missing or short"});
    $display("case %s: %0d events", name, case_event_count);
  endtask

  // ---- Configuration port ---------------------------------------------------------

  // Long tasks run as processes of their own and are called through events,
  // because each call of an inlined task would copy its whole body.
  event        cfg_call;
  event        cfg_return;
  logic        cfg_call_write = 1'b0;
  logic [7:0]  cfg_call_addr  = '0;
  logic [31:0] cfg_call_wdata = '0;
  logic [31:0] cfg_call_rdata = '0;

  always begin
    int unsigned target;
    int          waited;
    @(cfg_call);
    target    = cfg_requests + 1;
    cfg_requests++;
    cfg_valid = 1'b1;
    cfg_write = cfg_call_write;
    cfg_addr  = cfg_call_addr;
    cfg_wdata = cfg_call_wdata;
    step();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    waited    = 0;
    while (cfg_responses < target && waited < 64) begin
      step();
      waited++;
    end
    cfg_call_rdata = cfg_last_rdata;
    if (cfg_responses < target) error($sformatf("no cfg_rvalid for address 0x%02h", cfg_call_addr));
    else if (cfg_call_write && cfg_call_rdata != 0)
      error($sformatf("write to 0x%02h answered with data 0x%08h", cfg_call_addr, cfg_call_rdata));
    ->cfg_return;
  end

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    cfg_call_write = write;
    cfg_call_addr  = addr;
    cfg_call_wdata = wdata;
    ->cfg_call;
    @(cfg_return);
    rdata = cfg_call_rdata;
  endtask

  task automatic cfg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, unused);
    model_config(addr, data);
  endtask

  task automatic cfg_read_word(input logic [7:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, '0, data);
  endtask

  task automatic cfg_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    cfg_read_word(addr, data);
    if (data != expected) error($sformatf("%s: address 0x%02h read 0x%08h, expected 0x%08h",
                                          what, addr, data, expected));
  endtask

  task automatic apply_case_config();
    int i;
    i = 0;
    while (case_config[i][39:32] != 8'hFF) begin
      if (case_config[i] == 40'hEE_EEEE_EEEE || i == 1023) begin
        error("config.hex missing or without its end mark");
        return;
      end
      cfg_write_word(case_config[i][39:32], case_config[i][31:0]);
      i++;
    end
  endtask

  task automatic check_counts(input string what);
    cfg_expect(8'h42, expected_counts[0], {what, " EVENTS"});
    cfg_expect(8'h43, expected_counts[1], {what, " DROPS"});
    cfg_expect(8'h44, expected_counts[2], {what, " DISCARDS"});
  endtask

  // ---- Reset and exposure ---------------------------------------------------------

  function automatic int reset_cycles();
    return int'($ceil(RESET_NS / period_ns));
  endfunction

  // The partition must clear its banks before it takes an event, and stays
  // busy while it does.
  task automatic check_clear_after_release(input string what);
    int count;
    int idle_at;
    count   = 0;
    idle_at = -1;
    while (!evt_ready && count < 4 * CLEAR_CYCLES) begin
      if (idle && idle_at < 0 && count > IDLE_ALLOWANCE) idle_at = count;
      step();
      count++;
    end
    if (count < CLEAR_CYCLES) error($sformatf("%s: evt_ready rose %0d cycles after reset, before the %0d-cycle clear",
                                              what, count, CLEAR_CYCLES));
    if (idle_at >= 0 && idle_at < CLEAR_CYCLES)
      error($sformatf("%s: idle rose %0d cycles after reset, during the %0d-cycle clear", what, idle_at, CLEAR_CYCLES));
    if (!evt_ready) error({what, ": evt_ready never rose after reset"});
    $display("%s: idle rose after %0d cycles, evt_ready after %0d", what, idle_at, count);
  endtask

  task automatic reset_partition();
    monitor_on = 1'b0;
    rst_core_n = 1'b0;
    expo_on    = 1'b0;
    evt_valid  = 1'b0;
    step(reset_cycles());
    rst_core_n = 1'b1;
    step();
    monitor_on = 1'b1;
    check_clear_after_release("reset");
    wait_idle("after reset");
    model_reset();
  endtask

  task automatic wait_idle(input string what);
    int count;
    count = 0;
    while (!idle && count < 20000) begin
      step();
      count++;
    end
    if (!idle) error({what, ": idle never rose"});
  endtask

  task automatic start_exposure();
    expo_on = 1'b1;
    step(IDLE_ALLOWANCE + 2);
  endtask

  task automatic end_exposure();
    expo_on = 1'b0;
    step(IDLE_ALLOWANCE + 2);
    wait_idle("end of exposure");
  endtask

  // ---- Event stream ---------------------------------------------------------------

  int unsigned held_cycles;
  int unsigned taken_events;

  event        send_call;
  event        send_return;
  int          send_count    = 0;
  bit          send_exposing = 1'b0;

  // Valid stays high from the first event to the last, so every cycle counted
  // is one in which the partition could have taken an event.
  always begin
    int i;
    bit accept;
    @(send_call);
    held_cycles  = 0;
    taken_events = 0;
    i            = 0;
    if (send_count > 0) begin
      evt_valid = 1'b1;
      evt_data  = case_events[0];
    end
    while (i < send_count) begin
      accept = evt_ready;
      step();
      held_cycles++;
      if (accept) begin
        model_event(case_events[i], send_exposing);
        i++;
        taken_events++;
        if (i < send_count) evt_data = case_events[i];
        else evt_valid = 1'b0;
      end
      if (held_cycles > 8 * send_count + 1000) begin
        error($sformatf("event stream stalled after %0d of %0d events", i, send_count));
        evt_valid = 1'b0;
        break;
      end
    end
    ->send_return;
  end

  task automatic send_events(input int count, input bit exposing);
    send_count    = count;
    send_exposing = exposing;
    ->send_call;
    @(send_return);
  endtask

  function automatic real permille();
    if (held_cycles == 0) return 0.0;
    return 1000.0 * real'(taken_events) / real'(held_cycles);
  endfunction

  // ---- Readout --------------------------------------------------------------------

  event        drain_call;
  event        drain_return;
  logic [1:0]  drain_op    = '0;
  logic [5:0]  drain_arg   = '0;
  int          drain_words = 0;
  string       drain_what  = "";
  int          idle_late_count = 0;

  always begin
    int unsigned target;
    int          waited;
    @(drain_call);
    wait_idle(drain_what);
    rdo_words.delete();
    target        = rdo_done_count + 1;
    drain_active  = 1'b1;
    rdo_cmd_valid = 1'b1;
    rdo_cmd_op    = drain_op;
    rdo_cmd_arg   = drain_arg;
    step();
    rdo_cmd_valid = 1'b0;
    waited        = 0;
    while (rdo_done_count < target && waited < 8 * CLEAR_CYCLES) begin
      step();
      waited++;
    end
    drain_active = 1'b0;
    if (rdo_done_count < target)
      error($sformatf("%s: no rdo_done for op %0d arg %0d", drain_what, drain_op, drain_arg));
    if (rdo_words.size() != drain_words)
      error($sformatf("%s: op %0d arg %0d gave %0d words, expected %0d", drain_what, drain_op, drain_arg,
                      rdo_words.size(), drain_words));
    if (rdo_done_count >= target && !idle) begin
      waited = 0;
      while (!idle && waited < 64) begin
        step();
        waited++;
      end
      idle_late_count++;
      if (idle_late_count == 1)
        error($sformatf("%s: idle rose %0d cycles after rdo_done, not with it", drain_what, waited));
    end
    ->drain_return;
  end

  task automatic drain(input logic [1:0] op, input logic [5:0] arg, input int words, input string what);
    drain_op    = op;
    drain_arg   = arg;
    drain_words = words;
    drain_what  = what;
    ->drain_call;
    @(drain_return);
  endtask

  event        banks_call;
  event        banks_return;
  string       banks_what = "";

  always begin
    int mismatches;
    @(banks_call);
    mismatches = 0;
    for (int row = 0; row < zone_rows; row++) begin
      drain(2'd0, 6'(row << 3), 128, banks_what);
      for (int i = 0; i < 128 && i < rdo_words.size(); i++)
        if (rdo_words[i] != expected_hist[row * 128 + i]) begin
          mismatches++;
          if (mismatches <= 8)
            error($sformatf("%s: histogram zone (%0d,%0d) word %0d read 0x%08h, expected 0x%08h", banks_what,
                            row, i / 16, i % 16, rdo_words[i], expected_hist[row * 128 + i]));
        end
    end
    for (int r = 0; r < pixel_rows; r++) begin
      drain(2'd1, 6'(r), 16, banks_what);
      for (int i = 0; i < 16 && i < rdo_words.size(); i++)
        if (rdo_words[i] != expected_int[r * 16 + i]) begin
          mismatches++;
          if (mismatches <= 8)
            error($sformatf("%s: intensity row %0d word %0d read 0x%08h, expected 0x%08h", banks_what,
                            r, i, rdo_words[i], expected_int[r * 16 + i]));
        end
    end
    if (mismatches > 0) error($sformatf("%s: %0d drained words differ", banks_what, mismatches));
    model_drained();
    ->banks_return;
  end

  task automatic check_banks(input string what);
    banks_what = what;
    ->banks_call;
    @(banks_return);
  endtask

  task automatic check_banks_zero(input string what);
    for (int i = 0; i < BANK_WORDS; i++) begin
      expected_hist[i] = '0;
      expected_int[i]  = '0;
    end
    check_banks(what);
  endtask

  // ---- Runs -----------------------------------------------------------------------

  task automatic run_case(input string name, input string figure);
    load_case(name);
    apply_case_config();
    start_exposure();
    send_events(case_event_count, 1'b1);
    end_exposure();
    check_banks(name);
    check_counts(name);
    if (figure != "") $display("FIGURE %s %0.2f", figure, permille());
  endtask

  // Every byte lane of an intensity word saturates, in every bank
  task automatic run_saturate();
    int count;
    run_case("quad_saturate", "");
    cfg_write_word(8'h40, {4'h0, 12'd4095, 4'h0, 12'd0});
    count = 0;
    for (int bank = 0; bank < banks; bank++)
      for (int k = 0; k < lanes; k++) begin
        cfg_write_word(8'(8 * k + bank), 32'h0);
        for (int i = 0; i < 260; i++) begin
          case_events[count] = {6'(bank + 8 * k), 6'(8 * bank + k), 12'(bank * 37 + i)};
          count++;
        end
      end
    start_exposure();
    send_events(count, 1'b1);
    end_exposure();
    expect_from_model();
    check_banks("byte lanes at 255 in every bank");
    check_counts("byte lanes at 255 in every bank");
  endtask

  task automatic run_basic();
    run_case("quad_basic", "");
    check_banks_zero("second drain");
  endtask

  task automatic random_events(input int count);
    for (int i = 0; i < count; i++)
      case_events[i] = {12'($urandom), 12'($urandom_range(0, 767))};
  endtask

  task automatic run_config();
    logic [31:0] data;
    logic [31:0] written [64];
    logic [31:0] gate_word;
    logic [31:0] shift_word;

    // reset values and unmapped reads
    for (int a = 0; a < 256; a++)
      cfg_expect(8'(a), 32'h0, "reset value");

    // offsets, gate and bin shift
    for (int z = 0; z < zones; z++) begin
      written[z] = $urandom;
      cfg_write_word(8'(z), written[z]);
    end
    gate_word  = $urandom;
    shift_word = $urandom;
    cfg_write_word(8'h40, gate_word);
    cfg_write_word(8'h41, shift_word);
    for (int z = 0; z < zones; z++) cfg_expect(8'(z), written[z] & 32'h0000_0FFF, "OFFSET");
    cfg_expect(8'h40, gate_word & 32'h0FFF_0FFF, "GATE");
    cfg_expect(8'h41, shift_word & 32'h0000_0007, "BIN_SHIFT");

    // writes to read-only and unmapped addresses are ignored
    for (int a = 8'h42; a < 256; a++)
      if (a != 8'h45) cfg_write_word(8'(a), 32'hFFFF_FFFF);
    for (int a = 8'h42; a < 256; a++)
      cfg_expect(8'(a), 32'h0, "after write to read-only or unmapped");
    cfg_expect(8'h40, gate_word & 32'h0FFF_0FFF, "GATE after unmapped writes");

    // events outside exposure are discarded and counted
    cfg_write_word(8'h40, {4'h0, 12'd700, 4'h0, 12'd40});
    cfg_write_word(8'h41, 32'd3);
    for (int z = 0; z < zones; z++) cfg_write_word(8'(z), 32'(z * 5));
    random_events(300);
    send_events(300, 1'b0);
    expect_from_model();
    check_counts("outside exposure");

    // events in exposure with borrows and bins past 31
    random_events(1500);
    start_exposure();
    send_events(1500, 1'b1);
    end_exposure();
    expect_from_model();
    check_counts("in exposure");
    if (model_drops == 0 || model_drops == model_events) error("counter stimulus has no mix of drops");
    cfg_expect(8'h45, 32'h0, "CLEAR_COUNTS read");
    check_counts("after a read of CLEAR_COUNTS");
    check_banks("random configuration");

    // counter clear
    cfg_write_word(8'h45, 32'h0);
    expect_from_model();
    check_counts("after CLEAR_COUNTS");

    // reserved op and clear-all op
    random_events(400);
    start_exposure();
    send_events(400, 1'b1);
    end_exposure();
    drain(2'd3, 6'd0, 0, "reserved op");
    drain(2'd2, 6'd0, 0, "clear all");
    model_drained();
    check_banks_zero("after clear all");

    // zone row argument ignores its low bits
    random_events(200);
    start_exposure();
    send_events(200, 1'b1);
    end_exposure();
    expect_from_model();
    drain(2'd0, {3'd4, 3'd5}, 128, "zone row with low bits set");
    for (int i = 0; i < 128 && i < rdo_words.size(); i++)
      if (rdo_words[i] != expected_hist[4 * 128 + i])
        error($sformatf("op 0 arg 0x25: word %0d read 0x%08h, expected 0x%08h",
                        i, rdo_words[i], expected_hist[4 * 128 + i]));
    for (int i = 0; i < 128; i++) expected_hist[4 * 128 + i] = '0;
    check_banks("after partial drain");
  endtask

  // Reset in mid-traffic, with the next event offered in the first cycle after
  // the reset ends, then a clean case.
  task automatic run_reset();
    int i;
    int since_reset;
    int since_release;
    bit accept;
    load_case("quad_basic");
    apply_case_config();
    start_exposure();
    i         = 0;
    evt_valid = 1'b1;
    evt_data  = case_events[0];
    while (i < case_event_count / 2) begin
      accept = evt_ready;
      step();
      if (accept) begin
        i++;
        evt_data = case_events[i];
      end
    end

    // evt_ready follows the reset through the pin register and its own register
    rst_core_n  = 1'b0;
    since_reset = 0;
    repeat (reset_cycles()) begin
      accept = evt_ready;
      step();
      since_reset++;
      if (accept && since_reset > 2) error($sformatf("event accepted %0d cycles into reset", since_reset));
    end
    model_reset();
    rst_core_n    = 1'b1;
    since_release = 0;
    accept        = 1'b0;
    while (!accept && since_release < 4 * CLEAR_CYCLES) begin
      accept = evt_ready;
      if (idle && since_release > IDLE_ALLOWANCE && since_release < CLEAR_CYCLES)
        error("idle high during the post-reset clear");
      step();
      since_release++;
    end
    if (!accept) error("event offered after reset never accepted");
    else if (since_release < CLEAR_CYCLES)
      error($sformatf("event accepted %0d cycles after reset, within the clear", since_release));
    model_event(case_events[i], 1'b1);
    evt_valid = 1'b0;
    end_exposure();
    expect_from_model();
    check_counts("first event after reset");
    check_banks("first event after reset");

    cfg_write_word(8'h45, 32'h0);
    run_case("quad_basic", "");
  endtask

  // An exposure that ends inside a burst: every event accepted while exposing
  // must be in the first word drained, and none may land after the drain.
  task automatic burst_to_end(input int variant);
    logic [23:0] accepted [$];
    logic [31:0] data;
    int          waited;
    bit          accept;
    int          count;
    cfg_write_word(8'h40, {4'h0, 12'd4095, 4'h0, 12'd0});
    cfg_write_word(8'h45, 32'h0);
    for (int k = 0; k < zones; k++) begin
      case (variant)
        0: case_events[k] = {6'd0, 6'd0, 12'd1};
        1: case_events[k] = {6'd0, 6'(8 * (k % 4)), 12'(k % 2)};
        default: case_events[k] = {6'(k % 8), 6'(k % 8), 12'd0};
      endcase
    end
    expo_on = 1'b1;
    step();
    count = 0;
    evt_valid = 1'b1;
    evt_data  = case_events[0];
    for (int c = 0; c < 40 + 3 * variant; c++) begin
      accept = evt_ready;
      step();
      if (c >= 1 && c <= IDLE_ALLOWANCE + 30 && idle) error("idle high during exposure");
      if (accept) begin
        accepted.push_back(evt_data);
        count++;
        evt_data = case_events[count % 64];
      end
    end
    expo_on = 1'b0;
    for (int c = 0; c < tail_cycles; c++) begin
      accept = evt_ready;
      step();
      if (accept) begin
        accepted.push_back(evt_data);
        count++;
        evt_data = case_events[count % 64];
      end
    end
    evt_valid = 1'b0;

    // the drain goes as soon as idle is believed
    waited = 0;
    while (!idle && waited < 2000) begin
      step();
      waited++;
    end
    if (!idle) error("idle never rose after the burst");
    drain(2'd0, 6'd0, 128, "first drain after burst");
    cfg_read_word(8'h42, data);
    for (int k = 0; k < accepted.size(); k++) model_event(accepted[k], k < data);
    expect_from_model();
    check_counts("burst to end of exposure");
    if (expected_counts[0] == 0 || expected_counts[2] == 0) error("burst did not straddle the end of exposure");
    for (int i = 0; i < 128 && i < rdo_words.size(); i++)
      if (rdo_words[i] != expected_hist[i])
        error($sformatf("burst variant %0d: zone row 0 word %0d read 0x%08h, expected 0x%08h",
                        variant, i, rdo_words[i], expected_hist[i]));
    for (int i = 0; i < 128; i++) expected_hist[i] = '0;
    check_banks($sformatf("rest of burst variant %0d", variant));
    check_banks_zero($sformatf("second drain of burst variant %0d", variant));
  endtask

  task automatic run_idle();
    for (int variant = 0; variant < burst_variants; variant++) burst_to_end(variant);
  endtask

  // commit_latency = idle_edge - accept_edge - 1. accept_edge is the clock edge
  // at which evt_valid and evt_ready are both high, and idle_edge the edge at
  // which the idle register loads 1 (seen just after it). The idle register loads
  // one edge after the commit that empties the pipeline, hence the 1. expo_on is
  // dropped right after accept_edge, so its input register is already low at the
  // commit and adds nothing. An extra internal register on idle only makes the
  // figure larger, never smaller.
  task automatic measure_latency(input logic [23:0] event_word, output int latency);
    int accept_edge;
    int waited;
    expo_on = 1'b1;
    step(IDLE_ALLOWANCE + 2);
    evt_valid = 1'b1;
    evt_data  = event_word;
    waited    = 0;
    while (!evt_ready && waited < 100) begin
      step();
      waited++;
    end
    accept_edge = cycle + 1;
    step();
    evt_valid = 1'b0;
    expo_on   = 1'b0;
    model_event(event_word, 1'b1);
    waited = 0;
    while (!idle && waited < 100) begin
      step();
      waited++;
    end
    latency = cycle - accept_edge - 1;
    if (!idle) error("idle never rose after a single event");
  endtask

  task automatic run_latency();
    int latency;
    int worst_histogram;
    int worst_both;
    int best_histogram;
    int best_both;
    worst_histogram = 0;
    worst_both      = 0;
    best_histogram  = 99;
    best_both       = 99;

    // gate 0..0 passes t = 0 only, so t = 5 is a histogram-only event
    cfg_write_word(8'h40, 32'h0);
    for (int bank = 0; bank < banks; bank++) begin
      measure_latency({6'd9, 6'(8 * bank + 1), 12'd5}, latency);
      if (latency > worst_histogram) worst_histogram = latency;
      if (latency < best_histogram) best_histogram = latency;
      measure_latency({6'd9, 6'(8 * bank + 1), 12'd0}, latency);
      if (latency > worst_both) worst_both = latency;
      if (latency < best_both) best_both = latency;
    end
    $display("latency histogram op %0d, with intensity op %0d", worst_histogram, worst_both);

    // idle can't rise before the commit, so neither figure can be shorter than
    // the pipeline's stages: 6 for the histogram op and 7 for the intensity op
    if (best_histogram < 6 || best_both < 7)
      error($sformatf("idle rose %0d and %0d cycles after the accepting edge, before the commit",
                      best_histogram + 1, best_both + 1));
    expect_from_model();
    check_counts("latency events");
    check_banks("latency events");
    $display("FIGURE commit_latency %0d", worst_histogram > worst_both ? worst_histogram : worst_both);
  endtask

  // ---- Counter clear --------------------------------------------------------------

  int clear_request_edge = 20;
  int clear_tail_edges   = 20;
  int hot_fill_events    = 40;
  int hot_request_edge   = 44;
  int hot_clears         = 12;

  function automatic bit model_drop(input logic [23:0] event_word);
    logic [12:0] corrected;
    logic [11:0] bin;
    corrected = {1'b0, event_word[11:0]} - {1'b0, model_offset[{event_word[23:21], event_word[17:15]}]};
    bin       = corrected[11:0] >> model_bin_shift;
    return corrected[12] || bin > 31;
  endfunction

  // Spread events borrow against offset 4095. Hot events stay in zone 0 at
  // offset 100. The first hot_fill_events land in bins 0 to 31 inside a gate
  // that passes them all, so each takes bank 0 for two cycles until its FIFO
  // holds the port off. The rest borrow and wait in the skid buffer.
  function automatic logic [23:0] clear_stream_word(input bit hot, input int index);
    if (!hot) return {12'($urandom), 12'($urandom_range(0, 4094))};
    if (index >= hot_fill_events) return {3'd0, 3'(index), 3'd0, 3'(index / 8), 12'(index % 100)};
    return {3'd0, 3'(index), 3'd0, 3'(index / 8), 12'(100 + index % 32)};
  endfunction

  // The clear may act at any edge from its request to its response, and the
  // event accepted at that edge may be counted or not. EVENTS must lie between
  // the events accepted after the response and those accepted from the
  // request on, and DROPS must count the drops among the last EVENTS events.
  task automatic clear_in_stream(input string what, input bit hot, input int request_edge);
    logic [23:0] taken [$];
    int          taken_edge [$];
    int          response_edge;
    int          held_edges;
    int          fewest;
    int          most;
    int          counted;
    int          expected_drops;
    bit          accept;
    logic [31:0] events;
    logic [31:0] drops;

    response_edge = -1;
    held_edges    = 0;
    start_exposure();
    evt_valid = 1'b1;
    evt_data  = clear_stream_word(hot, 0);
    for (int k = 0; k <= request_edge + clear_tail_edges; k++) begin
      if (k == request_edge) begin
        cfg_requests++;
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr  = 8'h45;
        cfg_wdata = '0;
      end
      accept = evt_ready;
      if (!accept && !hot) error($sformatf("%s: evt_ready low at edge %0d", what, k));
      if (!accept && k <= request_edge) held_edges++;
      step();
      cfg_valid = 1'b0;
      cfg_write = 1'b0;
      if (cfg_rvalid && k >= request_edge && response_edge < 0) response_edge = k;
      if (accept) begin
        taken.push_back(evt_data);
        taken_edge.push_back(k);
        model_event(evt_data, 1'b1);
        evt_data = clear_stream_word(hot, taken.size());
      end
    end
    evt_valid = 1'b0;
    end_exposure();
    if (response_edge < 0) error({what, ": no response to CLEAR_COUNTS"});
    if (hot && held_edges == 0) error({what, ": evt_ready stayed high up to the request"});

    fewest = 0;
    most   = 0;
    foreach (taken_edge[i]) begin
      if (taken_edge[i] > response_edge) fewest++;
      if (taken_edge[i] >= request_edge) most++;
    end
    cfg_read_word(8'h42, events);
    cfg_read_word(8'h43, drops);
    counted        = events > taken.size() ? taken.size() : int'(events);
    expected_drops = 0;
    for (int i = taken.size() - counted; i < taken.size(); i++)
      if (model_drop(taken[i])) expected_drops++;
    $display("%s: response at edge %0d, EVENTS %0d, DROPS %0d", what, response_edge, events, drops);
    if (events < fewest || events > most)
      error($sformatf("%s: EVENTS %0d, expected %0d to %0d", what, events, fewest, most));
    if (drops != expected_drops)
      error($sformatf("%s: DROPS %0d with EVENTS %0d, expected %0d drops among the last %0d events", what, drops,
                      events, expected_drops, counted));
    cfg_expect(8'h44, 32'h0, {what, " DISCARDS"});
  endtask

  task automatic run_count_clear();
    for (int z = 0; z < zones; z++) cfg_write_word(8'(z), 32'd4095);
    clear_in_stream($sformatf("clear at edge %0d among drops", clear_request_edge), 1'b0, clear_request_edge);

    // clears while bank 0 holds the port off
    cfg_write_word(8'h00, 32'd100);
    cfg_write_word(8'h40, {4'h0, 12'd4095, 4'h0, 12'd0});
    for (int k = 0; k < hot_clears; k++)
      clear_in_stream($sformatf("clear at edge %0d behind a full bank", hot_request_edge + k), 1'b1,
                      hot_request_edge + k);
    expect_from_model();
    check_banks("events around counter clears");
  endtask

  // ---- Main -----------------------------------------------------------------------

  // The clock stands in a process of its own, away from the long main sequence
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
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
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    model_reset();

    reset_partition();
    case (test_name)
      "basic":       run_basic();
      "collide":     run_case("quad_collide", "");
      "borrow":      run_case("quad_borrow", "");
      "saturate":    run_saturate();
      "workload":    run_case("quad_spread_uniform", "spread_permille");
      "runs8":       run_case("quad_spread_runs8", "runs8_permille");
      "hot":         run_case("quad_hot", "hot_permille");
      "config":      run_config();
      "reset":       run_reset();
      "idle":        run_idle();
      "latency":     run_latency();
      "count_clear": run_count_clear();
      default:       error({"unknown test ", test_name});
    endcase
    if (idle_late_count > 1) error($sformatf("idle rose after rdo_done in %0d commands", idle_late_count));
    if (cfg_responses != cfg_requests)
      error($sformatf("%0d cfg requests, %0d responses", cfg_requests, cfg_responses));
    finish_run();
  end

endmodule
