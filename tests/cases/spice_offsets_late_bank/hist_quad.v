module hist_quad (clk_core);
 input clk_core;

 wire clock_bank;
 wire clock_root;
 wire clock_delay;
 wire clock_trim;
 wire clock_leaf;

 sg13g2_buf_16 clock_bank_buffer (.X(clock_bank),
    .A(clk_core));
 RM_IHPSG13_2P_512x32_c2_bm_bist u_bank0 (.A_CLK(clock_bank),
    .B_CLK(clock_bank));
 sg13g2_buf_8 clock_root_buffer (.X(clock_root),
    .A(clk_core));
 sg13g2_dlygate4sd3_1 clock_delay_gate (.X(clock_delay),
    .A(clock_root));
 sg13g2_dlygate4sd1_1 clock_trim_gate (.X(clock_trim),
    .A(clock_delay));
 sg13g2_buf_8 clock_leaf_buffer (.X(clock_leaf),
    .A(clock_trim));
 sg13g2_sdfrbpq_1 count_0 (.CLK(clock_leaf));
 sg13g2_sdfrbpq_1 count_1 (.CLK(clock_leaf));
 sg13g2_sdfrbpq_1 count_2 (.CLK(clock_leaf));
 sg13g2_sdfrbpq_1 count_3 (.CLK(clock_leaf));
endmodule
