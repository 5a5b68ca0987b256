=======================================
r13: margins for the top's repair round
=======================================

r12's repair round repaired to zero against sign-off's extraction and then
rerouted 108 nets, which left 0.365 ns of setup miss, hold at -0.003 ns, and slew
and load over their limits at sign-off. The same round was run on the same routed
database (``6_route``, six threads) with three margins in place of none:

    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.3 -skip_last_gasp

and judged by ``signoff run signoff/cabrera_hist.toml -D stage=... --only
parasitics,slack,electrical,clocks``:

==========================  ===============================  ==============================
Item                        r12 (no margins)                 with margins
==========================  ===============================  ==============================
setup, slow                 -0.365 ns, 7 endpoints           -0.277 ns, 3 endpoints
hold, every corner          -0.003 ns at fast, 1 endpoint    met
slew                        4 pins over                      met
load, slow                  23 pins over                     13 pins over, worst a repair
                                                             ``wire`` buffer at 335 fF and
                                                             LB0 ``A_DOUT[9]`` at 95 fF
port skew, clk_core         0.513 ns                         0.531 ns
flow's own extraction       +0.194 ns setup, -0.017 hold     +0.279 ns setup, +0.023 hold
==========================  ===============================  ==============================

The margins are better on every item but port skew, whose register the round
does not touch. They are not in flow/cabrera_hist/eco.tcl yet: a whole sign-off
run of the top takes over an hour, most of it in two DRC decks, and the figures
in the README are those of r12's database and its whole run. The worst path is
the same in both, ``u_quad2/cfg_rvalid`` into ``u_regs/cfg_rdata_q``, and LB0's
data-out loads are over the SRAM's own 64 fF limit in both, which repair does not
mend; both need a look at placement, not margins.
