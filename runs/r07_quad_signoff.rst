=====================================
r07: partition routed and signed off
=====================================

``make hist_quad`` took the partition from synthesis through scan stitching, the
scheduled clock tree, routing and the final views, and ``signoff run
signoff/hist_quad.toml`` then judged it whole. Every check passed except two.
``structure`` listed the eight reserved bits of the configuration word
(``cfg_wdata[15:12]`` and ``cfg_wdata[31:28]``) as unread inputs, which are now
listed under ``[[allow]]`` with that reason. ``record`` had no row yet. The run with
``--record`` that followed ended with SIGNOFF PASS, 28 checks passed and the
rest not applicable. Its verdict lines are in ``r07_hist_quad_signoff.txt`` and its
figures in ``signoff.csv``.

Routing needed no more than the stage's own rounds. Global route ended without
overflow (Metal2 36% used, Metal3 25%), and repair at global route left setup at
+0.270 ns and hold at +0.055 ns. The router went from 3,802 violations in its first
pass to none, and no antenna was left after 38 jumpers, 18 diodes at global route
and 77 diodes at the input ports.

The sign-off figures are listed in the following table.

=================================  ==================  ===================
Figure                             Value               Limit
=================================  ==================  ===================
Setup slack, slow, func            +0.574 ns           0
Hold slack, fast, func             +0.045 ns           0
Hold slack, fast, shift            +0.045 ns           0
Register clock skew                0.302 ns            0.8 ns
Clock-pin slew, typical            60 ps               150 ps
Static IR drop                     0.061%              1.5%
Power, workload run                15.5 mW
Router violations, DRC, LVS        0, 0, pass
Lines and branches covered         100%, 100%          90%
Mutants caught                     30 of 30, 19 of 20  26 of 30, 14 of 20
Cell area                          324,003 um2
Utilization                        53.0%               52% at RTL freeze
=================================  ==================  ===================

The scheduled offsets were measured again by ``scripts/clock_schedule.tcl`` on the
routed database with sign-off's own extracted parasitics.

=====================================  =======  =======  =======  ======
Figure                                 Planned  Slow     Fast     Within
=====================================  =======  =======  =======  ======
Mean register arrival (ns)             1.9      1.982    0.832    n/a
Offset, u_bank0 and u_bank2 (ns)       -1.0     -1.111   -0.446   yes
Offset, u_bank1 and u_bank3 (ns)       -1.0     -1.105   -0.445   yes
Register spread (ns)                   0.8      0.302    0.124    yes
Insertion from clk_core (ns)           5.1      2.202    0.925    yes
=====================================  =======  =======  =======  ======

Routing moved the offsets by about 0.07 ns toward the early side, and they stay
within 0.2 ns of plan. The script counts 149 cells added after the pre-hold
database as hold buffers, 2,261 um2, which is 0.70% of the cell area. That count
includes the 95 port buffers of the route stage, so the true share is lower.

``make scan-sim`` flushed every chain of the stitched netlists of both levels
(hist_quad 4 chains of 752 and 753 flops, the top 24 chains) and passed. The DRC
run did not check density, and the IR figure uses ideal supplies at the 39 supply
pin shapes on TopMetal1. The top is not routed.
