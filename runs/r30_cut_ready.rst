===================================================
r30: frame cut to STATUS.ready, mutant 96 and cells
===================================================

The specification gave no bound on the time from a frame cut to STATUS.ready, so
mutant 96 of the top (``frame_ctrl`` ``cut_start = frame_cut && cut_q``) had no
specified behaviour to break. r30 derives the bound, checks it in the top bench,
judges the mutant against it and recounts the cells of both levels. The RTL is
that of release 1.1 and was not changed.

1. Bound
========

The bound is 683 clk_core cycles from the fall of ``rst_pix_n`` or the rise of
``rst_core_n`` at the pin (interface section 5, derivation in specification
section 5). The worst case is a cut that meets a histogram drain to ``u_quad0``
issued in the cycle in which ``frame_cut`` rises. A copy of the top bench that
also reads ``u_frame`` state (not kept) measured the steps on the runs frame,
reset_pix, reset_core and review. Its largest times are listed in the following
table, in clk_core cycles.

====================================================  ========  ===========
Interval                                              Measured  Derivation
====================================================  ========  ===========
``rst_pix_n`` pin to ``frame_cut``                    5         7
``frame_cut`` to ready, drain issued in that cycle    676       676
``rst_pix_n`` pin to ready                            680       683
clear command to ready                                530       530
``rst_core_n`` pin rise to ready                      522       523
====================================================  ========  ===========

Simulation never spends the synchronizer's third clk_pix period, so the pin to
``frame_cut`` takes at most 6 cycles there and the largest reachable time is 682.

2. Bench check
==============

The top bench times every cut from its pin and fails a run once for each cut in
which a STATUS read taken 683 or more cycles after it still sees ready low. The
bench reads STATUS over APB, and one read takes about 38 clk_core cycles, so each
cut gives an interval: ready was still 0 in a read taken at the first figure, and
was seen 1 in the read that ended at the second. ``signoff run --only bench``
passed every run with the check in place (runs 64 s in all, 63 s before), with
the figures in the following table.

==========  ===========  =================  ============
Run         Cuts timed   Ready 0 up to      Seen 1 by
==========  ===========  =================  ============
frame       2            649                687
reset_pix   15           604                642
review      9            558                643
reset_core  28           519                557
reset_all   2            503                540
others      1 (boot)     501                538
==========  ===========  =================  ============

The frame run's overlapping cut is the slowest, with ready set between 650 and
687 cycles. The instrumented copy puts it at 673. ``make bench-ready-broken``
runs the frame run with ``+READY_BOUND=600`` and fails as intended, on that cut
alone:

::

   ERROR  ...: STATUS.ready still 0 in a read taken 602 clk_core cycles after rst_pix_n, bound 600
   BENCH FAIL 1 errors, first: STATUS.ready still 0 in a read taken 602 clk_core cycles after rst_pix_n, bound 600

It builds the bench with Verilator from the kit's cell and SRAM models and takes
about 1.5 minutes, so ``.ci/run`` runs it.

3. Mutant 96
============

A whole ``signoff run --only mutants`` of the top builds every mutant into one
netlist (``mutants/mutated.v``), where ``+signoff_mutant=96`` inverts ``!cut_q``
in ``cut_start``. At about 40 s a run the whole check would take well over an hour
on three cores, so it was stopped after its first runs, and mutant 96 was run
alone on all eleven runs of that build. Every run ended BENCH PASS, so the
mutant survives.

The mutant lets a drain issue in the first cycle of the cut, and the cut then
acts one cycle later, so the worst case grows by exactly one cycle. The
instrumented copy measured the times in the following table.

===============================================  ========  ======
Interval                                         Design    Mutant
===============================================  ========  ======
``frame_cut`` to ready, largest                  676       677
``rst_pix_n`` pin to ready, largest              680       682
reachable in simulation (pin 6 cycles)           682       683
with the synchronizer's third clk_pix period     683       684
===============================================  ========  ======

In simulation the mutant stays within the bound, so no bench run can catch it.
It would exceed the bound by one cycle only if the pixel reset's synchronizer
also took its third period. The design was not changed.

4. Cell counts
==============

The README gave 10,199 and 23,572 cells, sign-off's ``synth_cells`` 10,608 and
24,882, and its size note 10,014 for the partition. All four come from the flow's
synthesized netlist (``1_2_yosys.v``) and differ only in what they count. The top
netlist was synthesized again for r30 in a separate build folder and reproduced
r29's ``synth_cells`` of 24,882. The partition's netlist is r29's.
The counts are listed in the following table.

===========================================  =========  ============
Count                                        hist_quad  cabrera_hist
===========================================  =========  ============
standard cells (sign-off ``synth_cells``)    10,608     24,882
buffers                                      572        1,397
delay cells                                  0          1
ties                                         22         36
logic cells (sign-off ``logic_cells``)       10,014     23,448
flow report (``flow/cell_count.tcl``)        10,199     23,572
===========================================  =========  ============

The flow report removes the buffers and flattens the netlist, and then counts
ties, the SRAMs (4 and 2), the partition instances (4 at the top) and the
``$scopeinfo`` markers that yosys leaves for each flattened scope (159 and 81),
which are not cells. The README and specification now give logic cells, with
``synth_cells`` beside them. The flow report still feeds the unit tables and the
floorplan's cell area, and its markers were left in.

5. Commands
===========

::

   signoff run signoff/cabrera_hist.toml --only bench --out DIR
   make bench-ready-broken
   signoff run signoff/cabrera_hist.toml --only mutants --out DIR   (stopped)
   mutants/bench0/obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=NAME +period_ns=8.51 +signoff_mutant=96
   signoff run signoff/cabrera_hist.toml --only size --out DIR
   signoff run signoff/hist_quad.toml --only size --out DIR

Not run: the whole mutant check of the top with the new bench, and coverage.
