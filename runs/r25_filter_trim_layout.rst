==============================================
r25: layout and sign-off of the filter trim
==============================================

Purpose
=======

Take the RTL of run r24, the filter without its seven candidates for logic without
a function, through the top's layout and sign-off, and land it if both levels
pass. The RTL is ``runs/r24_filter_candidates.patch`` applied to 6c9ece2 (trial commit
dc4dbe6, not kept). The partition is unchanged, and its databases
were taken from r23 by their content stamps.

Command::

  make signoff RUN=r25 SIGNOFF_FLAGS=--record

The top ran beside r23 on the same machine, with the pinned thread counts.

Flow readings
=============

Synthesis gave 23,572 top cells with 18,520 in the filter (r21: 24,091 and
19,011). The flow's own readings at each stage are compared with r23, which
repeats r21, in the following table (setup WNS at the slow corner, in ns).

==============================================  =========  =========
Stage                                           r23        r25
==============================================  =========  =========
clock tree, placement parasitics                -0.01      -0.15
global route, after repair                      -0.379     -0.301
detailed route, flow's extraction               -0.482     -0.139
first round, before (sign-off's extraction)     -1.115     -0.549
second round, before (sign-off's extraction)    -1.012     -1.709
second round, after (flow's extraction)         +0.387     -0.774
==============================================  =========  =========

The trimmed filter was ahead at global and detailed route, and fell behind in
the repair rounds.

Sign-off
========

The top's whole run failed on three checks (the partition's whole run passed)::

  FAIL  antenna      0 of 1 items passed, 56 s
        fail nets: 2 nets break an antenna rule: net15074 on Metal3 at
        u_filter/fanout15076/A (ratio 540.91, at most 200.00),
        antenna_repeater_1_17586 on Metal3 at fanout15054/A (ratio 417.94)
  FAIL  electrical   15 of 19 items passed, 126 s
        fail capacitance/func/slow_1p08V_125C: 5 pins over; worst
        load_slew17525/X 358.5 fF (at most 300), wire17527/X 336.3 fF
  FAIL  slack        29 of 30 items passed, 128 s
        fail setup/func/slow_1p08V_125C: -1.398 ns (at least 0),
        u_core_reset/rst_n_out$_DFF_P_/Q to u_filter/u_sender/pixel[6]$_SDFFE_PP0P_/D;
        45 of 8264 endpoints miss, by 30.93 ns in all

The other 27 checks passed, DRC with the kit's extra rules among them, and so did
bench, coverage, mutants, gate simulation, equivalence, crossings, LVS and IR
drop on the trimmed RTL and its layout. ``make signoff`` ended::

  FAIL  signoff_cabrera_hist     3892 s
  FAIL  flat_timing               198 s
  FULL SIGNOFF FAIL (r25)

The following table compares the top's sign-off figures with r23.

=======================================  ==========  ==========
Figure                                   r23         r25
=======================================  ==========  ==========
setup slack, slow (ns)                   +0.038      -1.398
hold slack (ns)                          +0.051      +0.027
cells, sign-off's synthesis              25,415      24,882
standard-cell area (µm²)                 585,150     572,840
power, typical (mW)                      103.99      104.26
=======================================  ==========  ==========


Diagnosis
=========

44 of the 45 setup misses start at the clk_core reset synchronizer and end in
``u_filter/u_sender`` and ``u_pix`` (the sender's counters, the pixel FIFO's write
pointer and its entry clock gates). The reset net runs through a repair buffer
``load_slew17525``, an ``sg13g2_buf_1`` that drives 358.5 fF at 2.25 ns of slew
and takes 1.68 ns::

  fanout17365/X     (sg13g2_buf_4)   115.4 fF  0.203  0.484   6.253
  load_slew17525/X  (sg13g2_buf_1)   358.5 fF  2.255  1.685   7.938
  place14287/X      (sg13g2_buf_4)   458.5 fF  0.715  1.246   9.184

The same reset net meets timing in r21, so the miss comes from the buffer that a
repair round chose, not from the trimmed logic. A round inserted it on its own
wire estimate, its reroute then loaded it with 358.5 fF against a limit of 300 fF,
and no later step sized it up. The last miss, -0.004 ns on
``u_filter/u_window_ip/sum[24]``, lies in the filter. Two nets of the rounds also
broke the antenna rule after the antenna stage.

Outcome
=======

The trim does not land in this release. Release 1.0 keeps the eight candidates,
and the trimmed RTL is kept only as the patch of r24. A second attempt needs the
repair rounds to size their own buffers against sign-off's extraction (and the
antenna stage to cover the nets that the second round creates) before the
trimmed RTL is laid out again.

Not run: a second layout of the trim. Its flat timing failed with the top, and
its scan and reset simulation passed but belong to a layout that did not land.
