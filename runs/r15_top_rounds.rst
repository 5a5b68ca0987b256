=============================================
r15: the top rebuilt from its grid, and rounds
=============================================

r15 rebuilt the top from its grid stage with TopMetal2 straps to the die edge and
the tree estimated with Metal3's values, then went through the repair rounds
several times as each showed a new cause. Figures are from sign-off's extraction
of each round's input unless said otherwise.

=====================================================  =============  ==========================================
Round set (flow at commit)                             Setup (slow)   Outcome
=====================================================  =============  ==========================================
routing stage, hold on global-route parasitics         -              stopped: 181 hold endpoints, each buffer
                                                                      reran the router, over 30 minutes
routing stage, hold on placement parasitics (de93e56)  -0.493 (flow)  0 DRC violations
rounds with the trim before the incremental route      -              detailed route stopped (DRT-0352) after
                                                                      the bypass hold buffers ran over u_quad2
two rounds, constraints read again after the trim,     -0.254         2 endpoints; 3 slew pins on the bypass;
antennas reported, not repaired (154a81a)                             9 clock pins at 179.6 ps (typical); hold,
                                                                      load, port skew and parasitics met
three rounds with clock-leaf buffers (6631dd8)         -              stopped by hand: byp_in[53] at -3.9 ns
                                                                      after round 1
three rounds, corridor held (c7f771c)                  -1.74 (flow)   a route-stage hold delay cell on byp_in[5]
                                                                      drives 0.79 pF at 4.9 ns slew, held
three rounds, corridor free (f442cbf)                  -0.284         hold -0.040 ns, 10 slew pins, clock slew
                                                                      268 ps, port skew 0.61 ns: reverted
=====================================================  =============  ==========================================

The judged set (154a81a) was checked with ``signoff run signoff/cabrera_hist.toml
--only parasitics,slack,clocks,electrical,goals,size``:

    FAIL  slack    setup/func/slow_1p08V_125C: -0.2536 ns, u_filter/multiply_result[7]$_DFF_P_/Q
                   to u_filter/wide_y[22]$_DFF_P_/D; 2 of 8505 endpoints miss, by 0.4162 ns in all
    FAIL  clocks   slew/func/typ_1p20V_25C: 179.57 ps (at most 150),
                   u_filter/u_window_ip/history[0][22]$_DFF_P_/CLK; 9 of 4025 pins over
    FAIL  electrical slew/func/slow_1p08V_125C: 3 pins over; worst u_byp/wire12891/A 2.625 ns
    PASS  parasitics
    figures: synth_cells=25415 setup_slack_ns=-0.2536 hold_slack_ns=0.057744

The worst setup path ends in an ``o21ai_1`` driving 105 fF at 1.58 ns slew to
``wide_y[22]``, a net that the second round rerouted. The trim brought every top
group within 0.06 ns of the partitions' 4.017 ns but the pixel FIFO entries, which
the Metal3 estimate still left 0.5 ns early (3.49 to 3.52 ns), and the line
buffers' offset to -1.974 ns. Reading sign-off's extraction under its own names
raised the rounds' annotated drivers from all but 897 to all but 198 unloaded ones.

The mutant survivors 96 and 30 (frame_ctrl) change only the time from a cut to
STATUS.ready, for which the specification gives no bound; 101 and 106 (pix_out)
are not reached with the specified clocks (no non-line-start head and no dry FIFO
mid-line in any run); 11 sits in u_quad1, which no top run can reach, and the
partition's own bench catches the same mutant. A sweep of rst_pix_n over 311
clk_core cycles found no port difference for 96 and 30.

The flow was returned to 154a81a's two rounds, the best judged set.

Not run on r15: the whole sign-off run, flat timing, scan and reset simulation,
the views and make signoff.
