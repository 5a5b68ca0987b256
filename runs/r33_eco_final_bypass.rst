===============================================================
r33: last repair stage with bypass delay cells and diode slews
===============================================================

Purpose
=======

r32's top missed two slews on one bypass input net, and its flat timing missed
hold by up to 0.046 ns at five bypass inputs whose ports the last repair stage
(``flow/cabrera_hist/eco_final.tcl``) had buffered. r33 reruns that stage alone on
r32's antenna-stage database and sign-off extraction, into a scratch folder, with
two changes:

- a diode's slew miss is left to the gate beside it, and a repeater for a far load
  also takes the diodes within 20 µm of that load;
- after the port buffers, the bypass inputs get delay cells beside their registers
  against a minimum budget 0.080 ns lower, as the repair rounds give them.

Result
======

The figures in the following table are the stage's own final report on its
extraction, scaled by 1.12 as sign-off scales the slow corner. In r32 that report
matched sign-off's setup slack and slew misses exactly.

=================================  ===========  ===========
Item                               r32          r33
=================================  ===========  ===========
setup WNS, slow (ns)               -0.039       -0.056
hold WNS, fast (ns)                +0.029       +0.030
slew misses                        2            0
bypass delay cells                 0            26
cells added or resized             213          215
=================================  ===========  ===========

The slews are gone. The one setup endpoint, ``u_filter/wide_y[17]`` from
``u_filter/cycle[0]``, lost 0.017 ns to the reroute. That path has stayed short by
0.04 to 0.06 ns across both runs, and it needs its own fix.

Not checked
===========

No sign-off run and no flat timing were made on r33's database, so the bypass hold
margin across the hierarchy is not measured. The delay cells follow the rounds'
rule, which met flat hold from r20 to r29. The stage's reads of its own extraction
miss 13 parasitic records of a cloned clock gate (``clone_1_u_filter/u_gate_column``,
STA-1650), as r32's did.
