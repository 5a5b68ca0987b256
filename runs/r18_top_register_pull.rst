===================================================
r18: registers moved beside their cones at placement
===================================================

r16 and r17 left two top setup endpoints open at sign-off,
``u_filter/wide_y[22]`` (-0.167 ns) and ``u_filter/covariance_magnitude[28]``
(-0.101 ns in an r16 trial), both at the end of a gate that drives a long net to
a register placed far from its cone. r18 rebuilt both levels from empty at
commit dc65944 on a new machine, read the placement, and judged a register move
at placement and global route. Figures are the flow's own (placement or
global-route parasitics, slow corner, ideal clocks at placement).

The rebuild
===========

``make`` from an empty ``build/`` at dc65944: the partition to GDS and views in
19 minutes, the top to its routed database. The partition's whole sign-off run on
this build (``runs/r18_hist_quad_signoff.txt``) ends SIGNOFF PASS with r16's
figures to the last digit (setup +0.574 ns, hold +0.045 ns).

The top's placement stage, as committed, ended at -0.016 ns:

    Filter    -0.016  u_filter/covariance_magnitude[28]$_DFF_P_/D

    1  0.082  1.063  0.911  7.053 ^ u_filter/_19427_/Y (sg13g2_xnor2_1)
    1  0.215  0.155  0.515  7.568 ^ u_filter/place12934/X (sg13g2_buf_8)
                     0.459  0.229  7.798 ^ u_filter/covariance_magnitude[28]$_DFF_P_/D

The register stood 1.2 mm from the ``xnor2_1`` that ends its 35-bit negation, and
the last two stages spent 1.65 ns on wire: the placer had drawn it to its loads
in the divider, where its output has 4.8 ns to spare. The stage's second repair
had met the path with a chain of 23 repair buffers, which the chain removal then
took out (``Chained repair buffers: 23``). The timing-driven placer keeps the
buffers that it adds, so the gate behind a D pin can sit behind one or two
buffers that serve that register alone.

Trials
======

Each trial moves a register beside the gate behind its D pin (through the
buffers that serve it alone, which are taken out) when it stands over 100 um
from that gate, its D slack is under the bound and its Q slack exceeds that by
1 ns; ``flow/pull_registers.tcl``.

=========================================  =========  ===========  ===========  =====================================
Move                                       Registers  HPWL (um)    Placement    Global route
=========================================  =========  ===========  ===========  =====================================
none (dc65944)                             0          2,541,557    -0.016       12 rounds of rip-up; -0.971 ns, after
                                                                                repair -0.385 ns (TNS -4.516)
before the first repair, bound 0.3 ns      192        2,885,242    +0.031       not run
before the first repair, bound 0.5 ns      241        2,951,060    +0.031       overflow left after 37 rounds: stopped
as above, through the register's buffers   243        2,963,880    +0.029       not run
after the first repair, bound 0.15 ns      61         2,678,627    +0.072       GRT-0116 after 50 rounds (overflow 4),
                                                                                demand +15%
as above, no register fed from a macro,    4          2,543,853    +0.019 (1)   12 rounds; -1.175 ns, after repair
a partition or a port                                                           -0.379 ns (TNS -3.294)
=========================================  =========  ===========  ===========  =====================================

(1) The worst endpoint is then the line buffers' read path into
``g_tap[3].word[30]`` (+0.019 ns, as without the move); the filter's logic paths
all have more.

- Moved before the first repair, the bound catches registers whose slack the
  repair would have met anyway. With the bound at 0.5 ns, 160 ``g_tap`` words
  (the window taps), 32 code registers and 32 guide words, all fed through
  buffers from a macro's output, went beside those buffers (for the taps, the
  landing cells under LB0 and LB1), and their fan-out crossed the band back.
- After the first repair the move is selective, but 55 of the 61 registers were
  still window taps fed from the landing cells; global-route demand rose from
  433,368 to 498,863 and the band overflowed.
- Without registers fed from the edge of the block or a macro, four move:
  ``covariance_magnitude[28]`` (1,669 um, one buffer out), ``wide_y[22]`` (466 um),
  ``wide_y[12]`` (252 um) and ``u_window_ip/sum[24]`` (117 um). Global-route
  demand is that of the committed flow (433,614), and neither
  ``covariance_magnitude[28]`` nor ``wide_y[22]`` is among the global route's
  violators after repair. The rest there (window history, ``far_sum``,
  ``depth_sum``) are those of the committed flow, which met sign-off in r17.

The last trial is the committed move (``flow/cabrera_hist/place.tcl``); run r19
takes it through routing, the repair rounds and sign-off.
