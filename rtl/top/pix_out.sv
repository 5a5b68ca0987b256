// -----------------------------------------------------------------------------
// pix_out.sv
// Pixel output FIFO, line framing and output registers
// -----------------------------------------------------------------------------

module pix_out (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_pix_core_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [15:0] wr_data,
  input  logic        wr_line_start,
  input  logic        wr_frame_start,
  output logic        wr_ready,
  output logic        frame_cut,
  output logic        drained,

  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        rst_core_pix_n,
  output logic [15:0] pix_data,
  output logic        pix_line,
  output logic        pix_frame,
  output logic        clk_pix_fwd
);

  // Ready is registered from the fill after this cycle's write, so every
  // entry can be used. The fill is seen through the synchronized read
  // pointer and so is never below the true one.
  localparam logic [4:0] READY_LEVEL = 5'd15;
  localparam logic [4:0] START_LEVEL = 5'd8;
  localparam logic [6:0] LINE_LAST   = 7'd127;

  logic [17:0] memory [16];

  logic [4:0]  wr_bin_q;
  logic [4:0]  wr_gray_q;
  logic        clear_req_q;
  logic [2:0]  clear_count_q;
  logic        ready_q;
  logic        cut_q;
  logic [4:0]  rd_gray_seen;
  logic [4:0]  rd_bin_seen;
  logic        clear_ack_seen;
  logic        writer_held;
  logic        write;
  logic [4:0]  fill;
  logic [4:0]  fill_next;
  logic [4:0]  wr_bin_next;
  logic        release_clear;

  logic [4:0]  rd_bin_q;
  logic [4:0]  rd_gray_q;
  logic        clear_ack_q;
  logic        clear_seen;
  logic [4:0]  wr_gray_seen;
  logic [4:0]  wr_bin_seen;
  logic        reader_held;
  logic [4:0]  available;
  logic [17:0] head;
  logic        head_frame;
  logic        head_line;
  logic        discard_q;
  logic        line_q;
  logic [6:0]  column_q;
  logic [6:0]  row_q;
  logic        frame_end_q;
  logic [15:0] data_q;
  logic        line_out_q;
  logic        frame_out_q;
  logic        drop;
  logic        begin_line;
  logic        show;
  logic        read;
  logic [4:0]  rd_bin_next;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int position = 3; position >= 0; position--) begin
      result[position] = result[position+1] ^ value[position];
    end
    return result;
  endfunction

  // ---- Write side (clk_core) --------------------------------------------------

  sync_2ff #(.WIDTH(5)) u_rd_gray_sync (
    .clk (clk_core),
    .d   (rd_gray_q),
    .q   (rd_gray_seen)
  );

  sync_2ff u_clear_ack_sync (
    .clk (clk_core),
    .d   (clear_ack_q),
    .q   (clear_ack_seen)
  );

  assign rd_bin_seen = from_gray(rd_gray_seen);
  assign writer_held = !rst_core_n || !rst_pix_core_n || clear_req_q || clear_ack_seen;
  assign write       = wr_valid && ready_q && !writer_held;
  assign fill        = wr_bin_q - rd_bin_seen;
  assign fill_next   = fill + {4'd0, write};
  assign wr_bin_next = wr_bin_q + 5'd1;

  // Reset protocol. An end in its own reset keeps its pointer. A reset of
  // either side makes this end request a clear, so that no word of the cut
  // frame, its frame-start mark included, survives into the next one. The
  // reader follows the request whatever its own state, zeroes its pointer
  // and acknowledges, and only then is the write pointer zeroed. The request
  // is held for seven more cycles after both sides leave reset, so the
  // reader sees the new write pointer before it may read again.
  assign release_clear = clear_ack_seen && (clear_count_q == 3'd7) && rst_core_n && rst_pix_core_n;

  always_ff @(posedge clk_core) begin
    clear_req_q <= !rst_core_n || !rst_pix_core_n || (clear_req_q && !release_clear);
    if (!clear_req_q || !clear_ack_seen || !rst_core_n) begin
      clear_count_q <= 3'd0;
    end else if (clear_count_q != 3'd7) begin
      clear_count_q <= clear_count_q + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (clear_req_q && clear_ack_seen) begin
      wr_bin_q  <= 5'd0;
      wr_gray_q <= 5'd0;
    end else if (write) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= to_gray(wr_bin_next);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ready_q <= 1'b0;
      cut_q   <= 1'b0;
    end else begin
      ready_q <= (fill_next <= READY_LEVEL);
      cut_q   <= !rst_pix_core_n || clear_req_q || clear_ack_seen;
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_clk;
    logic [17:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (write && (wr_bin_q[3:0] == 4'(entry))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {wr_frame_start, wr_line_start, wr_data};
    end

    assign memory[entry] = entry_q;
  end

  assign wr_ready  = ready_q && !writer_held;
  assign frame_cut = cut_q;
  assign drained   = fill == 5'd0;

  always @(posedge clk_core) begin
    if (write) begin
      fifo_overflow : assert (!fill[4]);
    end
  end

  // ---- Read side (clk_pix) ----------------------------------------------------

  sync_2ff #(.WIDTH(5)) u_wr_gray_sync (
    .clk (clk_pix),
    .d   (wr_gray_q),
    .q   (wr_gray_seen)
  );

  sync_2ff u_clear_sync (
    .clk (clk_pix),
    .d   (clear_req_q),
    .q   (clear_seen)
  );

  assign wr_bin_seen = from_gray(wr_gray_seen);
  assign reader_held = !rst_pix_n || !rst_core_pix_n || clear_seen;
  assign available   = wr_bin_seen - rd_bin_q;
  assign head        = memory[rd_bin_q[3:0]];
  assign head_frame  = head[17];
  assign head_line   = head[16];

  // After any reset the reader drops words up to the next frame start, and
  // between lines up to the next line start. A line starts only with some
  // words in hand, and from then on the writer, on the faster clock, keeps
  // ahead.
  assign drop        = !reader_held && !line_q && (discard_q ? !head_frame : !head_line) && (available != 5'd0);
  assign begin_line  = !reader_held && !line_q && !drop && (available >= START_LEVEL);
  assign show        = begin_line || (!reader_held && line_q && (available != 5'd0));
  assign read        = drop || show;
  assign rd_bin_next = rd_bin_q + 5'd1;

  always_ff @(posedge clk_pix) begin
    clear_ack_q <= clear_seen;
    if (clear_seen) begin
      rd_bin_q  <= 5'd0;
      rd_gray_q <= 5'd0;
    end else if (read) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= to_gray(rd_bin_next);
    end
  end

  always_ff @(posedge clk_pix) begin
    if (reader_held) begin
      discard_q   <= 1'b1;
      line_q      <= 1'b0;
      column_q    <= 7'd0;
      row_q       <= 7'd0;
      frame_end_q <= 1'b0;
      data_q      <= 16'd0;
      line_out_q  <= 1'b0;
      frame_out_q <= 1'b0;
    end else begin
      data_q      <= show ? head[15:0] : 16'd0;
      line_out_q  <= show;
      frame_end_q <= show && line_q && (column_q == LINE_LAST) && (row_q == LINE_LAST);

      if (begin_line) begin
        line_q   <= 1'b1;
        column_q <= 7'd1;
        if (head_frame) begin
          discard_q   <= 1'b0;
          row_q       <= 7'd0;
          frame_out_q <= 1'b1;
        end
      end else if (show) begin
        column_q <= column_q + 7'd1;
        if (column_q == LINE_LAST) begin
          line_q <= 1'b0;
          row_q  <= row_q + 7'd1;
        end
      end

      if (frame_end_q && !(begin_line && head_frame)) begin
        frame_out_q <= 1'b0;
      end
    end
  end

  always @(posedge clk_pix) begin
    if (!reader_held && line_q) begin
      fifo_underflow : assert (available != 5'd0);
    end
  end

  assign pix_data  = data_q;
  assign pix_line  = line_out_q;
  assign pix_frame = frame_out_q;

  clk_fwd u_clk_fwd (
    .clk_in  (clk_pix),
    .clk_out (clk_pix_fwd)
  );

endmodule
