====================================================================
r32: spare cells, line-buffer input landing and antenna follow-ups
====================================================================

Purpose
=======

r32 builds both levels with the spare cell clusters (specification section 7.5)
and the antenna changes aimed at r29's six gate places over the ratio in ``make
antenna-joined``. The partition was built from its placement stage and the top
from its floorplan (the partition's views changed), on design files of commit
ac468fc. The build folder held r29's synthesis and floorplan stages by their
content stamps. Each check of ``make signoff`` was run as its own command on that
build, not through ``make signoff``:

  signoff run signoff/hist_quad.toml
  signoff run signoff/cabrera_hist.toml
  make antenna-joined scan-sim reset-sim flat-timing spice-offsets spare-fit
  make offset-table RUN=r32

Changes under test
==================

- ``flow/spare_cells.tcl``: 8 clusters in the partition and 25 at the top, 18
  spare cells and 6 ties each, placed after global placement.
- The top's placement stage buffers each logic-driven line-buffer input beside its
  pin (107 buffers).
- ``follow_edge_diodes`` gives every gate on a port net or a partition output net
  a diode within 20 µm (the rounds and ``eco_final.tcl``).
- The antenna stage's closing passes and ``eco_final.tcl`` put a diode at every
  gate over 90% of OpenROAD's cumulative limit. On r29's final database OpenROAD
  read 199.82, 199.62 and 198.01 at the three standard cells that the kit deck's
  joined count put at 203.7, 200.1 and 204.2.
- ``eco_final.tcl`` puts a buffer at the pin of each port that drives a far load
  directly. Its first try stopped on 140 overlapping diodes, which the stage had
  moved after its lock of unchanged cells; the diodes are now legalized with the
  new cells.
- The second ``repair_design`` of each repair round is gone (it changed nothing in
  r29).

Results
=======

The partition passes. The top and four own checks fail, as listed in the
following table.

======================  ==========================================================
Check                   Result
======================  ==========================================================
hist_quad sign-off      SIGNOFF PASS, setup +0.716 ns, hold +0.046 ns
cabrera_hist sign-off   FAIL on slack (setup -0.039 ns, ``u_filter/cycle[0]`` to
                        ``u_filter/wide_y[17]``), electrical (two slews on one
                        bypass input net, 2.791 and 2.522 ns against 2.507) and
                        record (cell area +3.2%, power 107.88 mW, wire +2.8%
                        against r29's record). Hold +0.010 ns, IR 0.232%, clock
                        slew 99.0 ps, DRC and LVS clean
scan-sim                PASS, 24 chains (partition 756 and 757, top 635 and 636)
reset-sim               PASS
antenna-joined          FAIL, 7 gate places at 5 cells, worst 2,813.1
flat-timing             FAIL, register spread 0.969 ns against 0.8, hold -0.046 ns
                        at five bypass inputs, setup -0.039 ns (as the top)
offset-table            FAIL on the spread alone; banks -1.009 to -1.004 ns and
                        line buffers -2.029 to -2.027 ns at the slow corner
spice-offsets           FAIL at the fast corner: the whole-path comparison deck of
                        ``u_filter/wide_x[3]`` stopped on a singular matrix. At the
                        slow corner every offset lies in its window (banks -0.964
                        to -0.958 ns, line buffers -1.915 to -1.911 ns)
spare-fit               PASS, 1.53 times the example's cells
======================  ==========================================================

The spare pools came out as planned: 144 spare cells and 48 ties in the partition,
450 and 150 at the top. The partition's utilization after placement is 51.6%.

Diagnosis
=========

Antenna places. Six of the seven are inside the partitions, behind their input
pins: the clk_core root buffer ``clock_register_delay_18051`` in ``u_quad3``
(2,813.1, Metal3 only), the hold cell ``u_readout/hold8101`` on ``rdo_cmd_op[0]``
in ``u_quad2`` (1,280.8, two places) and the input buffer ``input8109`` on
``cfg_addr[1]`` (546.3 in ``u_quad0``, two places, and 200.9 in ``u_quad2``).
Their own diodes stand 30 to 74 µm away, where the partition's legalizer found room
in the north mouth. r29's partition (built in r23) passed at these pins by its
placement alone. All three pins lie on Metal2 in the partition's abstract. The top
puts a diode beside each partition input pin of a signal net only, so
``clk_core`` has none, and for the other two the top's router chooses the layer
that joins its diode to the pin. The seventh is the top's hold cell ``hold16865`` on ``cfg_rdata[15]``
from ``u_quad0`` (501.2 from Metal2 up): its diode stands 7 µm away, and the
router joined it above Metal2 all the same. A diode beside a gate is therefore no
cure where the router chooses the layer. The gate that sees a long wire must have
a driver close by instead: the partition's input buffers beside their pins, and
at the top no hold cell on a partition output net ahead of the landing cell.

Register spread. ``u_filter/u_window_ip/history[0][23]`` arrives at 4.697 ns, 0.33
ns after the next register. It stands at x = 2,509 µm, 1.25 mm west of its gated
clock tree (``u_filter/clk_push_product``), and the rounds' far-sink step gave it
a leaf buffer of its own at the end of that distance.

Bypass inputs. ``eco_final.tcl``'s port buffers sharpen the slew on the 21 long
bypass nets, so the flat timing's hold, which measures the budget from the mean of
all levels' registers (0.059 ns earlier than the top's own), fails by up to 0.046
ns at five of them. The rounds handle the same difference with delay cells beside
the registers (``delay_at_registers``); ``eco_final.tcl`` does not yet. Its slew
repair also buffers a diode pin apart from the gate beside it, which left
``edge_diode_101`` at 2.791 ns.

Outcome
=======

Not landed as a release. The spare cells, the landing of the line-buffer inputs,
the near-limit diodes and the last stage's port buffers stay in the flow. The next
run needs the partition's input buffers beside their pins, the bypass delay cells
and a slew repair that treats a diode with its gate in ``eco_final.tcl``, a fix
for the far filter register's placement, and a whole-path deck in the SPICE check
that converges at the fast corner. ``signoff/pending`` lists the top's two failing
checks and the three failing own checks with these figures.

Not checked
===========

``make views`` was not run, since the top's run did not pass. No ``--release``
run was made. Both runs' check lines are in ``runs/r32_signoff.txt``, and the
top's routed picture in ``doc/images/r32_cabrera_hist_routed.png``.
