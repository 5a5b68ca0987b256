==================================================
r23: make signoff from an empty build (81217c4)
==================================================

Purpose
=======

Show that ``make signoff`` in a clean checkout with an empty ``build/`` rebuilds
every level from committed files and reproduces release 1.0. r21, the run behind
the release, had reused stages of the build folder of r19 and r20 through the
content stamps.

Set-up
======

A clean clone of commit 81217c4, whose RTL, constraints and flow scripts are those
of f1356e2 (r21) and whose Makefile adds the kit, tool-version and setting lines
to the content stamps. ``build/`` was a link to an empty folder. Command::

  make signoff RUN=r23 SIGNOFF_FLAGS=--record

Thread counts as pinned in the Makefile (6 for the partition, 8 for the top).
Run r25 shared the machine for most of the time, so the durations below are
longer than on an idle machine.

Rebuild
=======

The following table compares the databases of r23 with those of r21 by their
MD5 sums.

=========================================  ==================================  =========
File                                       r21 and r23                         Same
=========================================  ==================================  =========
``hist_quad/6_final.def``                  f5cd86ffb058474c40b4187e794ee919    yes
``hist_quad/6_final.v``                    6f0c5cf98e054bf666c3e42f4d1057ac    yes
``hist_quad/hist_quad_{slow,fast}.lib``    d6fc60af..., de4f7ede...            yes
``hist_quad/hist_quad.lef``                2fa3d6e125ca7828334e34d1cd0ce4a8    yes
``cabrera_hist/6_route.def``               22be12b806a667117c39036139fa2611    yes
``cabrera_hist/6_eco.def``                 d5bfd251e84c5eb163c02e2d3a2933ed    yes
``cabrera_hist/6_eco2.def``                d88093c0e93cee0f59fa225e1003e229    yes
``cabrera_hist/6_final.def``               3710d9bb888e1da3ee87f62bb8f7b49e    yes
``cabrera_hist/6_final.v``                 72a7cdb34b91fc162c3f79f0c63a642e    yes
=========================================  ==================================  =========

Every stage at the pinned thread count gave r21's result exactly, from
synthesis on. The flow's own readings on the way matched r21's and r18's
records (global route after repair: setup WNS -0.379 ns, TNS -3.294 ns).

Sign-off
========

``make signoff`` ended FULL SIGNOFF PASS (``runs/r23_make_signoff.txt``)::

  PASS  build_hist_quad           717 s
  PASS  signoff_hist_quad         805 s
  PASS  build_cabrera_hist       2496 s
  PASS  signoff_cabrera_hist     3988 s
  PASS  flat_timing               245 s
  PASS  clock_schedule              0 s
  PASS  scan_sim                  124 s
  PASS  reset_sim                  60 s
  PASS  views                      74 s
  FULL SIGNOFF PASS (r23)

Both whole runs wrote the same figures as r21 (``--record`` left
``runs/signoff.csv`` unchanged), among them setup +0.574 ns and hold +0.045 ns
at the partition, setup +0.038 ns and hold +0.051 ns at the top. The four
reports of flat timing equal r21's line for line apart from the build path, and
the offset table that the run wrote differs from ``doc/offset_table.rst`` only
in the run's name. The top's DRC with the kit's extra rules took 3,983 s.

A clean clone of commit de2204c, which changes only documents and records after
81217c4, then ran ``make`` over r23's build folder in 6.4 s and reran no stage.

Result
======

A clean checkout with an empty ``build/`` reproduces release 1.0 bit for bit
through the final DEF and netlist, and every figure in the README.
