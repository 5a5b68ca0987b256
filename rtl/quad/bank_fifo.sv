// -----------------------------------------------------------------------------
// bank_fifo.sv
// Decoded event queue of one bank
// -----------------------------------------------------------------------------

module bank_fifo #(
  parameter int FIFO_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [16:0] push_entry,
  output logic        full,

  output logic        head_valid,
  output logic [16:0] head_entry,
  input  logic        pop
);

  localparam int INDEX_WIDTH = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);

  logic [INDEX_WIDTH-1:0] write_index_q;
  logic [INDEX_WIDTH-1:0] read_index_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] count_next;

  // ---- Storage --------------------------------------------------------------

  logic [16:0] entry_data [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [16:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index_q == INDEX_WIDTH'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entry_data[i] = entry_q;
  end

  assign head_entry = entry_data[read_index_q];

  // ---- Pointers and flags ---------------------------------------------------

  assign count_next = count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
      full          <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_index_q <= (write_index_q == INDEX_WIDTH'(FIFO_DEPTH - 1)) ? '0 : write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= (read_index_q == INDEX_WIDTH'(FIFO_DEPTH - 1)) ? '0 : read_index_q + 1'b1;
      end
      count_q    <= count_next;
      full       <= count_next == COUNT_WIDTH'(FIFO_DEPTH);
      head_valid <= count_next != '0;
    end
  end

  // Pushes are held off by the registered full flag
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full));
      assert (!(pop && !head_valid));
    end
  end

endmodule
