=====================================================================
r43: diodes joined low at both levels, both levels laid out again
=====================================================================

Purpose
=======

The kit's antenna rule, counted on the merged top GDS of fd8b566 (r42's
layout) with each diode or driver only at the metal levels that join it,
read ten nets over the limit of 200: 1,134 at ``u_quad0/cfg_addr[0]`` on
Metal3, 803 at ``u_quad2/rdo_cmd_op[0]``, 444 to 525 at hold cells on
partition output nets, 277 at ``u_quad2/cfg_addr[0]`` and 227 at
``u_quad1/rst_core_n`` on Metal4. Sign-off's antenna check and the kit's
deck as shipped count any diffusion on a net as protection at every level,
so both pass such a net. r43 places each diode where the router joins it on
the guarded gate's own low wire, adds a count of the same rule to the flow,
and lays both levels out again from an empty ``build/``. The design files
are those of commits d7839a3 and d78e32e. These commands were run, at the
thread counts of the Makefile (6 for the partition, 8 for the top):

  make all
  signoff run signoff/hist_quad.toml --record
  signoff run signoff/cabrera_hist.toml --record
  make antenna-joined
  make scan-sim reset-sim spare-fit
  make flat-timing
  make offset-table RUN=r43
  make spice-offsets RUN=r43
  make pictures
  make views

The partition was routed twice: its first layout failed sign-off's
electrical check alone (below), the routing stage was mended and the
partition rebuilt from that stage, and the top was then built from its
synthesis on the second partition.

Cause
=====

Every diode was dropped at its gate's origin and left to the legalizer. In
full rows the legalizer put it several microns away; in the partition's two
mouths between the bank SRAMs, which had no rows for about 230 µm from the
pins, up to 30 µm away. The router then joined the diode to the net on
Metal3 or Metal4, above the low wire that it should guard. OpenROAD's
detailed router also writes each segment and via as a wire path of its
own, so no count on the database can take the router's order as the order
of joining.

Changes
=======

