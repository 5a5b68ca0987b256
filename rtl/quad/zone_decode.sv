// -----------------------------------------------------------------------------
// zone_decode.sv
// Zone offset lookup, time correction, bin and gate tests
// -----------------------------------------------------------------------------

module zone_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [23:0] in_data,
  input  logic        in_counted,
  output logic        in_ready,

  input  logic [2:0]  bin_shift,
  input  logic [11:0] gate_lo,
  input  logic [11:0] gate_hi,
  input  logic        offset_write,
  input  logic [5:0]  offset_write_zone,
  input  logic [11:0] offset_write_data,
  input  logic        offset_read,
  input  logic [5:0]  offset_read_zone,
  output logic [11:0] offset_read_data,

  input  logic        clear_counts,

  input  logic [3:0]  bank_full,
  output logic [3:0]  bank_push,
  output logic [16:0] bank_entry,

  output logic        drop,
  output logic        empty
);

  // ---- Offset register file -------------------------------------------------

  logic [11:0] offset_data [64];
  logic [11:0] offset_bus;

  // Reset runs through the shared write bus with every entry's gate open
  assign offset_bus = rst_n ? offset_write_data : 12'd0;

  for (genvar zone = 0; zone < 64; zone++) begin : g_offset
    logic        offset_clk;
    logic [11:0] offset_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (offset_write && (offset_write_zone == 6'(zone)))),
      .test_enable (scan_en),
      .gclk        (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      offset_q <= offset_bus;
    end

    assign offset_data[zone] = offset_q;
  end

  // ---- Stage 1: offset read -------------------------------------------------

  logic        valid1_q;
  logic        stage1_ready;
  logic        stage1_load;
  logic        stage1_clk;
  logic [5:0]  event_zone;
  logic [5:0]  read_zone;
  logic [11:0] offset;
  logic [23:0] event1_q;
  logic [11:0] offset1_q;
  logic        counted1_q;

  // A configuration read takes the read port for one cycle
  assign in_ready    = stage1_ready && !offset_read;
  assign stage1_load = in_valid && in_ready;

  assign event_zone       = {in_data[23:21], in_data[17:15]};
  assign read_zone        = offset_read ? offset_read_zone : event_zone;
  assign offset           = offset_data[read_zone];
  assign offset_read_data = offset;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    event1_q  <= in_data;
    offset1_q <= offset;
  end

  // Whether the event in stage 1 is in EVENTS: a counter clear lowers it for
  // the event held and for the one loaded at its edge, both accepted before
  // the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted1_q <= 1'b0;
    end else if (stage1_load) begin
      counted1_q <= in_counted && !clear_counts;
    end else if (clear_counts) begin
      counted1_q <= 1'b0;
    end
  end

  // ---- Stage 2: time correction, bin and gate tests -------------------------

  logic        valid2_q;
  logic        stage2_ready;
  logic        stage2_load;
  logic        stage2_clk;
  logic [12:0] corrected;
  logic        borrow;
  logic [11:0] time_corrected;
  logic [11:0] shifted;
  logic        bin_overflow;
  logic        hist_update;
  logic        int_update;
  logic [5:0]  row;
  logic [5:0]  col;
  logic [1:0]  bank2_q;

  // Bit 12 is the borrow
  assign corrected      = {1'b0, event1_q[11:0]} - {1'b0, offset1_q};
  assign borrow         = corrected[12];
  assign time_corrected = corrected[11:0];
  assign shifted        = time_corrected >> bin_shift;
  assign bin_overflow   = |shifted[11:5];
  assign hist_update    = !borrow && !bin_overflow;
  assign int_update     = !borrow && (time_corrected >= gate_lo) && (time_corrected <= gate_hi);

  assign row = event1_q[23:18];
  assign col = event1_q[17:12];

  assign stage2_ready = !valid2_q || !bank_full[bank2_q];
  assign stage1_ready = !valid1_q || stage2_ready;
  assign stage2_load  = valid1_q && stage2_ready;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  // Entry: update flags, zone within bank, bin, pixel within zone
  always_ff @(posedge stage2_clk) begin
    bank2_q    <= col[4:3];
    bank_entry <= {hist_update, int_update, row[5:3], col[5], shifted[4:0], row[2:0], col[2:0]};
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_push
    assign bank_push[bank] = valid2_q && (bank2_q == 2'(bank)) && !bank_full[bank];
  end

  // ---- Stage valid flags ----------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      drop     <= 1'b0;
    end else begin
      if (stage1_ready) begin
        valid1_q <= stage1_load;
      end
      if (stage2_ready) begin
        valid2_q <= valid1_q && (hist_update || int_update);
      end
      // DROPS counts only events that EVENTS counts since the last clear
      drop <= stage2_load && (borrow || bin_overflow) && counted1_q && !clear_counts;
    end
  end

  assign empty = !valid1_q && !valid2_q;

endmodule
