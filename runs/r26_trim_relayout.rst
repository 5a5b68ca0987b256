===========================================================
r26: second layout of the filter trim, without buf_1 repair
===========================================================

Purpose
=======

Lay out the trimmed filter of run r24 again, with the two causes of r25's failure
fixed in the flow, and sign it off. Commit fef2b3a (branch of 04d612e) holds the
RTL of r24 and two flow changes:

- The repair rounds (``flow/cabrera_hist/eco.tcl``) insert no ``sg13g2_buf_1``.
  In r25 one such buffer on the clk_core reset net went to 358.5 fF once routed
  and cost 1.4 ns of setup.
- The antenna stage (``flow/cabrera_hist/antenna.tcl``) moves the diodes beside a
  gate to the repeater's output when it cuts a net, and ends with up to two diode
  passes on whatever the check still marks. In r25 the repeater left its gate
  without a diode (ratio 417.9), and a reroute broke the rule on a clean net
  (ratio 540.9).

The partition was taken unchanged from r23 by its content stamps. Command::

  make signoff RUN=r26 SIGNOFF_FLAGS=--record

Flow readings
=============

The following table gives the flow's setup WNS at the slow corner in ns, against
r25, whose stages up to detailed routing were the same.

==============================================  =========  =========
Stage                                           r25        r26
==============================================  =========  =========
global route, after repair                      -0.301     -0.301
detailed route, flow's extraction               -0.139     -0.139
first round, before (sign-off's extraction)     -0.549     -0.549
first round, after (flow's extraction)          -1.040     +0.132
second round, before (sign-off's extraction)    -1.709     -0.413
second round, after (flow's extraction)         -0.774     +0.336
==============================================  =========  =========

Without ``buf_1`` the first round no longer loaded a weak buffer on the reset net.
Before the second round, sign-off's extraction still read the reset net at
-0.413 ns (``fanout17365``, an ``sg13g2_buf_2`` at 473 fF and 1.50 ns of slew),
which that round repaired. The antenna stage found 27 nets, put 28 diodes and
ended with none.

Sign-off
========

The partition's whole run passed. The top's whole run (3,992 s) passed 29
checks, slack in both modes, antenna, clocks, LVS and DRC with the kit's extra
rules among them, and failed electrical alone::

  FAIL  electrical   17 of 19 items passed, 134 s
        fail capacitance/func/slow_1p08V_125C: 4 pins over; worst place13519/X
        631.3 fF (at most 600), place14156/X 624.5 fF (at most 600)

Diagnosis
=========

The four pins are two ``sg13g2_buf_2`` from placement that drive partition inputs
(``place13519`` drives ``u_quad2`` and ``u_quad3``) and two readout bus registers
of ``frame_ctrl`` at 0.30 pF against 0.30. Both repair rounds' ``repair_design``
reported about 31 capacitance misses and repaired none of these. The flow's own
extraction of the final database, scaled by 1.12 as sign-off scales its
capacitance at the slow corner, reproduced exactly the same four pins, so the
last stage can find them itself.

The second round ended at setup +0.336 ns by the flow's extraction; sign-off
read setup +0.042 ns, hold +0.054 ns and 572,850 µm² of cell area (r23: 585,146). ``make signoff``
then passed flat timing, the offset table, scan and reset simulation and the
views, and ended FULL SIGNOFF FAIL on the top's run.

Outcome
=======

Not landed. The antenna stage of the next run (r28) scales its extraction by 1.2
and gives each driver over its limit the next drive strength before its last
route. The four pins above take that path in a trial on r26's database:
``sg13g2_buf_2`` to ``sg13g2_buf_4`` and ``sg13g2_sdfrbpq_1`` to
``sg13g2_sdfrbpq_2``.
