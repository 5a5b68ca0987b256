=====================================================
r27: antenna ratios of release 1.0 with diodes joined
=====================================================

Purpose
=======

Sign-off's antenna check reads each partition and SRAM as its abstract, which
carries no gate area, so a gate behind a partition or SRAM pin is never counted
against the top's long wires. The kit's own antenna deck sees the merged GDS, but
it protects every gate of a net that holds a diode anywhere, even a diode that only
a higher metal joins. r27 runs the kit's deck on the merged top GDS of release 1.0
(the hand-off GDS of run r23, commit 81217c4, design files of f1356e2) with each
diode counted only at the layers that join it. The derived deck is written at run
time by ``scripts/antenna_joined.py`` (``make antenna-joined``), which later runs
use.

Command (the first run used the same three edits of the kit's deck by hand)::

  klayout -b -r antenna_joined.drc -rd threads=4 -rd input=views/cabrera_hist.gds \
    -rd topcell=cabrera_hist -rd report=antenna_joined.lyrdb

The run took 11 minutes on four threads.

Result
======

Ten gate places were over the rule. The following table lists them with the
instance found at each place and the cause read from the DEF of its level.

==================  =========  ===============================================  ================================================
Place (µm)          Ratio      Gate                                             Cause
==================  =========  ===============================================  ================================================
5420.8, 947.8       2,818.3    ``u_quad3/u_cfg/hold8068`` (``cfg_wdata[8]``)    port diode 49 µm away, joined on Metal4
3755.2, 941.8       986.1      ``u_quad2/u_readout/hold8092`` (``rdo_cmd_op``)  port diode 25 µm away
2313.3, 919.1       451.4      ``u_quad1/input8112`` (``cfg_valid``)            port diode 30 µm away, joined on Metal4
3841.6, 920.6       421.2      ``u_quad2/input8112`` (``cfg_valid``)            as above
2332.4, 1246.1      358.5      ``place14390``, top buffer on ``u_quad1``        no diffusion of the partition pin's net joined
                               ``cfg_addr[6]``                                  up to Metal4
4187.8, 1437.8      266.0      LB1 ``B_ADDR[2]``, gate inside the macro         driven by a repair buffer away from the pin
3515.8, 1442.0      206.9      LB0 ``A_ADDR[6]``, gate inside the macro         as above (two shapes)
==================  =========  ===============================================  ================================================

The partition's route stage puts a diode beside each gate that an input port
drives, before global routing. Hold repair then put delay cells on some port nets,
and in the crowded mouth below the north macros the legalizer placed diodes up to
49 µm from their gates. The router joined each such diode to its net on Metal4, so
up to Metal3 the gate shares the top's long wire and no diffusion. Sign-off's
antenna check passed in every whole run, because it counts neither the gates
behind an abstract's pins nor, inside a level, the layer that joins a diode.

Fix
===

The fix is made at the top, where rows beside every partition pin are free. The
top's route stage now puts a diode beside each partition input pin, joined to the
pin's Metal2, and the antenna stage puts one beside each line-buffer input whose
driving cell lies more than 20 µm away. A first attempt placed the partition's
diodes after hold repair instead; its route stage left 64 of 77 diodes more than
10 µm from their gates in the same crowded rows, and it was stopped.

``make antenna-joined`` runs the derived deck on the top's GDS in ``make signoff``
and fails on any gate over the rule. Its bad input,
``tests/cases/antenna_joined_over/report.lyrdb``, holds one gate over the rule and
is refused in CI (``make antenna-joined-broken``).

Not checked
===========

The partition's GDS alone was not run, since its input gates see the long wires
only at the top. The kit's other antenna rules (Ant.a, Ant.c, Ant.d to Ant.i) ran
with the same deck and reported nothing.
