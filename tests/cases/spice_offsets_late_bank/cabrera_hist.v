module cabrera_hist (clk_core);
 input clk_core;

 wire clock_trunk;
 wire clock_line;
 wire clock_delay_0;
 wire clock_delay_1;
 wire clock_delay_2;
 wire clock_trim;
 wire clock_leaf;

 sg13g2_buf_16 clock_trunk_buffer (.X(clock_trunk),
    .A(clk_core));
 hist_quad u_quad0 (.clk_core(clock_trunk));
 sg13g2_buf_8 clock_line_buffer (.X(clock_line),
    .A(clock_trunk));
 RM_IHPSG13_2P_512x32_c2_bm_bist \u_filter/u_lb0/u_mem  (.A_CLK(clock_line),
    .B_CLK(clock_line));
 sg13g2_dlygate4sd3_1 clock_delay_gate_0 (.X(clock_delay_0),
    .A(clock_trunk));
 sg13g2_dlygate4sd3_1 clock_delay_gate_1 (.X(clock_delay_1),
    .A(clock_delay_0));
 sg13g2_dlygate4sd3_1 clock_delay_gate_2 (.X(clock_delay_2),
    .A(clock_delay_1));
 sg13g2_dlygate4sd1_1 clock_trim_gate (.X(clock_trim),
    .A(clock_delay_2));
 sg13g2_buf_8 clock_leaf_buffer (.X(clock_leaf),
    .A(clock_trim));
 sg13g2_sdfrbpq_1 line_0 (.CLK(clock_leaf));
 sg13g2_sdfrbpq_1 line_1 (.CLK(clock_leaf));
 sg13g2_sdfrbpq_1 line_2 (.CLK(clock_leaf));
 sg13g2_sdfrbpq_1 line_3 (.CLK(clock_leaf));
endmodule
