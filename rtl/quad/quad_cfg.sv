// -----------------------------------------------------------------------------
// quad_cfg.sv
// Partition configuration registers and event counters
// -----------------------------------------------------------------------------

module quad_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output logic [11:0] gate_lo,
  output logic [11:0] gate_hi,
  output logic [2:0]  bin_shift,
  output logic        offset_write,
  output logic [5:0]  offset_write_zone,
  output logic [11:0] offset_write_data,
  output logic        offset_read,
  output logic [5:0]  offset_read_zone,
  input  logic [11:0] offset_read_data,

  input  logic        count_event,
  input  logic        count_drop,
  input  logic        count_discard,
  output logic        clear_counts
);

  localparam logic [7:0] ADDR_GATE         = 8'h40;
  localparam logic [7:0] ADDR_BIN_SHIFT    = 8'h41;
  localparam logic [7:0] ADDR_EVENTS       = 8'h42;
  localparam logic [7:0] ADDR_DROPS        = 8'h43;
  localparam logic [7:0] ADDR_DISCARDS     = 8'h44;
  localparam logic [7:0] ADDR_CLEAR_COUNTS = 8'h45;

  // ---- Request pin registers ------------------------------------------------

  logic        request_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [11:0] wdata_low_q;
  logic [11:0] wdata_high_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q      <= cfg_write;
    addr_q       <= cfg_addr;
    wdata_low_q  <= cfg_wdata[11:0];
    wdata_high_q <= cfg_wdata[27:16];
  end

  // ---- Decode ---------------------------------------------------------------

  logic offset_hit;
  logic write_gate;
  logic write_bin_shift;

  assign offset_hit      = addr_q[7:6] == 2'b00;
  assign write_gate      = request_q && write_q && (addr_q == ADDR_GATE);
  assign write_bin_shift = request_q && write_q && (addr_q == ADDR_BIN_SHIFT);
  assign clear_counts    = request_q && write_q && (addr_q == ADDR_CLEAR_COUNTS);

  assign offset_write      = request_q && write_q && offset_hit;
  assign offset_write_zone = addr_q[5:0];
  assign offset_write_data = wdata_low_q;
  assign offset_read       = request_q && !write_q && offset_hit;
  assign offset_read_zone  = addr_q[5:0];

  // ---- Settings -------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_lo   <= 12'd0;
      gate_hi   <= 12'd0;
      bin_shift <= 3'd0;
    end else begin
      if (write_gate) begin
        gate_lo <= wdata_low_q;
        gate_hi <= wdata_high_q;
      end
      if (write_bin_shift) begin
        bin_shift <= wdata_low_q[2:0];
      end
    end
  end

  // ---- Counters -------------------------------------------------------------

  logic [31:0] events_q;
  logic [31:0] drops_q;
  logic [31:0] discards_q;
  logic        count_reset;
  logic        events_clk;
  logic        drops_clk;
  logic        discards_clk;

  assign count_reset = !rst_n || clear_counts;

  clock_gate u_events_gate (
    .clk         (clk),
    .enable      (count_reset || count_event),
    .test_enable (scan_en),
    .gclk        (events_clk)
  );

  clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (count_reset || count_drop),
    .test_enable (scan_en),
    .gclk        (drops_clk)
  );

  clock_gate u_discards_gate (
    .clk         (clk),
    .enable      (count_reset || count_discard),
    .test_enable (scan_en),
    .gclk        (discards_clk)
  );

  // A clear wins over an increment in the same cycle
  always_ff @(posedge events_clk) begin
    events_q <= count_reset ? 32'd0 : events_q + 32'd1;
  end

  always_ff @(posedge drops_clk) begin
    drops_q <= count_reset ? 32'd0 : drops_q + 32'd1;
  end

  always_ff @(posedge discards_clk) begin
    discards_q <= count_reset ? 32'd0 : discards_q + 32'd1;
  end

  // ---- Read response --------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (offset_hit) begin
      read_data = {20'd0, offset_read_data};
    end else begin
      case (addr_q)
        ADDR_GATE:      read_data = {4'd0, gate_hi, 4'd0, gate_lo};
        ADDR_BIN_SHIFT: read_data = {29'd0, bin_shift};
        ADDR_EVENTS:    read_data = events_q;
        ADDR_DROPS:     read_data = drops_q;
        ADDR_DISCARDS:  read_data = discards_q;
        default:        read_data = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= 32'd0;
    end else begin
      cfg_rvalid <= request_q;
      cfg_rdata  <= (request_q && !write_q) ? read_data : 32'd0;
    end
  end

endmodule
