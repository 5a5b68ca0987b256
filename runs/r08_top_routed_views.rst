==================================================
r08: top placement on the routed partition's views
==================================================

``make cabrera_hist`` placed the top on the LEF and per-corner Liberty written from
the routed partition (r07), with the RTL that clears the pixel FIFO on a reset of
either side. Setup at the slow corner missed by 0.145 ns (TNS -0.615 ns), inside
the 0.43 ns allowed at placement but worse than r04's -0.005 ns.

=========================  ==========  ===================================
Class                      Slack (ns)  Worst endpoint
=========================  ==========  ===================================
Filter                     -0.145      u_filter/wide_part[0][14]
SRAM read (LB0, LB1)       -0.026      u_filter/g_tap[1].word[29]
Output ports               +1.605      pix_line
Partition outputs          +2.743      scan_out[15]
APB                        +3.001      u_regs/cfg_valid[2]
Partition inputs           +3.733      u_quad3/cfg_wdata[16]
Input ports                +3.831      u_byp/stage1_q[19]
=========================  ==========  ===================================

The shared multiplier's operand select by ``cycle`` is again the worst path, as r04
predicted. The LB0 read paths gain the 1.0 ns of the planned macro offset once the
top's tree is built. The top has 31,016 placed cells (483,695 um2) and 80.4%
utilization with the partitions counted as macros. ``make scan-sim`` passed on its
24 chains (clk_core chains of 622 and 623 flops, clk_apb 83, clk_pix 61).
