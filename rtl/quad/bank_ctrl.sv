// -----------------------------------------------------------------------------
// bank_ctrl.sv
// Bank arbiter and read-modify-write pipeline
// -----------------------------------------------------------------------------

module bank_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [16:0] head_entry,
  output logic        head_pop,

  input  logic        drain_valid,
  input  logic        drain_send,
  input  logic [8:0]  drain_addr,
  output logic        drain_word_valid,
  output logic [31:0] drain_word,

  output logic        busy,

  output logic        mem_read,
  output logic [8:0]  mem_read_addr,
  input  logic [31:0] mem_read_data,
  output logic        mem_write,
  output logic [8:0]  mem_write_addr,
  output logic [31:0] mem_write_data
);

  // ---- Head event fields ----------------------------------------------------

  logic       head_hist;
  logic       head_int;
  logic [3:0] head_zone;
  logic [4:0] head_bin;
  logic [5:0] head_pixel;

  assign head_hist  = head_entry[16];
  assign head_int   = head_entry[15];
  assign head_zone  = head_entry[14:11];
  assign head_bin   = head_entry[10:6];
  assign head_pixel = head_entry[5:0];

  // ---- Arbiter --------------------------------------------------------------

  logic       hist_issued_q;
  logic       take_hist;
  logic       take_int;
  logic       issue;
  logic [8:0] issue_addr;
  logic [3:0] issue_mask;

  // Drain and clear only run while the event path is empty, so they simply win
  assign take_hist = !drain_valid && head_valid && head_hist && !hist_issued_q;
  assign take_int  = !drain_valid && head_valid && head_int && (hist_issued_q || !head_hist);
  assign head_pop  = take_int || (take_hist && !head_int);
  assign issue     = drain_valid || take_hist || take_int;

  always_comb begin
    issue_addr = drain_addr;
    issue_mask = 4'b0000;
    if (take_hist) begin
      issue_addr = {1'b0, head_zone, head_bin[4:1]};
      issue_mask = head_bin[0] ? 4'b1100 : 4'b0011;
    end else if (take_int) begin
      issue_addr = {1'b1, head_zone, head_pixel[5:2]};
      issue_mask = 4'b0001 << head_pixel[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_issued_q <= 1'b0;
    end else begin
      hist_issued_q <= (take_hist && head_int) || (hist_issued_q && !take_int);
    end
  end

  // A clear needs no read
  assign mem_read      = take_hist || take_int || (drain_valid && drain_send);
  assign mem_read_addr = issue_addr;

  // ---- Pipeline clocks ------------------------------------------------------

  logic issue_clk;
  logic pipe_clk;
  logic valid1_q;
  logic valid2_q;
  logic wr_valid_q1;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (valid1_q || valid2_q || wr_valid_q1),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // ---- Edge 0: issue --------------------------------------------------------

  logic [8:0] addr1_q;
  logic [3:0] mask1_q;
  logic       half1_q;
  logic       zero1_q;
  logic       send1_q;

  always_ff @(posedge issue_clk) begin
    addr1_q <= issue_addr;
    mask1_q <= issue_mask;
    half1_q <= take_hist;
    zero1_q <= drain_valid;
    send1_q <= drain_valid && drain_send;
  end

  // ---- Edge 1: read data ----------------------------------------------------

  logic [31:0] rd_q;
  logic [8:0]  addr2_q;
  logic [3:0]  mask2_q;
  logic        half2_q;
  logic        zero2_q;
  logic        send2_q;
  logic        forward1_q;
  logic        forward2_q;
  logic [8:0]  wr_addr_q1;
  logic [31:0] wr_q1;
  logic [31:0] wr_q2;

  // rd_q is the only load on the macro output, which arrives late in the cycle
  always_ff @(posedge pipe_clk) begin
    rd_q       <= mem_read_data;
    addr2_q    <= addr1_q;
    mask2_q    <= mask1_q;
    half2_q    <= half1_q;
    zero2_q    <= zero1_q;
    send2_q    <= send1_q;
    forward1_q <= valid2_q && (addr2_q == addr1_q);
    forward2_q <= wr_valid_q1 && (wr_addr_q1 == addr1_q);
  end

  // ---- Edge 2: modify and write ---------------------------------------------

  logic [31:0] current;
  logic [15:0] half_next [2];
  logic [7:0]  byte_next [4];
  logic [31:0] next_word;

  // The op one ahead wrote at edge 1, after this read. The op two ahead wrote
  // at edge 0, on the edge of this read, which leaves rd_q undefined.
  always_comb begin
    if (forward1_q) begin
      current = wr_q1;
    end else if (forward2_q) begin
      current = wr_q2;
    end else begin
      current = rd_q;
    end
  end

  // Saturating increments of every lane
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_next[h] = (&current[16*h +: 16]) ? current[16*h +: 16] : current[16*h +: 16] + 16'd1;
    end
    for (int k = 0; k < 4; k++) begin
      byte_next[k] = (&current[8*k +: 8]) ? current[8*k +: 8] : current[8*k +: 8] + 8'd1;
    end
  end

  // Lane merge
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (zero2_q) begin
        next_word[8*k +: 8] = 8'd0;
      end else if (!mask2_q[k]) begin
        next_word[8*k +: 8] = current[8*k +: 8];
      end else if (half2_q) begin
        next_word[8*k +: 8] = half_next[k/2][8*(k%2) +: 8];
      end else begin
        next_word[8*k +: 8] = byte_next[k];
      end
    end
  end

  assign mem_write      = valid2_q;
  assign mem_write_addr = addr2_q;
  assign mem_write_data = next_word;

  always_ff @(posedge pipe_clk) begin
    wr_q1      <= next_word;
    wr_addr_q1 <= addr2_q;
    wr_q2      <= wr_q1;
    drain_word <= current;
  end

  // ---- Op valid flags -------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1_q         <= 1'b0;
      valid2_q         <= 1'b0;
      wr_valid_q1      <= 1'b0;
      drain_word_valid <= 1'b0;
    end else begin
      valid1_q         <= issue;
      valid2_q         <= valid1_q;
      wr_valid_q1      <= valid2_q;
      drain_word_valid <= valid2_q && send2_q;
    end
  end

  assign busy = valid1_q || valid2_q;

endmodule
