// -----------------------------------------------------------------------------
// apb_slave.sv
// APB4 slave and request side of the core handshake
// -----------------------------------------------------------------------------

module apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic        req_q;
  logic        pending_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ack_seen;
  logic        capture;
  logic        respond;
  logic        hold_clk;
  logic        response_clk;

  // Protection type and byte lane carry no meaning here. A response takes
  // at least four clk_apb cycles, so pready always falls in the access
  // phase and penable need not be decoded.
  logic        unused_apb;
  assign unused_apb = ^{apb_pprot, apb_paddr[1:0], apb_penable};

  // ---- Access capture ---------------------------------------------------------

  // An access is taken in its setup phase, or in its first access-phase cycle
  // if the setup phase fell in the last cycles of reset.
  assign capture = rst_n && apb_psel && !pending_q && !ready_q;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  // A write with no byte strobe is passed on as a read, so it changes nothing
  // and still completes.
  always_ff @(posedge hold_clk) begin
    write_q <= apb_pwrite && (apb_pstrb != 4'b0000);
    addr_q  <= apb_paddr[11:2];
    wdata_q <= apb_pwdata;
  end

  // ---- Toggle handshake -------------------------------------------------------

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign respond = pending_q && (ack_seen == req_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q     <= 1'b0;
      pending_q <= 1'b0;
      ready_q   <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      ready_q <= respond;
      if (capture) begin
        req_q     <= !req_q;
        pending_q <= 1'b1;
      end else if (respond) begin
        pending_q <= 1'b0;
        error_q   <= ack_error;
      end
    end
  end

  // ---- Read data --------------------------------------------------------------

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rdata_q <= ack_rdata;
  end

  assign apb_prdata  = rst_n ? rdata_q : 32'd0;
  assign apb_pready  = ready_q && rst_n;
  assign apb_pslverr = error_q && rst_n;
  assign req         = req_q;
  assign req_write   = write_q;
  assign req_addr    = addr_q;
  assign req_wdata   = wdata_q;

endmodule
