=====================================================================
r42: the top's last repair stage on joined routes, in two passes
=====================================================================

Purpose
=======

r41 left the top at -0.208 ns of setup because the last repair stage's setup
repair stopped on RSZ-0074 (``r41_counter_relayout.rst``). r42 finds the cause,
mends the stage and signs the top off on r41's build folder: only the last repair
stage and the GDS were made again, by their content stamps. The design files are
those of commit cc38230, which adds the NWell step below to cbf2bb2. These
commands were run on the build:

  make cabrera_hist
  signoff run signoff/cabrera_hist.toml --record
  make scan-sim reset-sim spare-fit flat-timing
  make offset-table RUN=r42
  make spice-offsets RUN=r42
  make antenna-joined
  make views
  make pictures

The partition's database is r41's. Its whole sign-off run with ``--record`` was
made again in this run's first ``make signoff RUN=r42 SIGNOFF_FLAGS=--record``,
before the stage changes below were complete, and passed (714 s); that
``make signoff`` was stopped once the top's partial slack read -0.022 ns.

Cause of RSZ-0074
=================

OpenROAD's global router builds its routes of routed nets from the database's
saved guides. The detailed router's guide updates (``-save_guide_updates``) leave
each guide on one layer, so the routes read back had no via between layers
(``grt::write_segments`` lists only same-layer segments). The resizer builds its
buffer trees from those routes: it found loads cut off from their drivers and
stopped (RSZ-0074), or built no tree and skipped the driver (RSZ-0075). The
warnings stood in the repair rounds of every earlier top build: their setup
repair could not buffer the drivers it warned about.

``flow/route_segments.py`` now takes the router's segments and pin grid
positions and writes segments that ``grt::read_segments`` accepts: via stacks at
each gcell point of a route and at each pin, and bridges where a pin's gcell lies
outside its net's guides (6,843 nets of 35,657, 7,172 bridges on the antenna
stage's result). The guides' check of r41 and its dont_touch list went.
``make route-segments-cases`` runs the script on written cases in CI and sees it
refuse a diagonal segment.

Trials
======

All on r41's antenna-stage database, 8 threads:

=========================================  =======================  ============================
Trial                                      Stage's own report       Sign-off's extraction
=========================================  =======================  ============================
r41, repair stopped                        -0.208 ns                -0.208 ns
one pass on joined routes                  -0.058 ns, hold -0.001   -0.058 ns, hold +0.024
two passes in one session (note 1)         +0.310 ns, hold +0.012   -0.022 ns, one endpoint
two passes as two stages                   -0.026 ns                not run
two stages, weak drivers buffered (r42)    +0.101 ns, hold -0.001   +0.101 ns, hold +0.024
=========================================  =======================  ============================

Note 1: the second pass repaired on the stage's own extraction of the first
pass, read back in the same session.

The one-session trial's own report and sign-off disagreed by 0.33 ns; the cause
was not found, so each pass now reads sign-off's extraction of the stage before
it (``6_final1``, then ``6_final``). With that, the second pass's repair ended
at +0.028 ns on its estimate and the routes read -0.026 ns: each path still under
0.1 ns held a gate of one drive strength driving a long wire, which the repair
neither sized nor buffered::

   u_filter/_14823_/Y  sg13g2_o21ai_1  73 fF  1.11 ns slew  before u_filter/narrow_x[9]
   u_filter/_15605_/X  sg13g2_xor2_1   53 fF  0.70 ns       before u_window_b/history[0][16]
   u_filter/_15897_/Y  sg13g2_xnor2_1  101 fF 1.32 ns       before u_window_a/history[0][15]

The stage now gives each such gate (over 0.5 ns of slew on a path under 0.1 ns,
no larger size in the library) an ``sg13g2_buf_4`` beside it for its loads, after
the setup repair. Put before the repair, the inserted buffers left the repair
with no route tree for any driver (RSZ-0075 on all of them) in a trial. The first
pass buffered six gates and sign-off's extraction of its result read +0.037 ns
of setup and +0.024 ns of hold; the second pass found none and repaired one cell.

DRC beside LB0
==============

The first whole top run of r42 (design files of cbf2bb2) passed every check but
DRC, which found one NW.b1 place (1.8 um of PWell between NWells of different
nets) at (3,144.23, 1,401.56) um, between ``u_filter/g_phase[2].u_gate/u_cell``
(``sg13g2_slgcp_1``) and LB0's left edge. The cell stood there in the antenna
stage's database already, so r41's layout had the same place; r41 ran no DRC on
the top. Rows end 2.08 um from the SRAM. The kit's cell GDS draws most cells'
NWell 0.24 um past their outline, which leaves 1.84 um; ``sg13g2_slgcp_1``
draws 0.30 um on both sides, ``sg13g2_dlhq_1`` 0.25 and 0.30,
``sg13g2_o21ai_1`` 0.29 on its right and ``sg13g2_nor2b_1`` and ``_2`` 0.27 on
their left. Each pass of the last stage now puts a placement blockage over the
row's end in front of such a cell within 2.6 um of a macro's facing edge, and
legalizes and routes it again; in r42 that moved the clock gate 22.7 um north.
Slack, hold, power and the record of that first run: setup +0.101 ns, hold
+0.024 ns, 106.76 mW.

Results
=======

The results are listed in the following table.

======================  ==========================================================
Check                   Result
======================  ==========================================================
cabrera_hist sign-off   SIGNOFF PASS with ``--record`` (30 checks, DRC with the
                        kit's extra rules in 3,280 s): setup +0.101 ns, hold
                        +0.024 ns, 106.76 mW, cell area 592,930 µm², wire
                        3,204,000 µm, die 9,982,700 µm² (``r42_signoff.txt``)
scan-sim                PASS
reset-sim               PASS
spare-fit               PASS
flat-timing             PASS: setup +0.101 ns (``u_filter/cycle[1]`` into
                        ``u_window_ip/sum[25]``, slow), hold +0.011 ns
                        (``scan_in[17]`` into a scan input, fast), +0.024 ns top
                        to top, +0.053 ns inside a partition; register spread
                        0.589 ns slow, 0.403 ns fast; insertion 4.674 ns slow;
                        hold buffers 1.09% of cell area (top 2.73%, partition
                        0.34%)
offset-table            PASS: banks -1.069 to -1.061 ns and line buffers -2.046
                        to -2.044 ns at the slow corner, -0.428 to -0.426 ns and
                        -0.911 to -0.910 ns at the fast corner
spice-offsets           PASS at both corners: by SPICE the banks lie at -1.012
                        to -1.004 ns and the line buffers at -1.938 to -1.937 ns
                        (slow), -0.409 to -0.408 ns and -0.889 to -0.888 ns
                        (fast)
antenna-joined          FAIL: 17 gate places over 200, r41's 16 (529.3 now
                        523.9) and 469.7 at a top gate in the band at (820.9,
                        1,234.8) µm; the open item in ``signoff/pending``
views                   PASS, both levels' views in ``build/views``
======================  ==========================================================

The top's routed picture is ``doc/images/r42_cabrera_hist_routed.png`` (``make
pictures``).

Not checked
===========

No ``--release`` run was made. r42 was not repeated from an empty build folder:
the partition and the top's stages up to the antenna stage are r41's, by their
content stamps.
