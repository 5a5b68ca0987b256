======================================
r09: the top's register tree and gates
======================================

The first trees of the top were built on the placed top of the strip floorplan
(section 7.2 of the specification) with the netlist before the filter's operand
registers, the line buffers', partitions' and forwarding inverter's clock pins off
the port net, and measured at the slow corner with placement parasitics. Each row
is one clock_tree_synthesis of the same placed database; the figures are the
clk_core register arrivals from the port, before any delay on the trunk.

==================================================  ==========  ==========  ==========  ===========
Tree                                                Mean (ns)   Min (ns)    Max (ns)    Clock cells
==================================================  ==========  ==========  ==========  ===========
buf_4 and buf_8 every 100 um, clusters of 8/60 um   4.766       4.074       5.703       n/a
buf_8 and buf_16 every 200 um                       3.660       2.987       4.527       1,173
the same with -balance_levels                       3.660       2.987       4.527       1,173
buf_4 to buf_16 every 400 um, clusters 8/100 um     2.779       2.234       3.553       1,039
the same with -no_insertion_delay                   2.075       1.196       2.826       1,026
==================================================  ==========  ==========  ==========  ===========

The first row is the partition's setting. Its clock path to the latest register
held up to 25 stages, ten of them the builder's own delay buffers (``delaybuf_*``)
that balance the 51 clock gates' tree against the free registers'. The band is
6 mm wide and 0.4 mm high, so strong buffers far apart shorten the tree most.

Grouped by the clock gate above them, the registers of one gate land within 0.05 to
0.5 ns of each other, but the gates themselves spread over 1.2 ns, and the free
registers by 0.6 ns. The spread is therefore set by the gates' own tree, not by the
clusters. flow/cabrera_hist/cts.tcl now builds the fourth row's tree without the
builder's balancing and then balances the groups itself (``balance_gates`` in
flow/clock_branch.tcl): each group of registers behind one gate, or of free
registers behind one net of the gates' tree, gets buffers at its entry pin until its
mean meets the latest group's, a gate never more than the least need of the groups
below it. On the same database it added 556 buffers and left the top's registers
between 3.712 and 4.656 ns (mean 3.942 ns) once the trunk delay that meets the
partitions was in.

Two traps were met on the way. The tree builder crashes (signal 11 in
``separateMacroRegSinks``) on a clock pin cut from the database with
``dbITerm::disconnect`` at the top, and on the forwarding inverter of clk_pix; the
timer's ``disconnect_pin`` serves, and the inverter is hung on the nearest leaf net of
the finished pixel tree. Inserted buffers take the hierarchy's prefix in their
names, so a search for them matches ``*clock_balance_*``.

The line buffers' branch from the top's trunk takes about 0.8 ns, while the balanced
register tree took 2.5 ns on this database and up to 3.2 ns on the main top after
the placement changes of r10, so LB0 and LB1 landed 1.39, 1.69, 1.85 and 2.05 ns
ahead of the top's mean in four runs, without any delay of their own. Their plan is
set to -2.0 ns with that reason (specification section 8); the partitions' banks
keep -1.0 ns.
