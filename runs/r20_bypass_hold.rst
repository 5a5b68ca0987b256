=======================================================
r20: hold margin on the bypass inputs for flat timing
=======================================================

r19 left one own check failing: flat timing across the hierarchy
(``make flat-timing``) missed hold at the fast corner by 0.021 ns on
``byp_in[33]`` and by 0.002 ns on ``byp_in[50]``, in both modes, while the top's
sign-off met hold (+0.036 ns on ``byp_in[33]``). Flat timing counts the port
budgets from the mean register arrival of the whole hierarchy (1.720 ns, fast),
sign-off from the top's own registers (1.779 ns); the 0.059 ns between them is
the whole miss. The bypass inputs reach only the top's registers, and their
first registers are clocked late: in sign-off's hold report of r19,
``u_byp/stage1_q[33]`` captures at 1.927 ns against the budget's reference
register at 1.690 ns. r20 gives those paths 0.08 ns more hold margin in the
repair rounds (the 0.059 ns and 0.02 ns for the antenna stage's later
reroutes), with the SDC's budget unchanged. Each trial below reran the two
repair rounds, the antenna stage and the GDS from r19's routed database
(content stamps: nothing before the first round changed).

Trial a: a tighter budget for hold repair (commit 41a6c7d)
============================================================

The rounds lowered the bypass inputs' minimum input delay by 0.08 ns for
``repair_timing -hold`` and put it back after. Hold repair then found 168
endpoints (r19: 126) and inserted 170 cells (r19: 127). It puts its cells at the
driver, which for a bypass input is the input buffer at the corridor's south
mouth or the wire buffer at its north end, and the corridor between
``u_quad1`` and ``u_quad2`` is 40 um wide. The first round's detailed route did
not converge (the router's own lines)::

    Number of violations = 4147. 534. 486. 257. 252. 251. 251. 250. 247. 240.
    239. 235. 232. 226. 223. 221. 221. 1064. 802. 563.

It was stopped after 20 passes. r19's first trial of a wider margin (0.1 ns on
every endpoint, 283 hold cells) had failed the same way.

Trial b: delay cells beside the bypass registers (commit e2f116c)
=================================================================

After hold repair at the SDC's budget, each bypass port path under 0.05 ns of
slack against the tighter budget got one delay cell at its register's D pin,
placed beside the register in the band north of the corridor
(``delay_at_registers`` in ``flow/eco_fixes.tcl``). The rounds' detailed
routes converged (first round: 4073, 318, 263, 0 violations), with 43 and 17
such cells. Sign-off's slack, clocks, electrical and antenna checks on the
result (``--only``, its own folder):

    PASS  slack        30 of 30 items passed
    PASS  clocks       22 of 22 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 2 pins over; worst edge_diode_82/A 2.982 ns (at most 2.507), u_byp/hold18222/A 2.982 ns (at most 2.507)
    figures: period_ns=8.51 setup_slack_ns=0.12862 hold_slack_ns=0.049092

``u_byp/hold18222`` is a cell of the second round's hold repair on the net of
``byp_in[3]`` itself, 760 um up the corridor. The detailed router detoured that
net to 0.96 pF (331 wire segments), and the round could not see it: a net that
the round changes has no wire in its timing until it is extracted again. The
same blindness had already made the first round insert a second cell on 21
ports in the trial's first form, and in this form left one cell per port.

Trial c: the register delays ahead of hold repair (commit feb8856)
==================================================================

The register delays now come before hold repair, which then finds the bypass
paths met and puts no cell on a bypass port's net in the corridor. A path takes
cells until the round's own timing meets the margin, at most three, sized from
the slack before each, and none while its setup slack is under 1.5 ns.

