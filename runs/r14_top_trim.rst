=====================================================
r14: return stage, landing cells and the routed trim
=====================================================

r14 put every fix for r12's misses that could be justified into one run of the
top from synthesis: the configuration return stage and the registered cycle
decode in the RTL, landing cells beside the partitions' return pins and the
line buffers' output pins, and a clock trim in the repair round on sign-off's
extraction of the routed top. The partition was not rebuilt (its stages' stamps
matched).

At placement (ideal clocks, placement parasitics) the classes read as follows.
The partition outputs, which held r12's worst path, now have 3.2 ns to spare.

=====================  ========  ==============================================
Class                  Slack     Worst endpoint
=====================  ========  ==============================================
SRAM read              +0.019    ``u_filter/g_tap[3].word[30]`` (zero offset)
Line buffer write      +5.965    ``u_filter/u_lb0/u_mem/B_MEN``
Filter                 -0.016    ``u_filter/covariance_magnitude[28]``
Partition outputs      +3.218    ``scan_out[15]``
Register to register   -0.016    ``u_filter/covariance_magnitude[28]``
=====================  ========  ==============================================

The tree and routing then gave these arrivals on sign-off's extraction of
``6_route``, against the partitions' mean register arrival of 3.990 ns (pin
arrival plus the view's 1.988 ns):

==============================================  =============  =============
Group                                           At the tree    Routed
==============================================  =============  =============
pixel FIFO entries (16 gates of 18 registers)   about 2.9      3.32 to 3.36
filter's smoothing window (198 registers)       -              3.44
most other gate groups                          2.78 to 3.06   3.70 to 3.92
filter phase 3 and one frame bus gate           -              4.07 to 4.11
line buffers' offset                            -2.042         -2.084
==============================================  =============  =============

The trim added 193 buffers of about 0.095 ns each (seven at every pixel FIFO
gate) and one at the line buffers' branch root, and could take out none above
the two late groups, whose delay comes from the tree builder's own buffers.

Sign-off's extraction of the repaired database then failed:

    fail slow_1p08V_125C: 5 of 35596 loaded nets have no or partial parasitics
    (unrouted or open?): clock_trim_25_18072, ..., clock_trim_7_18054

Those five trim nets had no wire at all. The trim ran before
``global_route -start_incremental``, and the incremental router routes only the
nets that change after it starts; the trim nets that repair did not touch again
were never routed. flow/cabrera_hist/eco.tcl now starts the incremental route
before the trim.

Two more causes were read from this run and fixed for the next one. The tree is
balanced on the platform's clock wire estimate of 2.49 ohm/um, while r12's
routed clock nets ran 70% on Metal3 (1.54 ohm/um) and 21% on Metal2, so the far
groups were estimated late and left early once routed; the tree is now estimated
with Metal3's own values. The top's TopMetal2 straps, its supply pins, stopped
7.68 um inside the die's west and east edges, where a chip could not reach them
on TopMetal2; they now run to the edge. With pdn.tcl changed, the next run (r15)
rebuilt the top from its grid.

Not checked on r14: the repaired database was not signed off, since its
extraction failed.