- ``flow/landing_sites.tcl`` gives each diode the free site nearest its
  target point (the gate's input pin, or the partition pin), clear of
  macros, hard blockages, fixed cells, the gates being guarded and the
  diodes landed before. The diode is FIRM through the legalizer, which moves
  the movable cells that it covers.
- The partition's floorplan keeps three rows at the outer end of each mouth,
  under hard blockages until the routing stage opens them for one diode at
  each input pin. The routing stage also puts a diode on the site beside
  each gate that an input drives and at each logic-driven SRAM input (84, 78
  and 216 diodes).
- The top's routing stage puts a diode on the site beside each gate that an
  input port or a partition output drives (568), one beside each partition
  input pin (332) and one beside each logic-driven line-buffer input (107).
  The repair rounds' ``follow_edge_diodes`` takes a gate as guarded only by
  a diode in its own row within one site (393 diodes moved or added in the
  first round, 185 in the second); the antenna stage's diode passes land
  their diodes too.
- ``flow/joined_ratio.py`` counts the rule on the routed database with each
  diffusion taken only from the levels that join it (partition output pins
  count as no diffusion, the SRAM pins' own metal comes from the macro LEF),
  and ``flow/diode_passes.tcl`` gives every gate pin over 80% of the limit
  in that count a landed diode and routes again, twice at most. It runs at
  the end of the partition's routing stage (7 and then 3 diodes) and in each
  pass of the top's last repair stage (29 and then 3 diodes in the first
  pass, none in the second), after which no gate pin stood over 80%.

The partition's first layout read 0.6069 ns of slew at
``u_bank1/u_mem/A_DIN[22]`` against the SRAM's 0.5952 in sign-off's
electrical check: the pin's new diode and the wire to it were added to a net
that ``u_ctrl1/_710_`` (``sg13g2_a21oi_1``) drives over about 80 µm. The
repair at global route now starts with ``repair_design -slew_margin 20
-cap_margin 20`` (28 nets repaired, 9 buffers), and the second layout
passed.

In one trial of the top's routing stage on the first partition's views,
the first global route ended with 3 overflows in three gcells under LB0's
west corner, on Metal3 and Metal5, and the route after the repair with none.
That first route only feeds the repair, so it may now keep overflows; the
route after the repair must still end with none. In r43 both ended with
none.

Results
=======

The results are listed in the following table.

======================  ==========================================================
Check                   Result
======================  ==========================================================
hist_quad sign-off      SIGNOFF PASS with ``--record`` (29 checks): setup
                        +0.727 ns, hold +0.050 ns, 15.58 mW, cell area
                        328,540 µm² (``r43_signoff.txt``)
cabrera_hist sign-off   SIGNOFF PASS with ``--record`` (30 checks, DRC with the
                        kit's extra rules in 2,780 s): setup +0.128 ns, hold
                        +0.035 ns, 109.35 mW, cell area 603,670 µm², wire
                        3,374,300 µm, die 9,982,700 µm² (``r43_signoff.txt``)
antenna-joined          PASS: the kit's deck with each diode counted only where
                        joined reports no item on the merged top GDS (10
                        minutes at 8 threads)
scan-sim                PASS
reset-sim               PASS
spare-fit               PASS
flat-timing             FAIL on three items, listed below; hold passes at every
                        corner (+0.023 ns at ``scan_in[17]``, fast; +0.035 ns
                        top to top; +0.050 ns inside a partition)
offset-table            FAIL on the register spread and insertion delay, which
                        it reads from flat timing; the offsets are within their
                        windows: banks -1.045 to -1.037 ns and line buffers
                        -2.006 to -2.004 ns at the slow corner, -0.419 to
                        -0.414 ns and -0.899 ns at the fast corner
spice-offsets           FAIL: the fast corner's whole-path deck of
                        ``u_filter/column_a[14]`` ends in a singular matrix; at
                        the slow corner every offset is within its window (banks
                        -0.991 to -0.979 ns, line buffers -1.893 to -1.892 ns by
                        SPICE) and the same register's clock arrives at 5.505 ns
                        by the stages, 5.377 ns in one deck
views                   PASS, both levels' views in ``build/views``
======================  ==========================================================

Misses
======

The relayout moved the top's placement, since the partition's new views
entered it, and ``make flat-timing`` now fails where r42 passed:

- Register spread 1.722 ns at the slow corner and 1.151 ns at the fast one,
  against 0.800 ns; insertion delay 5.965 ns at the slow corner, against
  5.100 ns. The latest register is ``u_filter/column_a[14]`` (5.681 ns, slow).
  The tree of ``u_filter/clk_column`` has all its level-5 buffers between
  x = 1,332 and 2,418 µm, while some of its registers lie at x = 3,900 to
  4,700 µm under LB1. The repair rounds gave those registers leaf buffers of
  their own (``clock_stray_*``), and ``clkbuf_5_16_0_u_filter/clk_column``
  at x = 2,394 µm drives two of them at x = 4,457 and 4,674 µm over 0.678 pF,
  which costs 1.438 ns at the slow corner. Sign-off's clocks check, which
  judges the top's port registers and clock-pin slew, passes.
- Setup -0.134 ns at the slow corner from ``u_core_reset/rst_n_out`` into
  ``u_quad0/u_evt_in/evt_ready``: the reset reaches the partition pin
  through eight buffers that the placement stage built, with slews up to
  0.937 ns (``place14374``, ``sg13g2_buf_2`` on 0.296 pF), 7.1 ns after the
  launch. Sign-off times that path against the partition's Liberty view and
  passes it.

No repair of these was run in r43. The far-sink step of the repair rounds
gives such registers a leaf buffer at the end of the long wire, as in r32
(``r32_spares_antenna.rst``), and r41 noted that the spread's margin rests on
the placement as it comes out. The path into ``u_filter/column_a[14]`` now
holds two hold delay cells (``hold18256``, ``hold18257``, 0.65 and 0.81 ns)
that the repairs added against the late clock, so moving that clock earlier
after the repair rounds would cost those paths their setup slack (1.305 ns
with the late clock); a cure belongs at the clock-tree stage or in the
rounds' far-sink step, ahead of the hold repair.

The top's routed picture is ``doc/images/r43_cabrera_hist_routed.png``
(``make pictures``).
