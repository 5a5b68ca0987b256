// -----------------------------------------------------------------------------
// byp_pipe.sv
// Raw-timestamp bypass, two register stages
// -----------------------------------------------------------------------------

module byp_pipe (
  input  logic        clk,
  input  logic [95:0] byp_in,
  output logic [95:0] byp_out
);

  logic [95:0] stage1_q;
  logic [95:0] stage2_q;

  // No reset: the bus carries raw converter data and nothing downstream
  // depends on its value after a reset.
  always_ff @(posedge clk) begin
    stage1_q <= byp_in;
    stage2_q <= stage1_q;
  end

  assign byp_out = stage2_q;

endmodule
