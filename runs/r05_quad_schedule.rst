===========================================
r05: partition clock tree with the schedule
===========================================

The partition's clock tree was built by ``flow/hist_quad/cts.tcl`` on the stitched
placed database. The register tree was built first with the 16 bank-macro clock
pins (A_CLK and B_CLK of four macros) kept off it. The macros then got their own
H-shaped branch of sg13g2_buf_16 from the ``clk_core`` port, every path with eight
buffers. Two sg13g2_buf_8 were added at the register tree's root, one at a time,
until the offset reached the plan: -0.799 ns with none, -0.947 ns with one and
-1.041 ns with two.

``scripts/clock_schedule.tcl`` measured the result, one corner a session, with
placement parasitics.

=====================================  =======  =======  =======  ======
Figure                                 Planned  Slow     Fast     Within
=====================================  =======  =======  =======  ======
Mean register arrival (ns)             1.9      1.978    0.897    n/a
Offset, u_bank0 and u_bank2 (ns)       -1.0     -1.034   -0.425   yes
Offset, u_bank1 and u_bank3 (ns)       -1.0     -1.038   -0.429   yes
Register spread (ns)                   0.8      0.361    0.164    yes
Insertion from clk_core (ns)           5.1      2.257    1.014    yes
Hold-buffer share                      10%      0.27%             yes
=====================================  =======  =======  =======  ======

After the tree, repair and hold repair with a 0.05 ns margin, setup at the slow
corner was +0.016 ns (TNS 0) and hold at the fast corner +0.048 ns. Hold in the
shift mode was +0.05 ns. The repair added 53 hold buffers (865 of 322,882 um2).

The same script fails on the stitched database without a tree (spread 5.6 ns,
insertion 7.6 ns) and on a stock tree with the macros on it, where they land at
-0.027 to +0.058 ns. The setup margin of 0.016 ns leaves nothing for routing. The
insertion counts from the partition's own pin; the top's root adds about 2.0 ns.
