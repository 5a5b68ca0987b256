===========================
Cabrera-HIST design review
===========================

The plan was reviewed against the requirements by reviewers who had no part in it.
Each finding below was shown with a failing case and led to the fix now in the
specification. R15 and R16 were found later, when parts of the design changed, and had
the same review. R19 to R23 come from a later review of four areas
of the top: the filter's divider pair and shared multiplier, the exposure that
overlaps the filtering of the previous frame, the frame cut and bank clear after
``rst_pix_n``, and the line buffers' early clock. It found nothing serious in any of
the four, and its five minor findings are listed last. R24 was found with the minimum
peak of release 1.3, and R25 to R28 come from a review of that change by a reviewer
who had no part in it. All five are open until release 1.3. The findings are listed in the
following table, with the test or run that covers each. Top bench and partition bench
runs are named by their ``+test`` argument, and model tests by their name in
model/test_model.py.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A window two columns from a zone boundary gives a = 1000 and b = -72,000,
       and unbounded a and b need about 38 bits, more than one LB1 word.
     - serious
     - a signed 14 bits saturating, b signed 18 bits from the saturated a, both in
       one 32-bit word, saturated alike in the model (format as fixed by R16)
     - model tests ``test_review_window`` and
       ``test_coefficients_fit_line_buffer_word``, top bench run ``frame`` (case
       ``top_review``)
   * - R2
     - An event accepted on the last exposure cycle is written after the drain has
       cleared its word, so the bin reads one short and the next exposure starts
       at 1.
     - serious
     - ``idle`` high only when the registered ``expo_on`` is low and the pipeline
       is empty
     - partition bench run ``idle``, top bench run ``review``
   * - R3
     - ``rst_pix_n`` after 60 of 128 words makes the reader take word 76 as a line
       start, and ``rst_core_n`` clearing the Gray write pointer reads as 18 stale
       words. Every later line is shifted.
     - serious
     - line-start and frame-start marks in 18-bit FIFO words, pointers cleared
       only by the clear protocol, reader discards to the next frame start
     - top bench runs ``reset_pix``, ``reset_core`` and ``reset_all``, each
       followed by a whole frame
   * - R4
     - ``rst_core_n`` during an APB access resets the acknowledge flop, and
       ``apb_pready`` rises with ``apb_pslverr`` low and stale data.
     - serious
     - clk_core end of the handshake reset only by ``rst_apb_n``, one response
       with an error bit while clk_core's logic is in reset
     - top bench run ``reset_core`` (``rst_core_n`` in each cycle of a read and of
       a write), run ``apb``
   * - R5
     - eps = 0 in an empty patch gives 0/0, and next to an empty zone a wall at
       63000 can push q past 65535 (66,433 in the reviewed case), which wraps to
       897.
     - serious
     - eps at least 1, q saturating to 0 to 65535, code 0 only for an empty zone
     - model tests ``test_eps_zero_stored_as_one``,
       ``test_empty_zone_beside_wall_saturates_high`` and
       ``test_empty_zone_beside_wall_saturates_low``, ``test_empty_zone`` and
       ``test_depth_zero_coded_as_one``, top bench run ``frame`` (case
       ``top_review`` writes eps 0)
   * - R6
     - The south banks' clock pins lie 1.4 mm from the partition clock pin, so a
       1.5 ns register tree leaves too little for the macro branch and the offset
       lands at -0.71 to -0.95 ns.
     - serious
     - register tree first, an H-shaped macro branch of ``sg13g2_buf_16`` from the
       clk_core port, delay added only at the register tree's root (two
       ``sg13g2_buf_8``)
     - ``make clock-schedule``: bank offsets -1.033 to -1.038 ns at the slow
       corner against -1.0 ns; ``make flat-timing`` on the routed top: -1.105 to
       -1.111 ns slow, -0.445 ns fast. At the top the line buffers' branch is too
       short rather than too long (plan moved to -2.0 ns, r09), and landed at
       -1.75 ns (r12); with the window derived in specification section 8 and the
       routed trim it lands at -2.017 to -2.016 ns slow, -0.895 ns fast
       (``make flat-timing`` and ``make offset-table``, r21), closed
   * - R7
     - A FIFO depth of 4 chosen for size gives 0.992 events per cycle on uniform
       events and 0.67 on runs of eight in one zone.
     - minor
     - depth chosen nearest the size estimate among depths of 6 or more,
       ``FIFO_DEPTH`` = 16
     - model/throughput.py, partition bench runs ``workload`` and ``runs8``
       (1000.00 permille each), top bench run ``workload`` (1000.00)
   * - R8
     - The stated reason for four cycles a filter pixel was wrong, since both LB1
       ports can read and write.
     - minor
     - port B makes the four reads of a pixel and port A its write
     - port-use assertions in ``guided_filter``, top bench run ``frame``
   * - R9
     - A registered ``scan_en`` rises one edge late, so gated flops miss the first
       shift and gates stay open on the capture edge.
     - minor
     - ``clk_core`` and ``scan_*`` not registered at the partition boundary
     - ``make scan-sim`` on the final netlists of both levels: 4 partition chains
       and 24 top chains pass (r12)
   * - R10
     - time = 5 with offset = 10 gives t = 4091, which passes a gate of 0 to 4095.
     - minor
     - borrow bit on the corrected time, a borrow fails bin and gate
     - model tests ``test_borrow_makes_no_update`` and ``test_borrow_limit``,
       partition bench run ``borrow``, top bench run ``review``
   * - R11
     - Writing at 117.5 MHz and reading at 100 MHz, the writer leads by more than
       16 words near word 90 of a line.
     - minor
     - writer stalls on an almost-full flag that covers LB0's read latency
     - assertions ``fifo_overflow`` and ``fifo_underflow`` in ``pix_out``, top
       bench runs ``frame`` and ``reset_pix`` (a reset in each cycle of a FIFO
       transfer)
   * - R12
     - The readout run from ``u_quad0`` to LB0 is 2.6 to 3.2 mm, over the 2.5 mm
       between registers.
     - minor
     - top ends of all readout buses in one register group beside the corridor,
       one more stage for ``u_quad0`` in ``frame_ctrl``
     - placed timing of the readout paths, partition outputs +4.1 ns slack in the
       placed top with ideal clocks (r04); in the routed top the worst setup
       path ran from ``u_quad2/cfg_rvalid`` into that register group, -0.365 ns
       after the repair round (r12), and a register stage beside each
       partition's north edge (``g_return``) took it out of the worst paths
       (r14, r15)
   * - R13
     - The corridor's Metal1 rails are cut off and TopMetal2 runs parallel to
       them, so cells in the corridor get no supply.
     - minor
     - one VDD and one VSS TopMetal1 strap in the corridor, about 24 of its 166
       tracks, placed by flow/cabrera_hist/pdn.tcl
     - ``check_power_grid`` in the top's grid stage (``flow/cabrera_hist/pdn.tcl``,
       run by ``make``), and the grid and ir checks of the top's sign-off run, both
       passed (r12)
   * - R14
     - An unshared filter takes 18,000 to 20,000 cells, past the top's 14,000.
     - minor
     - closed by a corrected plan. The filter shares its multipliers over the four
       cycles of a pixel and takes 18,888 cells at RTL freeze (18,922 counted with
       34 hierarchy markers), against 8,000 planned: multipliers 26.8%, window
       sums 22.5%, divider 13.1% and the rest of the datapath 23.6%, each sum as
       wide as its largest value needs. Seven of eight candidates for logic
       without a function are removed in release 1.1, which saves 120 flip-flops
       and 491 filter cells (r24); the eighth, the pass tags of stages 7 to 10,
       stays (specification section 3.5). The trim's first layout (r25) failed
       the top's sign-off on a weak repair buffer on the reset net, and its
       second (r26) on four pins over their load, which the flow now repairs.
       The planned sizes are now about 10,200 cells per partition and 24,000 at
       the top.
     - breakdown by sub-unit in specification section 3.5, made by
       scripts/filter_sizes.sh; the top bench on the trimmed RTL (r24), and its
       layouts and sign-off runs (r25, r26, r29)
   * - R15
     - ``rst_pix_n`` in the middle of a frame leaves the counts of the rows not
       yet drained in the banks, and the next exposure adds to them.
     - serious
     - ``frame_ctrl`` clears all bank words with op 2 and starts no exposure until
       that is done
     - top bench runs ``reset_pix`` (a reset in the first histogram drain) and
       ``review``
   * - R16
     - With a saturating at 32, a vertical boundary between depth 10000 at I = 50
       and 40000 at I = 200 (eps = 1) needs a = 200, and the last left column
       reads about 20,080 instead of about 10,000.
     - serious
     - a with 5 fraction bits, saturating at ±255.97
     - model test ``test_zone_boundary_edge``, top bench run ``frame`` (case
       ``top_review``)
   * - R17
     - A reset of one side alone kept both pixel FIFO pointers. A reset just before
       the first row left the cut frame's frame-start word at the head, and the
       next frame came out shifted by up to eight stale words.
     - serious
     - the clk_core end requests a clear on a reset of either side, so the FIFO is
       empty when the reader leaves reset
     - top bench runs ``reset_pix`` and ``reset_core`` (resets swept across the
       start of a frame)
   * - R18
     - A pixel-side reset after the filter had handed out the last pixel of row
       127, but before it left the port, cut the frame without setting STATUS
       bit 3.
     - minor
     - the frame counts as in progress until the pixel FIFO has drained
     - top bench run ``reset_pix`` (a cut in the last row)
   * - R19
     - An exposure that overlaps the filtering of frame N ends early, so the readout
       of frame N+1 starts two cycles after the filter hands N's last pixel to the
       pixel FIFO, while up to 16 of N's words still wait there. ``rst_pix_n`` then
       cuts both frames, and FRAMES already counts N. The specification named
       neither outcome.
     - minor
     - none in the RTL. The specification states that such a reset discards the
       rest of N at the port, abandons N+1 and clears its banks with op 2, and that
       FRAMES counts frames handed to the pixel FIFO
     - top bench run ``frame`` (a cut in the last row of top_review after the next
       readout has started, then rows 0 to 7 of an empty exposure read 0)
   * - R20
     - ``rst_pix_n`` reaches ``frame_ctrl`` up to 64 ns after its pin falls, so a
       reset just before a readout start can abandon a frame that the
       specification said would wait and be read out in full.
     - minor
     - none in the RTL. The specification states that a reset falling at least
       64 ns before the readout start leaves the frame waiting, and one falling
       after the start cuts it
     - top bench run ``review`` (the reset swept from 92.6 ns before to 18.0 ns
       after the start in clk_core steps. The frame waits down to 41.5 ns and is
       abandoned from 33.0 ns)
   * - R21
     - ``divider_unit`` in ``guided_filter`` has no reset and toggles itself, so in
       a four-state simulation it stays unknown, and with it every pixel of a frame.
     - minor
     - no RTL change, because either value gives the same output: the unit that
       loads is also the unit that is read. The specification states the hazard
       for four-state runs
     - ``make reset-sim`` sends no frame. The bench and sign-off's gate-level runs
       are two-state and start from random values and from all ones (gatesim, 22
       of 22 runs, r21)
   * - R22
     - The specification said that every control pin of LB0 and LB1 is driven from
       a register, but LB0's ``B_MEN`` and ``B_REN`` come from ``read_enable`` of
       ``gf_sender``, three gates after its registers.
     - minor
     - specification corrected, those two pins are the exception
     - timing report of the top's placement (flow/cabrera_hist/place.tcl, run
       r14), class Line buffer write: 5.965 ns of slack at ``B_MEN`` and 6.34 ns at ``B_REN``
       with ideal clocks, about 4.2 ns with the line buffers' clock 1.75 ns early
   * - R23
     - A line-buffer write can freeze the filter between an LB1 read and its
       capture on the gated clock, so the word is taken after a clock edge with
       ``B_MEN`` low. Static timing cannot show that the output holds.
     - minor
     - none needed. The kit's datasheet (no-operation cycle of the timing diagram)
       and behavioural model keep ``B_DOUT`` unchanged while ``B_MEN`` is low
     - top bench runs ``workload`` and ``frame`` and every reset run with a whole
       frame, each with several hundred such captures in a frame
   * - R24
     - Release 1.3 gives code 0 to a zone whose peak is below PEAK_MIN, so that the
       receiving processor can take it as empty. The filter blends the neighbours
       of such a zone into its pixels. In top_peak_min at PEAK_MIN 21 every one of
       the 22 zones with code 0 in zone rows 0 and 1 leaves the port with pixels
       above 0. Zone (1, 6), cleared from 22,272, reads 101 to 18,311 and has no
       pixel at 0.
     - serious
     - none in release 1.3, whose ECO leaves the filter as it is. A mark at the
       port, such as q = 0 in every pixel whose own zone has code 0, is a filter
       change and stays open
     - model test ``test_zone_below_minimum_reads_zero_at_port`` (expected
       failure), top bench run ``peak_min``, which holds the port to the model's
       frames
   * - R25
     - A zone cleared by PEAK_MIN enters the filter as depth 0 and pulls its
       neighbours toward it. In the model on top_peak_min at PEAK_MIN 21, 448 of the
       640 pixels of the 10 zones that keep their code change against PEAK_MIN 0,
       by up to 29,648 codes. Zone (0, 11), code 38,912, falls to 16,723. The
       specification describes only the cleared zone's own pixels.
     - serious
     - open. Either the specification states the effect on neighbouring zones, or
       the filter takes a cleared zone's pixels out of its windows (a filter
       change). Empty zones of release 1.2 behave the same way
     - model test to be added, pixels of kept zones equal at PEAK_MIN 0 and 21
       (fails today)
   * - R26
     - The reset runs do not cover PEAK_MIN: no access in the first cycle after
       ``rst_core_n``, ``rst_apb_n`` or ``rst_pix_n``, no check that ``rst_apb_n``
       alone keeps the value, and no frame after ``rst_core_n`` that shows the
       compare running at 0.
     - serious
     - open, bench runs to be extended
     - top bench runs ``reset_core``, ``reset_apb`` and ``reset_all`` with PEAK_MIN
       (to be added)
   * - R27
     - A write during a readout: the interface says that the zone whose last word
       arrives in the write's cycle uses the old value, and the RTL compares one
       cycle later, so that zone uses the new value. No run writes during a
       readout.
     - moderate
     - open, the interface to follow the RTL
     - top bench run with a write aligned to one zone's last word (to be added)
   * - R28
     - Software cannot tell release 1.3 from 1.2: ID is unchanged, and on 1.2 a
       write to 0x020 is dropped without an error and reads back 0, the reset value.
     - moderate
     - open. A new ID value through the ties that drive it, in the same metal-only
       change
     - ``apb`` run reading the new ID (to be added)

