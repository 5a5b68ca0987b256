=====================================================
r29: make signoff of release 1.1, with the last repair
=====================================================

Purpose
=======

Add a last repair stage to r28's top and sign both levels off in full. Release
1.1 is this run's databases. The design files are those of commit 83797e1: the
filter without seven of its candidates for logic without a function (r24), and
the flow of r26 and r28 with the last repair stage (``flow/cabrera_hist/eco_final.tcl``).
The partition is r23's by its content stamps, and the top's stages up to the
antenna stage are r28's. Commands::

  make cabrera_hist
  make signoff RUN=r29 SIGNOFF_FLAGS=--record
  signoff run signoff/hist_quad.toml --release --out r29_release_quad
  signoff run signoff/cabrera_hist.toml --release --out r29_release_top

The ``--release`` runs went beside ``make signoff``, the top's once the
partition's whole run had written its verdict.

Last repair stage
=================

The antenna stage writes ``6_antenna``, sign-off extracts it, and the last stage
repairs on that extraction and writes ``6_final``. Its first version called
``repair_design``, which has no wire estimate on a routed database (EST-0027) and
left the slew miss alone, and ``repair_timing``, whose three pin swaps and their
reroute turned the filter path's -0.032 ns into -0.065 ns. The committed version
puts a repeater half way on each load pin over its slew limit that lies more than
500 µm from its driver, gives any other pin over its slew or load limit the next
drive strength of its driver, and repairs setup without pin swaps. It read::

  eco_final_before: setup WNS -0.032 TNS -0.032 (slow), hold WNS 0.133 (slow) -0.022 (fast)
  Load pin wire17306/A: repeater at 2880 1223 um
  [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 3 hold buffers.
  Antenna pass 1: diodes 1, antenna nets after it: 0
  eco_final: setup WNS 0.125 TNS 0.000 (slow), hold WNS 0.169 (slow) 0.040 (fast)

The net of ``wire17306/A`` is ``expo_on``'s broadcast, which an ``sg13g2_buf_8``
drove over 1.67 mm.

Sign-off
========

``make signoff`` ended::

  PASS  signoff_hist_quad        1066 s
  PASS  signoff_cabrera_hist     4204 s
  PASS  flat_timing               209 s
  PASS  clock_schedule              0 s
  PASS  scan_sim                   83 s
  PASS  reset_sim                  43 s
  FAIL  antenna_joined            679 s
  PASS  views                      45 s
  FULL SIGNOFF FAIL (r29)

Both whole runs ended SIGNOFF PASS, and both ``--release`` runs after them as
well. A first top ``--release`` run, started beside the whole run, failed only its
record check, because it compared the new cell and endpoint counts with release
1.0's figures before the whole run had recorded this run's. The lines are in
``runs/r29_make_signoff.txt`` and the clock, IR and power items in
``runs/r29_clocks_ir_power.txt``. The following table compares the main figures
with release 1.0.

=======================================  ==========  ==========
Figure                                   r21         r29
=======================================  ==========  ==========
setup slack, slow, top (ns)              +0.038      +0.125
hold slack, top (ns)                     +0.051      +0.040
flat setup / hold (ns)                   +0.038 /    +0.125 /
                                         +0.045      +0.040
bypass inputs' hold, flat (ns)           +0.052      +0.064
register spread, slow (ns)               0.652       0.653
insertion delay, slow (ns)               4.645       4.618
line-buffer offset, slow (ns)            -2.017      -1.974
hold buffers, hierarchy                  0.99%       0.93%
clock-pin slew, typical, top (ps)        101.3       142.6
IR drop, top, worst rail                 0.234%      0.179%
power, typical (mW)                      103.99      104.20
top cells, flow synthesis                24,091      23,572
standard-cell area, top (µm²)            585,146     576,645
gates over 200, diodes joined            10 places   6 places
=======================================  ==========  ==========

Joined-diode antenna count
==========================

``make antenna-joined`` found six gate places at four cells over the ratio of
200: 214.4 inside LB0 behind ``A_DIN[16]``, whose diode beside the pin is joined
above Metal3; 204.2 at ``u_frame/hold16355`` and 203.7 at ``u_regs/hold16236``,
delay cells that the repair rounds put on partition output nets after the route
stage had set its diodes beside the gates of those nets; and 200.1 at
``u_filter/_16716_``, cut by an antenna repeater. Every gate behind a partition
input pin passed. The row ``antenna_joined_top`` in ``signoff/pending`` keeps the
item open. The next step is a diode beside each gate that the rounds add on a
partition output net, as the rounds already move them on input-port nets
(``follow_edge_diodes``).

Not checked
===========

r29 was not run from an empty build folder: the partition came from r23 and the
top's stages up to the clock tree from r26 by their content stamps.
