// -----------------------------------------------------------------------------
// reset_sync.sv
// Reset pin synchronizer for one clock domain
// -----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // The raw pin feeds only the first stage, so both edges of the reset
  // are resolved in this clock domain before any logic sees them.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst_n_out = stage2_q;

endmodule
