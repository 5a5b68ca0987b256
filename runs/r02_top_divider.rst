=================================================
r02: top placement, filter divider one cycle deep
=================================================

The first placement of ``cabrera_hist`` missed setup by 4.914 ns at the slow
corner, with a TNS of -450.634 ns. Every large miss lay in the guided filter.

=====================  ==========  =================================================
Class                  Slack (ns)  Endpoint
=====================  ==========  =================================================
Filter                 -4.914      u_filter/u_divider/remainder_q[18]
Line buffer write      -1.007      u_filter/u_lb0/u_mem/A_MEN
SRAM read              -0.119      u_filter/g_tap[3].word[30]
Output ports           +1.328      pix_data[4]
=====================  ==========  =================================================

The divider retired four quotient bits a cycle as four chained restoring steps,
about 12.8 ns of logic, and repair_timing had strung 47 rebuffer cells along it::

    u_filter/cycle[1] (0.380) -> ... rebuffer5903 .. rebuffer5860 (7.354)
      -> u_filter/u_divider/_3871_ (8.858) -> ... remainder_q[18]/D (12.80)

The LB0 port A enable was decoded from ``int_pending`` and the cycle counter
through 20 levels of high-fanout logic.

The fix was made in the RTL. The divider became two radix-4 units that take turns,
each retiring two bits a cycle, so a pixel still leaves every four cycles. The
16x23 product is built from four slices, and every LB0 and LB1 control pin is
driven straight from a register decided one cycle earlier. The worst unplaced
arrival fell from 11.6 ns to 7.1 ns. The filter grew from 14,116 to 14,767 cells
in a flat count. r04 is the placement that followed.
