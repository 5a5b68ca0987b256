// -----------------------------------------------------------------------------
// gf_sender.sv
// Output line sender from the line buffer to the pixel port
// -----------------------------------------------------------------------------

module gf_sender (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic [7:0]  lines_ready,
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        out_line_start,
  output logic        out_frame_start,
  input  logic        out_ready,
  output logic [7:0]  lines_sent,
  output logic        frame_done
);

  // Words hold two pixels, even column in the low half. Read data is written
  // straight into a buffer entry one cycle after the read, so the macro
  // output meets no logic before its register.

  localparam int ENTRIES = 2;

  logic        active;
  logic [6:0]  words_issued;
  logic [6:0]  pixel;
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [1:0]  filled;
  logic        landing;
  logic [1:0]  landing_slot;
  logic [31:0] buffer [ENTRIES];
  logic [ENTRIES-1:0] buffer_clock;
  logic        transfer;
  logic        last_half;
  logic        line_end;
  logic        start_line;

  // ---- Read issue ----------------------------------------------------------

  assign start_line   = !active && (lines_ready > lines_sent) && (lines_sent < 8'd128);
  assign read_enable  = active && !words_issued[6] && (({1'b0, filled} + {2'b00, landing}) < 3'(ENTRIES));
  assign read_address = {2'b10, lines_sent[0], words_issued[5:0]};

  // ---- Buffer entries ------------------------------------------------------

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (landing && (landing_slot == 2'(entry))),
      .test_enable (scan_en),
      .gclk        (buffer_clock[entry])
    );

    logic [31:0] word;

    always_ff @(posedge buffer_clock[entry]) begin
      word <= read_data;
    end

    assign buffer[entry] = word;
  end

  // ---- Pixel handshake -----------------------------------------------------

  assign out_valid       = active && (filled != 2'd0);
  assign out_data        = pixel[0] ? buffer[read_slot][31:16] : buffer[read_slot][15:0];
  assign out_line_start  = (pixel == 7'd0);
  assign out_frame_start = (pixel == 7'd0) && (lines_sent == 8'd0);
  assign transfer        = out_valid && out_ready;
  assign last_half       = pixel[0];
  assign line_end        = transfer && (pixel == 7'd127);

  // ---- Control -------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active       <= 1'b0;
      words_issued <= 7'd0;
      pixel        <= 7'd0;
      write_slot   <= 2'd0;
      read_slot    <= 2'd0;
      filled       <= 2'd0;
      landing      <= 1'b0;
      landing_slot <= 2'd0;
      lines_sent   <= 8'd0;
      frame_done   <= 1'b0;
    end else begin
      landing      <= read_enable;
      landing_slot <= write_slot;
      frame_done   <= line_end && (lines_sent == 8'd127);

      if (start_line) begin
        active       <= 1'b1;
        words_issued <= 7'd0;
        pixel        <= 7'd0;
      end

      if (read_enable) begin
        words_issued <= words_issued + 7'd1;
        write_slot   <= (write_slot == 2'(ENTRIES - 1)) ? 2'd0 : write_slot + 2'd1;
      end

      if (transfer) begin
        pixel <= pixel + 7'd1;
      end

      if (transfer && last_half) begin
        read_slot <= (read_slot == 2'(ENTRIES - 1)) ? 2'd0 : read_slot + 2'd1;
      end

      filled <= filled + {1'b0, landing} - {1'b0, transfer && last_half};

      if (line_end) begin
        active     <= 1'b0;
        lines_sent <= lines_sent + 8'd1;
      end
    end
  end

endmodule
