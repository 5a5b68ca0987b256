=====================================================
r19: the register move through routing and sign-off
=====================================================

r19 took r18's register move (commit 4753df9) through the clock tree, routing,
both repair rounds and the antenna stage, and judged the result with sign-off.
Each step below names the figures that decided it.

Routing and the rounds
======================

The flow's own figures (slow corner setup, fast corner hold, in ns):

=================================  ==================  ==================
Stage                              dc65944 (r18 base)  r19
=================================  ==================  ==================
placement, after repair            -0.016              +0.019
global route, after repair         -0.385 (TNS -4.52)  -0.379 (TNS -3.29)
detailed route (own extraction)    -0.493 (TNS -1.11)  -0.482 (TNS -0.59)
=================================  ==================  ==================

At detailed route the committed flow's worst endpoints were
``covariance_magnitude[28]`` (-0.49), ``u_sender/frame_done`` (-0.41) and
``wide_y[12]`` (-0.21); after the move only ``frame_done`` (-0.48) stays below
-0.1, a path that the first round repairs.

The rounds, against sign-off's extraction of the stage before each:

    eco1_before: setup WNS -1.115 TNS -9.429 (slow), hold WNS -0.188 (slow) -0.116 (fast)
    Clock stray-sink buffers: 12
    [INFO RSZ-0032] Inserted 127 hold buffers.
    eco2_before: setup WNS -1.007 TNS -12.683 (slow), hold WNS 0.130 (slow) -0.054 (fast)
    [INFO RSZ-0032] Inserted 68 hold buffers.
    eco2: setup WNS 0.459 TNS 0.000 (slow), hold WNS 0.169 (slow) 0.051 (fast)

The twelve leaf buffers include the new case of registers hung on a branch net
above the leaves: ``u_filter/mean_slope_negative`` (772 um from the level-3
buffer of ``clk_phase[0]``), ``value[9]``, ``level[0]`` and three window
registers.

A hold margin of 0.1 ns, tried first for flat timing's sake (see below), found
289 hold endpoints in the first round and put in 283 hold buffers, most on the
bypass inputs in the corridor; the round's detailed route still had 185 to 302
violations after 52 iterations and was stopped. The margin stays at 0.05 ns.

Sign-off's timing of the second round's result (``signoff run
signoff/cabrera_hist.toml -D stage=6_eco2 --only
parasitics,slack,clocks,electrical``):

    PASS  parasitics   3 of 3 items passed, 45 s
    PASS  electrical   19 of 19 items passed, 45 s
    FAIL  slack        30 of 31 items passed, 45 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
            cabrera_hist:slack:setup/func/slow_1p08V_125C: remove the row
    FAIL  clocks       22 of 23 items passed, 94 s
            fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row
            cabrera_hist:clocks:slew/*/typ_1p20V_25C: remove the row
    figures: period_ns=8.51 setup_slack_ns=0.11653 hold_slack_ns=0.041753

Setup went from -0.167 ns (r17) to +0.117 ns and the clock pin slew class
closed, so both rows left ``signoff/pending`` (commit ccfa3ca).

The antenna stage
=================

The stage found 15 nets and 21 marked gate pins and put a diode beside each. One
net kept its ratio: the bypass input into ``u_byp/stage1_q[43]`` runs 1.3 mm up
the corridor on Metal2 from its port buffer, and with four diodes at its gate
``check_antennas`` still read 1,158 against 200. A repeater half way along it
(commit ccfa3ca) took the check to 0 nets.

The first whole run of ccfa3ca (``make signoff``, stopped once this showed)
failed one item:

    FAIL  electrical   17 of 19 items passed, 156 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_filter/u_lb1/u_mem/A_DIN[15] 0.62 ns (at most 0.5952)

LB1's ``A_DIN[15]`` is driven by a ``buf_1`` 466 um away that the second round's
last slew repair had added after its landing cells were set; the stage's
detailed routes then moved that net's wire. The stage now extracts its own
result and gives each SRAM input over 80% of the limit a buffer beside its pin
(one, ``A_DIN[15]`` at 0.562 ns by the flow's extraction), and routes those nets
again.

Whole runs
==========

Commit 79edd29, in clean clones whose ``build/`` held the databases above (the
content stamps reran nothing: ``make hist_quad`` 2 s, ``make cabrera_hist`` 4 s).

- Partition, whole run in ``make signoff``: SIGNOFF PASS, 29 checks, setup
  +0.574 ns, hold +0.045 ns (``build/signoff_logs/signoff_hist_quad.log``).
- Partition, ``--release``: SIGNOFF PASS, 30 checks
  (``runs/r19_hist_quad_release.txt``).
- Top, whole run in ``make signoff`` and a ``--release`` run beside it: both
  SIGNOFF FAIL, on items that the top's database does not decide. The top's run
  began while the partition's run, started beside it, had emptied
  ``build/signoff/hist_quad``:

      FAIL  levels       0 of 1 items passed, 0 s
              fail hist_quad: no run of its own has judged this GDS; see 'signoff help levels'
      ERROR lvs          11 of 12 items passed, 900 s
              error inside/hist_quad: nothing shows that this macro is clean: give its SPICE
              as netlist, or give its gds and sign that off first

  and with no partition verdict its power left out the partitions (41.97 mW
  against r17's 103.99), which the release run's record check refused
  (``fail power_mw: 41.968, recorded as 103.99``, and the recorded setup figure
  of r17). Four sign-off runs at once also ran the machine out of memory, and
  the kernel ended one of the plain run's DRC processes (``klayout exited with
  -9``); the release run's DRC passed. Every other check passed in both runs
  (setup +0.1165 ns, hold +0.0364 ns, clocks, electrical, antenna, routing,
  IR, crossings, equivalence, gate simulation, bench, coverage, mutants).
  ``scripts/full_signoff.sh`` now starts the top's run after the partition's
  has ended (commit cc1ae16).

- Top, whole run alone with ``--record`` after the partition's run had passed
  (``runs/r19_cabrera_hist_signoff.txt``): LVS passed (11 of 11), the levels
  check found the partition's verdict and each ``hist_quad`` counted with its
  15.5 mW, and every other check but DRC had passed when the record was copied;
  DRC had run for an hour and not ended. The run has no verdict in this record.

Own checks (``runs/r19_checks.txt``) on that run's extraction: scan simulation
(24 chains) and reset simulation pass, the offset table passes
(``doc/offset_table.rst``), and flat timing passes setup (+0.116 ns), spread
(0.653 ns slow) and insertion (4.644 ns slow) and misses hold at the fast corner
by 0.021 ns on two bypass inputs (``signoff/pending``). ``make views`` was not run.
