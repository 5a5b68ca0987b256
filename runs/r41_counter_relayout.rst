================================================================
r41: both levels laid out again with the partition counter flags
================================================================

Purpose
=======

The counter flags of commit e1c1900 change the partition's RTL (specification
section 2.6), so both levels were built again from synthesis on an empty build
folder. The top's last repair stage was run again three times on that build
while its handling of RSZ-0074 was written (below), so the databases are those of
the design files of commit b33753e. These commands were run on the build:

  make
  signoff run signoff/hist_quad.toml --record
  signoff run signoff/cabrera_hist.toml --only parasitics,electrical,slack,corners,clocks,placement,antenna,structure,grid,crossings,power,ir,routing,macros
  make scan-sim reset-sim spare-fit antenna-joined flat-timing
  make offset-table RUN=r41
  make spice-offsets RUN=r41

Changes under test
==================

- ``hist_quad``: a flag on each event in the skid buffer and in decode stage 1,
  lowered by a counter clear, so that DROPS counts only events that EVENTS counts
  (r40 runs the case in both benches).
- ``flow/hist_quad/floorplan.tcl`` keeps the core at the 312 rows of RTL freeze.
  The flags raise the netlist's planned cell area after scan and repair to
  306,332 µm², and the old derivation at 52% then gave 313 rows. A first build
  with that outline (1,488.96 x 1,190.70 µm) failed the partition's goals check
  on its die area, 1,772,900 µm² against the locked 1,767,300. Over 312 rows the
  netlist plans 52.03%.
- The top's repair rounds, antenna stage and last stage replace every net whose
  global-route guides leave its pins' box by over 300 µm with a new net of the
  same name and route it again (``reroute_detours`` in ``flow/eco_fixes.tcl``).

Detoured nets
=============

Without the reroute, the first round left 11 nets 7.4 to 8.0 mm long between pins
about 1 mm apart: the register file's drivers of ``cfg_wdata`` toward ``u_quad2``
and ``u_quad3`` and two ``u_frame`` nets. Each ran west to the channel between
``u_quad0`` and ``u_quad1``, down to the south edge, east along it on Metal5 and
up the channel between ``u_quad2`` and ``u_quad3``, with about 2 pF::

   u_regs/cfg_wdata[26]$_DFF_P_/Q   0.755   5.015 ^
   place13633/X (sg13g2_buf_2)      1.040   6.055 ^
   place13632/X (sg13g2_buf_1)      0.892   6.947 ^
   place13631/X (sg13g2_buf_4)      0.817   7.764 ^   2.029 pF
   wire17678/X (sg13g2_buf_8)       6.109  13.873 ^
   u_quad3/cfg_wdata[26]                   14.223      slack -2.987

The round's incremental global route has no rip-up. It routes the round's changed
nets one after another, and the last of them found the band under the line
buffers taken by the others. Once the round is routed the band has room again:
a probe net between the same two points routed straight on the round's database,
while destroying the detoured nets' wires and routing them again changed nothing,
since the incremental route keeps the guides of a net it sees as unchanged. A
new net of the same name is routed. With the reroute, the 11 nets came out
0.8 to 1.8 mm long and the round's detailed route clean. The same run without it
ended the last stage at -0.196 ns.

The first version destroyed the replaced nets, and the round's second detailed
route stopped on signal 11 in ``dbNet::clearGuides``. With the replaced nets kept
(empty, until the stage writes its database) it stopped the same way; without
``-save_guide_updates`` on the second detailed route it ran through.

Last repair stage
=================

On the antenna stage's result sign-off's extraction read -0.208 ns of setup at
six filter endpoints. The last stage's setup repair then stopped on::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_filter/_15786_/Y' and net 'u_filter/_09421_' at grid (4129200, 1350000):
   found route to 1 pins, expected 2

The same driver gave RSZ-0075 warnings in the first round of every r41 build,
before any detour was rerouted. A check of the saved guides finds 119 nets whose
guides miss a pin, but not this one, and with those nets, this net and its driver
set dont_touch, and with the move sequence cut to unbuffering and sizing, the
repair stopped the same way on ``u_filter/_09517_``. The stage now runs the repair
again with sizing alone and goes on without setup repair if that stops too, which
is what happened. The cause in the saved guides is not found.

Results
=======

The results are listed in the following table.

======================  ==========================================================
Check                   Result
======================  ==========================================================
hist_quad sign-off      SIGNOFF PASS with ``--record``: setup +0.697 ns, hold
                        +0.053 ns, 15.56 mW, cell area 326,670 µm², die
                        1,488.96 x 1,186.92 µm
cabrera_hist sign-off   the checks listed above: FAIL on slack alone, setup
                        -0.208 ns (``u_filter/stage_group[0][26]`` to
                        ``u_filter/u_window_a/history[0][15]``, 6 endpoints);
                        hold +0.024 ns; electrical, clocks, IR, power (106.74 mW)
                        and routing pass; cell area 592,500 µm², wire
                        3,203,600 µm, die 9,982,700 µm²
scan-sim                PASS
reset-sim               PASS
spare-fit               PASS
flat-timing             FAIL on setup alone, -0.208 ns as the top. Register
                        spread 0.589 ns slow, 0.403 ns fast (r32: 0.969 ns);
                        hold +0.038 ns at the top, +0.053 ns inside a partition,
                        +0.076 ns on the bypass inputs (fast); insertion 4.673 ns
offset-table            PASS: banks -1.069 to -1.061 ns and line buffers -2.044
                        to -2.042 ns at the slow corner, -0.428 to -0.426 ns and
                        -0.910 ns at the fast corner
spice-offsets           PASS at both corners: by SPICE the banks lie at -1.012
                        to -1.004 ns and the line buffers at -1.935 ns (slow),
                        -0.409 to -0.408 ns and -0.889 to -0.887 ns (fast); the
                        whole-path decks converged at both corners
antenna-joined          FAIL: 16 gate places over 200 (r32: 7), 1,130.1 down to
                        205.5 at gates inside the partitions, 529.3 at a top gate
                        in the band, and 443.1 to 450.0 at eight places beside
                        the event ports in the south strip; not yet read net by
                        net
======================  ==========================================================

The register spread that failed r32 is back under its limit. No change was aimed
at it, so its margin rests on the placement as it came out.

The top's routed picture is ``doc/images/r41_cabrera_hist_routed.png`` (``make
pictures``). No net leaves the band through the channels or along the south edge.

Not checked
===========

The top's DRC, LVS, equivalence, gate simulation, bench, coverage, mutants, SDC
and RTL-level checks were not run on r41, nor its record or a ``--release`` run:
with the slack open the top cannot pass, and a whole run takes over an hour. ``make views``
was not run. Before the detour reroute, a first
top build on this folder read its rounds' extraction from another build folder
through the ``build`` link and was stopped, and a second ended its last stage at
-0.196 ns with eleven detoured nets.
