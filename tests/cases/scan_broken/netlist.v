// -----------------------------------------------------------------------------
// netlist.v
// Two scan chains, the second cut short
// -----------------------------------------------------------------------------

// Chain 0 runs from the port clock to a clock behind a gate and three
// buffers and back, so that a bit crosses from an early clock edge to a late
// one. Chain 1 is listed as four flops, but scan_out[1] is taken from its third.
module scan_pair (clk_core, rst_core_n, scan_en, scan_in, scan_out);
 input clk_core;
 input rst_core_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clock;
 wire buffered_clock;
 wire clock_stage1;
 wire clock_stage2;
 wire low;
 wire high;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain1_q3;

 sg13g2_tielo   u_tie_low  (.L_LO(low));
 sg13g2_tiehi   u_tie_high (.L_HI(high));
 sg13g2_slgcp_1 u_gate     (.CLK(clk_core), .GATE(low), .SCE(scan_en), .GCLK(gated_clock));
 sg13g2_buf_1   u_buffer0  (.A(gated_clock),  .X(clock_stage1));
 sg13g2_buf_1   u_buffer1  (.A(clock_stage1), .X(clock_stage2));
 sg13g2_buf_1   u_buffer2  (.A(clock_stage2), .X(buffered_clock));

 sg13g2_sdfrbpq_1 u_chain0_flop0 (.CLK(clk_core),       .RESET_B(high), .D(rst_core_n), .SCE(scan_en), .SCD(scan_in[0]), .Q(chain0_q0));
 sg13g2_sdfrbpq_1 u_chain0_flop1 (.CLK(buffered_clock), .RESET_B(high), .D(low),        .SCE(scan_en), .SCD(chain0_q0),  .Q(chain0_q1));
 sg13g2_sdfrbpq_1 u_chain0_flop2 (.CLK(gated_clock),    .RESET_B(high), .D(low),        .SCE(scan_en), .SCD(chain0_q1),  .Q(chain0_q2));
 sg13g2_sdfrbpq_1 u_chain0_flop3 (.CLK(clk_core),       .RESET_B(high), .D(low),        .SCE(scan_en), .SCD(chain0_q2),  .Q(scan_out[0]));

 sg13g2_sdfrbpq_1 u_chain1_flop0 (.CLK(clk_core),       .RESET_B(high), .D(low),        .SCE(scan_en), .SCD(scan_in[1]), .Q(chain1_q0));
 sg13g2_sdfrbpq_1 u_chain1_flop1 (.CLK(clk_core),       .RESET_B(high), .D(low),        .SCE(scan_en), .SCD(chain1_q0),  .Q(chain1_q1));
 sg13g2_sdfrbpq_1 u_chain1_flop2 (.CLK(gated_clock),    .RESET_B(high), .D(low),        .SCE(scan_en), .SCD(chain1_q1),  .Q(chain1_q2));
 sg13g2_sdfrbpq_1 u_chain1_flop3 (.CLK(clk_core),       .RESET_B(high), .D(low),        .SCE(scan_en), .SCD(chain1_q2),  .Q(chain1_q3));

 assign scan_out[1] = chain1_q2;

endmodule
