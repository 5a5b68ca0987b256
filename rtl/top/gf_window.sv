// -----------------------------------------------------------------------------
// gf_window.sv
// Five-column history and sequential 5x5 window sum
// -----------------------------------------------------------------------------

module gf_window #(
  parameter int IN_WIDTH  = 11,
  parameter int SUM_WIDTH = 13,
  parameter bit SIGNED    = 1'b0
) (
  input  logic                 clk_push,
  input  logic                 clk_step,
  input  logic [IN_WIDTH-1:0]  column,
  input  logic [3:0]           column_edge,
  input  logic [1:0]           term,
  output logic [SUM_WIDTH-1:0] sum,
  output logic [SUM_WIDTH-1:0] sum_next
);

  // column_edge marks the newest column: bit 0 column 0, bit 1 column 1,
  // bit 2 column 2, bit 3 column 3 of a row. It is registered on clk_push
  // outside, where windows of one push clock share it. The sum made after
  // pushing column j belongs to output column j-2, clamped to its own row.

  logic [IN_WIDTH-1:0]  history [5];
  logic [IN_WIDTH-1:0]  first_term;
  logic [IN_WIDTH-1:0]  next_term;
  logic [SUM_WIDTH-1:0] first_wide;
  logic [SUM_WIDTH-1:0] next_wide;
  logic [SUM_WIDTH-1:0] centre_wide;

  function automatic logic [SUM_WIDTH-1:0] extend(input logic [IN_WIDTH-1:0] value);
    logic fill;
    fill   = SIGNED & value[IN_WIDTH-1];
    extend = {{(SUM_WIDTH-IN_WIDTH){fill}}, value};
  endfunction

  // ---- History -------------------------------------------------------------

  always_ff @(posedge clk_push) begin
    history[0] <= column;
    history[1] <= history[0];
    history[2] <= history[1];
    history[3] <= history[2];
    history[4] <= history[3];
  end

  // ---- Term select with edge replication ------------------------------------

  always_comb begin
    if (column_edge[0]) begin
      first_term = history[1];
    end else if (column_edge[1]) begin
      first_term = history[2];
    end else begin
      first_term = history[0];
    end

    unique case (term)
      2'd1:    next_term = column_edge[1] ? history[2] : history[1];
      2'd2:    next_term = column_edge[2] ? history[2] : history[3];
      2'd3:    next_term = column_edge[2] ? history[2] : (column_edge[3] ? history[3] : history[4]);
      default: next_term = history[1];
    endcase
  end

  assign first_wide  = extend(first_term);
  assign next_wide   = extend(next_term);
  assign centre_wide = extend(history[2]);

  // ---- Accumulate ----------------------------------------------------------

  always_comb begin
    if (term == 2'd0) begin
      sum_next = centre_wide + first_wide;
    end else begin
      sum_next = sum + next_wide;
    end
  end

  always_ff @(posedge clk_step) begin
    sum <= sum_next;
  end

endmodule
