====================================
r04: top placement, filter pipelined
====================================

With the pipelined filter and a timing-driven second placement pass, the top missed
setup by 0.005 ns at the slow corner (TNS -0.005 ns), inside the 0.43 ns allowed at
placement. The die is 6,170.40 x 1,602.72 um with 39.84 um channels. First
synthesis counted 23,307 cells, 18,373 of them in the filter against its budget of
8,000.

=========================  ==========  ===================================
Class                      Slack (ns)  Worst endpoint
=========================  ==========  ===================================
Filter                     -0.005      u_filter/wide_part[1][17]
SRAM read (LB0, LB1)       +0.028      u_filter/g_tap[1].word[22]
Partition inputs           +2.251      u_quad0/rst_core_n
Partition outputs          +4.147      u_regs/cfg_rdata_q[30]
Input ports                +2.562      u_quad0/evt_valid
Output ports               +1.594      pix_data[8]
APB                        +3.927      u_regs/cfg_valid[2]
=========================  ==========  ===================================

Before the second pass was made timing-driven the same RTL missed by 0.821 ns. The
remaining near-critical group is the shared multiplier, whose operands are selected
by ``cycle`` and ``step`` in the cycle that multiplies (19 endpoints within 0.1 ns).
It is expected to fail after the clock tree and routing, which the tool notes put at
about 0.6 ns worse than placement, so the operand select moves one cycle earlier
before the first routed run. The readout paths from the partitions (design review
R12) have more than 2 ns of slack.
