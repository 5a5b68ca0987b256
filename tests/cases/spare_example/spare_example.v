// -----------------------------------------------------------------------------
// spare_example.v
// Sizing example for the top's spare pool
// -----------------------------------------------------------------------------

module spare_example (
  input             clk,
  input             rst_n,
  input             write,
  input      [7:0]  address,
  input      [15:0] wdata,
  input      [31:0] rdata_in,
  output     [31:0] rdata_out,
  input      [15:0] peak,
  input      [9:0]  code_in,
  output     [9:0]  code_out
);
  reg  [15:0] minimum;
  wire        select = address == 8'h20;
  always @(posedge clk)
    if (!rst_n)
      minimum <= 16'd0;
    else if (write && select)
      minimum <= wdata;
  assign code_out  = peak < minimum ? 10'd0 : code_in;
  assign rdata_out = rdata_in | {16'd0, select ? minimum : 16'd0};
endmodule
