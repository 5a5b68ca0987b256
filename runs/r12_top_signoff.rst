==========================================
r12: the top routed, repaired and judged
==========================================

``make THREADS=12`` built the top from floorplan to GDS with the corridor kept
clear at placement (r11), then ``signoff run signoff/cabrera_hist.toml --record``
judged it whole. The flow's own figures, setup at the slow corner and hold at the
fast one:

=======================================  ==========  ==========  ==========  =========
Stage                                    Setup WNS   Setup TNS   Hold WNS    Hold TNS
=======================================  ==========  ==========  ==========  =========
clock tree, placement parasitics         -0.06       -0.06       +0.04       n/a
global route                             -0.648      -8.394      -0.290      -5.531
after repair, rerouted                   -0.089      -0.544      -0.203      -3.048
detailed route, flow's extraction        -0.220      -0.900      -0.049      -0.224
the same, sign-off's extraction          -0.786      -8.291      -0.052      n/a
after the repair round, flow's           +0.194      0           -0.017      n/a
=======================================  ==========  ==========  ==========  =========

Global routing converged with no overflow, and the detailed router and the repair
round each ended with 0 violations. The clock tree balanced 86 groups of registers
with 9 buffers in its last round, and the trunk took the delay that puts the
top's mean within 0.02 ns of the partitions' at placement. The repair round read
sign-off's extraction of the routed database (``make`` runs ``signoff run
--only parasitics`` on stage ``6_route``), whose slack matched the later sign-off
exactly, while the flow's single extraction read 0.57 ns less miss. It added 56
hold buffers and rerouted 108 nets.

A first sign-off run on the routed database before the repair round was stopped
in its DRC, once the repair round had given a better database; by then it had
failed setup (-0.786 ns, 22 endpoints, the filter's ``cycle`` into ``next_pass``),
hold at all three corners (-0.107 ns slow, scan paths between filter registers),
slew and load, port skew, and ``structure`` (unread APB inputs, since listed
under ``[[allow]]`` with their reasons), and passed LVS, IR, power, gatesim,
mutants and the rest.

The sign-off run on the repaired database; the whole verdict is in
``r12_cabrera_hist_signoff.txt``:

====================  ==============================================================
Check                 Result
====================  ==============================================================
slack                 setup -0.365 ns at slow (7 of 8,233 endpoints, 1.14 ns in all),
                      worst ``u_quad2/cfg_rvalid`` into ``u_regs/cfg_rdata_q[23]``;
                      hold -0.003 ns at fast on ``byp_in[44]``
electrical            slew over on 4 pins (``output17448/A`` 2.94 ns), load over on
                      up to 23 (a repair ``wire`` buffer at 455 fF, LB0 ``A_DOUT[10]``
                      at 96 fF against 64 fF)
clocks                one scan-out register 0.513 ns from the clk_core mean (0.5 ns
                      allowed)
drc                   pass, 54 minutes, each partition and SRAM as its own checked
                      cell, density not checked
lvs, ir, power, grid  pass; power 103.28 mW
verdict               SIGNOFF FAIL, 27 passed, failed slack, clocks and electrical
====================  ==============================================================

Flat timing (``make flat-timing``, both final netlists with sign-off's extraction
of each) gives setup -0.454 ns at slow (four endpoints from partition outputs into
the top, three in the filter), hold +0.169 ns at slow and +0.006 ns at fast, and
these clock figures (hold buffers: 1,030 over both levels, 16,819 um2):

=====================================  =============  ============  ============
Item                                   Plan or limit  Slow          Fast
=====================================  =============  ============  ============
mean register arrival, top             -              3.825 ns      n/a
mean register arrival, partitions      -              3.948 to      n/a
                                                      3.980 ns
register spread across the hierarchy   0.8 ns         0.941 ns      0.380 ns
insertion delay from the port          5.1 ns         4.410 ns      1.968 ns
bank offsets, each partition           -1.0 +/- 0.2   -1.105 to     -0.445 to
                                                      -1.111 ns     -0.447 ns
LB0 and LB1 offset                     -2.0 +/- 0.2   -1.745 to     -0.770 to
                                                      -1.753 ns     -0.772 ns
hold buffers                           under 10%      0.90%         -
=====================================  =============  ============  ============

The earliest register is a pixel FIFO entry (3.260 ns) and the latest the filter's
divisor (4.200 ns). The line buffers' offset was -1.938 ns at placement
parasitics and moved by 0.19 ns once routed, past its window; the schedule is
set on placement parasitics only.

``make scan-sim`` passed on all chains of both final netlists (24 at the top,
817 shift cycles), and ``make reset-sim`` found every control output known from
the reset's release on, with the ID and STATUS reads right; its bad input failed.
