====================================================
r24: filter candidates for logic without a function
====================================================

The size breakdown of the guided filter (specification, section 3.5) names
eight candidates for logic without a function. r24 removed the first seven
together from the RTL of 81217c4, ran the top testbench on the result and counted
its cells with ``scripts/filter_sizes.sh``. The RTL of 81217c4 is that of
release 1.0 (f1356e2). The edits are kept as ``runs/r24_filter_candidates.patch``;
release 1.0 holds all eight candidates, and run r25 takes the edited RTL through
layout and sign-off.

Edits
=====

Each candidate was removed with the smallest edit that keeps the filter's ports
and outputs. The following table gives the edits and the flip-flops that each
took out of the top synthesis.

=================================  ===================================================  ==========
Candidate                          Edit                                                 Flip-flops
=================================  ===================================================  ==========
sender's third buffer entry        ``ENTRIES`` 3 to 2 in ``gf_sender``                  33
second register of the input word  ``int_word`` and ``int_pending`` removed, since       33
                                   ``frame_ctrl`` already registers the word and its
                                   valid
``previous_*`` stage-4 tags        guide read tagged from ``stage_valid[4]``,           14
                                   ``stage_pass[4]`` and the group of stage 4
low column bits of the stage tags  group bits registered only, low bits taken as        20
                                   ``step - k``
unused ``guide_hold[7:0]``         byte 0 taken from ``guide_word`` at position 0,      8
                                   bytes 1 to 3 held
edge registers of the windows      ``edge_q`` removed from ``gf_window``, one register  12
                                   per push clock in the filter (24 to 12)
two spare covariance bits          ``covariance`` 35 to 33 bits, formed modulo 2**33    0
=================================  ===================================================  ==========

Synthesis had already dropped the two spare covariance bits from the register,
so that edit saves adder logic only. The eighth candidate, the pass tags of the
last stages (``stage_pass[7]`` to ``stage_pass[10]``, 32 flip-flops), was located
and not edited.

The edits rest on three relations of the unedited RTL: the low column bits of
stage k equal the step counter minus k, the ``previous_*`` tags equal those of
stage 4, and byte 0 of the guide is never taken from ``guide_hold``. The probes of
``filter_sizes.sh`` (``BENCH=1``) check them in every cycle of the eleven bench
runs on 81217c4, and none failed::

  base  workload    BENCH PASS, 0 probe failures, frame cycles 71811
  base  frame       BENCH PASS, 0 probe failures, frame cycles 71811

Testbench
=========

``signoff run signoff/cabrera_hist.toml --only design,bench`` passed on both the
unedited and the edited RTL. Its lines on the edited RTL were::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        16 of 16 items passed, 42 s
  figures: bench_spread_permille=1000 bench_hot_permille=504.29 bench_commit_latency=7

All eleven runs printed BENCH PASS on both, and the logs of the edited RTL match
those of the unedited RTL line for line, wall time aside. The frame run, for
example, ends at the same time after the same number of clk_core cycles
(``SIGNOFF clock clk_core 8.510000 114893``, ``$finish at 978us``), so the
two-entry sender keeps the pixel rate in these runs. As a check that the bench
sees the filter's output, a wrong guide byte in the edited RTL (byte 1 in place of
byte 2) failed six of the eleven runs::

  fail run/test=workload: BENCH FAIL 7 errors, first: top_spread: pixel (0,6) is 42272, expected 42315

Cells
=====

Cells are counted without buffers, from the top synthesis and from the filter
synthesized alone. The following table compares 81217c4 with the seven edits.

=======================================  ========  ========  ========
Figure                                   81217c4   Edited    Change
=======================================  ========  ========  ========
``u_filter`` cells, top synthesis        19,011    18,520    -491
``u_filter`` flip-flops                  2,578     2,458     -120
``u_filter`` area (µm²)                  573,870   565,082   -8,788
top cells                                24,091    23,572    -519
top flip-flops                           4,025     3,905     -120
``u_pix`` cells (RTL unchanged)          1,163     1,135     -28
filter alone, cells                      18,917    18,496    -421
``u_sender``, filter alone               506       389       -117
=======================================  ========  ========  ========

Each candidate was also applied alone to 81217c4 and counted. A second
synthesis of 81217c4 repeated every figure exactly, but any edit moves the mapping
of logic that it does not touch. The sender edit, which changes no line of
``guided_filter.sv``, moved that module's own cells in the filter-alone synthesis
from 11,646 to 11,868, and ``u_pix``, whose RTL no edit touches, ranged from 1,132
to 1,168 cells over these runs. The cell changes below are therefore not savings
of the candidates, and they do not add up to the change of all seven. Only the
flip-flop counts and the sender's own module can be given to a candidate.

=================================  ==========  ================  ============
Candidate alone                    Flip-flops  ``u_filter`` top  Filter alone
=================================  ==========  ================  ============
sender's third buffer entry        -33         -129              +104
second register of the input word  -33         -74               -34
``previous_*`` stage-4 tags        -14         -194              +95
low column bits of the stage tags  -28         -178              -53
unused ``guide_hold[7:0]``         -8          -240              -142
edge registers of the windows      -12         -67               -109
two spare covariance bits          0           -98               -47
=================================  ==========  ================  ============

The low column bits alone also removed ``guide_hold[7:0]``, because synthesis
then finds byte 0 unused, so those two candidates share 8 flip-flops. The script took
1m57s on 81217c4 and 1m24s on the edited commit. The sender variant of the script no longer
applies once the sender has two entries, so the edited commit was counted with
``VARIANTS=base``.

Not run
=======

Coverage, mutants, gate simulation, equivalence, placement, routing, timing and
sign-off were not run on the edited RTL. The input word edit lets ``int_valid``
from ``frame_ctrl`` decide the filter's advance directly, and its timing is
unchecked. Verilator's lint with ``-Wall`` gives two new width warnings in
``gf_sender``, whose slot counters stay two bits wide for two entries.