The rounds' own lines, against sign-off's extraction of the stage before each
(r19's in brackets)::

    Hold cells behind input ports: 42                      (42)
    Register delays: 81
    [INFO RSZ-0032] Inserted 109 hold buffers.             (127)
    eco1: setup WNS -0.585 TNS -4.080 (slow), hold WNS 0.167 (slow) -0.014 (fast)
    eco2_before: setup WNS -1.012 TNS -12.807 (slow), hold WNS 0.157 (slow) -0.005 (fast)
    Hold cells behind input ports: 42                      (60)
    Register delays: 12
    [INFO RSZ-0032] Inserted 50 hold buffers.              (68)
    eco2: setup WNS 0.387 TNS 0.000 (slow), hold WNS 0.203 (slow) 0.036 (fast)

Detailed routes converged in both rounds (first: 3492, 315, 260, 0 violations;
second: 758, 80, 60, 0). Of the 81 first-round cells, 49 are dlygate4sd1, 24
sd2 and 8 sd3, on 60 ports, 21 of them with two; no path was left out for
setup. Hold repair put 18 fewer cells in the first round and 18 fewer in the
second than in r19. The antenna stage then put 29 diodes on 24 nets, and
left no antenna net and no line-buffer input over its bound.

Sign-off's checks on the result, before the whole run (``--only``, own folder)::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       22 of 22 items passed
    figures: period_ns=8.51 setup_slack_ns=0.037698 hold_slack_ns=0.050527

Flat timing on that extraction and the partition's: every session passes
(``FLAT PASS`` at slow and fast, func and shift). Hold at the fast corner is
+0.045 ns (inside a partition, as alone), and the bypass inputs' worst is
+0.052 ns (``byp_in[78]``), against -0.021 ns in r19. Setup is +0.038 ns on
r19's worst path (``u_filter/covariance[2]`` into ``covariance_magnitude[30]``,
+0.117 ns in r19): the rounds' reroutes moved it, and the bypass cells are not
on it.

=========================================  ==============  ==============
Figure (flat unless named)                 r19             r20
=========================================  ==============  ==============
setup, slow                                +0.116 ns       +0.038 ns
hold, fast                                 -0.021 ns       +0.045 ns
bypass inputs' hold, fast                  -0.021 ns       +0.052 ns
top setup, sign-off                        +0.117 ns       +0.038 ns
top hold, sign-off                         +0.036 ns       +0.051 ns
register spread, slow / fast               0.653 / 0.339   0.652 / 0.354
insertion delay, slow / fast               4.644 / 2.061   4.645 / 2.076
line buffers' offset, slow                 -2.014/-2.013   -2.017/-2.016
hold buffers, top                          854, 2.38%      929, 2.56%
hold buffers, hierarchy                    1,070, 0.93%    1,145, 0.99%
=========================================  ==============  ==============

The top's count of hold buffers includes the bypass delay cells, which the
flat script counts by their ``hold`` names.

The whole runs (r20, then r21)
==============================

``make signoff RUN=r20`` on that build (``runs/r20_make_signoff.txt``): the
partition's whole run passed, and so did its ``--release`` run after it
(``runs/r20_hist_quad_release.txt``). The top's whole run failed one check, and
was stopped during DRC::

    FAIL  routing      5 of 9 items passed, 702 s
            fail rules/Min_Area/Metal2: 9025 in .../routing/violations.txt: _04_ at 886.080 1241.520 um, ...
            fail rules/Min_Area/Metal3: 582 in ...
            fail rules/Min_Area/Metal4: 330 in ...
            fail rules/NS_Metal/Metal2: 1 in ...: net15268 at 5384.210 1224.050 um
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The antenna stage extracts its result to find line-buffer inputs over 80% of
their slew limit. In r19 it found one and routed again, which put the router's
minimum-area patches back; in r20 it found none, and wrote the database as the
extraction had left it, without patches. The stage now writes the database
before its extraction, and again only after a landing's detailed route (commit
f1356e2). Run r21 is ``make signoff`` on that commit: it reran the antenna
stage and the GDS from r20's second round (content stamps), then both whole
runs and the own checks.

``make signoff RUN=r21`` (``runs/r21_make_signoff.txt``) reran only the antenna
stage and the GDS (``stamps/6_final: inputs changed``, ``stamps/final: inputs
changed``), then ended ``FULL SIGNOFF PASS (r21)``: both whole runs passed, the
top's DRC with the kit's extra rules included (4,417 s), and so did flat timing,
the offset table, scan and reset simulation and the views. The antenna stage
now found no line-buffer input to land and kept the database that it wrote
before its extraction. The top's figures::

    figures: ... cell_area_um2=5.8515e+05 wire_length_um=3.1686e+06 power_mw=103.99 period_ns=8.51
             setup_slack_ns=0.037698 hold_slack_ns=0.050527 ...
    SIGNOFF PASS cabrera_hist: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing and the offset table gave the same figures as on r20's extraction
above. Both levels' ``--release`` runs followed (``runs/r21_hist_quad_release.txt``,
``runs/r21_cabrera_hist_release.txt``).
