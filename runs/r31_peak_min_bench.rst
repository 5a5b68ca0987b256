=======================================================
r31: release 1.3 RTL and bench on the patched copy
=======================================================

Purpose
=======

Check the RTL and bench of release 1.3 (PEAK_MIN, specification section 3.9)
before the metal-only ECO is made. ``eco/peak_min.patch`` is applied to a copy of
the frozen ``rtl/`` and ``tb/`` in ``build/eco/src``, and the checks that need no
layout are run on it with ``signoff/cabrera_hist_eco.toml``. Commands::

  make eco-bench ECO_BENCH_OUT=/var/cache/eco_work/bench SIGNOFF_FLAGS="-j 4"
  signoff run signoff/cabrera_hist_eco.toml --only coverage -j 4 --out /var/cache/eco_work/coverage
  signoff run signoff/cabrera_hist_eco.toml --only mutants -j 4 --out /var/cache/eco_work/mutants
  signoff run signoff/cabrera_hist_eco.toml --only mutants -j 4 --seed 2 --out /var/cache/eco_work/mutants_seed2

Results
=======

The results are listed in the following table.

==============================  ======  ==========================================================
Check                           Result  Figures
==============================  ======  ==========================================================
lock, design                    pass    2 and 14 items
bench                           pass    12 runs, bench_spread_permille 1000,
                                        bench_hot_permille 504.29, bench_commit_latency 7
coverage                        pass    lines 99.32% (1,173 of 1,181), branches 98.95%
                                        (470 of 475), nothing uncovered in ``core_regs`` or
                                        ``depth_extract``
mutants, first draw             pass    29 of 30 over all modules, 17 of 20 in control logic
mutants, second draw (seed 2)   pass    28 of 30 over all modules, 17 of 20 in control logic
==============================  ======  ==========================================================

The new run ``peak_min`` took 367 µs of simulated time and 3.0 s. It reads
PEAK_MIN's reset value, checks rows 0 to 15 of top_peak_min at PEAK_MIN 0, reads
back 0xFFFF, 0xA5A5 and 0x5A5A with bits 31:16 at 0 and a write with
``apb_pstrb`` 0 ignored, checks the frames at 21 (written while STATUS.ready is
set) and 22 (written during the exposure), and reads 0 after ``rst_core_n``. The
signoff command noted that all runs together took 63 s against its 40 s guide,
and 79 s in a later run beside other jobs. The frozen configuration's bench read
69 s with the same command on the same machine, so the note stands for the frozen
bench as well.

Bad inputs
==========

The patched bench was run on two wrong designs, each with its own output folder.

===================================================  ===================================================
Design                                               Bench
===================================================  ===================================================
frozen RTL (``rtl/top`` copied over the patch)       ``peak_min`` fails with 20 errors, the first
                                                     ``PEAK_MIN: 0x020 read 0x00000000, expected
                                                     0x0000ffff``. The frame at the reset value passes.
``snap_peak_q <= peak_min`` in place of ``<``        ``peak_min`` fails with 14 errors, the first
                                                     ``top_peak_min at PEAK_MIN 21: pixel (0,84) is 0,
                                                     expected 1481``
===================================================  ===================================================

Every other run passed on both, so run ``apb`` accepts the frozen register map
as well.

Surviving mutants
=================

The first draw left the four survivors that release 1.1 left (top 11, 96, 101 and
106, README), and none of its mutants fell in the new logic. The second draw left
five survivors. Four lie in logic that the patch does not touch (``frame_ctrl``
``idle_q[2]``, ``guided_filter`` ``depth_room`` and ``late_next``, and bit 15 of
``frames_q``, which needs 32,768 frames). The fifth is in the new path:

=====  ======================================================  ==============================================
Draw   Mutant                                                  Reason
=====  ======================================================  ==============================================
2      ``depth_extract.sv:196``, ``snap_valid_q`` inverted     ``empty_q`` then reloads in every divide cycle
       as the condition that loads ``empty_q``                 instead of at the snapshot. ``snap_peak_q``
                                                               stays the same until the next zone's last
                                                               word, 16 words later, so the mutant differs
                                                               only if PEAK_MIN is written in the about 12 cycles
                                                               between a zone's snapshot and its code. The
                                                               specification leaves open which zone first
                                                               sees a write during a readout, so no test from
                                                               the ports can tell the two apart.
=====  ======================================================  ==============================================

Not checked
===========

Gate simulation, equivalence, the frozen comparison, timing and every layout
check need the ECO stage's netlist and database (``build/cabrera_hist_eco``), which
do not exist yet, and the configuration's ``[frozen]`` table comes with that
stage. The bench checks rows 0 to 15 of each frame of top_peak_min, which hold
every zone with events. No run writes PEAK_MIN during a readout, because the
specification leaves that outcome open.

The frames also show design review R24: every zone with code 0 leaves the port
with pixels above 0, because the filter blends its neighbours in.
