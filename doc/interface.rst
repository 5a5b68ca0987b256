======================
Cabrera-HIST interface
======================

1. Top ports
============

The ports of ``cabrera_hist`` are listed in the following table. Input and output
budgets are the external delays that the specification allows, counted from the mean
clock arrival at the registers. The pixel port counts from ``clk_pix_fwd`` at its
pin instead. Event port N (``evtN_*``, N = 0 to 3) sits under and feeds partition
``u_quadN``. ``byp_in`` enters in the center channel, between ``u_quad1`` and ``u_quad2``.
The reset pins are asynchronous and bounded by a maximum delay to their
synchronizers. Every reset must be held low at its pin for at least 320 ns, with
the clocks that it clears running. In shift every
clock has a period of 40 ns, and the scan ports take 25% of it.

==============================================  ===  =====  ==========  ====================  ==========================
Port                                            Dir  Width  Clock       Side                  Budget
==============================================  ===  =====  ==========  ====================  ==========================
``clk_core``                                    in   1                  north                 period 8.510 ns
``rst_core_n``                                  in   1      none        north                 maximum delay
``clk_apb``                                     in   1                  west                  period 40 ns
``rst_apb_n``                                   in   1      none        west                  maximum delay
``clk_pix``                                     in   1                  east                  period 10 ns
``rst_pix_n``                                   in   1      none        east                  maximum delay
``evtN_valid``                                  in   1      clk_core    south, under quad N   input 3.4 ns
``evtN_data``                                   in   24     clk_core    south, under quad N   input 3.4 ns
``evtN_ready``                                  out  1      clk_core    south, under quad N   output 3.4 ns
``byp_in``                                      in   96     clk_core    south, center         input 3.0 ns
``byp_out``                                     out  96     clk_core    north                 output 4.3 ns
``pix_data``                                    out  16     clk_pix     east                  pixel window
``pix_line``, ``pix_frame``                     out  1      clk_pix     east                  pixel window
``clk_pix_fwd``                                 out  1      clk_pix     east                  reference of the window
``apb_psel``, ``apb_penable``, ``apb_pwrite``   in   1      clk_apb     west                  input 18 ns
``apb_paddr``                                   in   12     clk_apb     west                  input 18 ns
``apb_pwdata``                                  in   32     clk_apb     west                  input 18 ns
``apb_pstrb``                                   in   4      clk_apb     west                  input 18 ns
``apb_pprot``                                   in   3      clk_apb     west                  input 18 ns
``apb_prdata``                                  out  32     clk_apb     west                  output 18 ns
``apb_pready``, ``apb_pslverr``                 out  1      clk_apb     west                  output 18 ns
``scan_en``                                     in   1      shift       north                 input 10 ns in shift
``scan_in``                                     in   24     shift       north                 input 10 ns in shift
``scan_out``                                    out  24     shift       north                 output 10 ns in shift
==============================================  ===  =====  ==========  ====================  ==========================

The pixel window requires ``pix_data``, ``pix_line`` and ``pix_frame`` to be stable
from 2.0 ns before to 2.0 ns after the rising edge of ``clk_pix_fwd`` at the pins.
The pixel data launch on the rising edge of clk_pix and ``clk_pix_fwd`` rises half a
period later. The window is therefore met when the data path from the clk_pix port
to ``pix_data`` differs from the path to ``clk_pix_fwd`` by at most 3.0 ns either way.

2. Partition ports
==================

The ports of ``hist_quad`` are listed in the following table. Every port is
synchronous to clk_core. Every input except ``clk_core`` and ``scan_*`` is registered
once next to its pin, which adds one cycle, and every output except ``scan_out``
comes straight from a register. The event ports take the top's budget, because the
top adds only the short wire from its pin. The other ports are registered at both
ends and get half the period on each side.

=================  ===  =====  =====  ==============  =====================================================================
Port               Dir  Width  Side   Budget          Meaning
=================  ===  =====  =====  ==============  =====================================================================
``clk_core``       in   1      north                  clock
``rst_core_n``     in   1      north  4.26 ns         reset, already synchronized by the top
``evt_valid``      in   1      south  input 3.4 ns    event valid. The source may lower ``evt_valid`` or change
                                                      ``evt_data`` in any cycle.
``evt_data``       in   24     south  input 3.4 ns    ``{row[5:0], col[5:0], time[11:0]}``
``evt_ready``      out  1      south  output 3.4 ns   event taken at an edge where ``evt_valid`` and ``evt_ready`` are high
``cfg_valid``      in   1      north  4.26 ns         one-cycle configuration request
``cfg_write``      in   1      north  4.26 ns         1 for a write, 0 for a read
``cfg_addr``       in   8      north  4.26 ns         word address in the configuration map
``cfg_wdata``      in   32     north  4.26 ns         write data
``cfg_rvalid``     out  1      north  4.26 ns         one-cycle response to every request
``cfg_rdata``      out  32     north  4.26 ns         read data, 0 for a write
``expo_on``        in   1      north  4.26 ns         exposure window (level)
``idle``           out  1      north  4.26 ns         partition empty and outside exposure
``rdo_cmd_valid``  in   1      north  4.26 ns         one-cycle readout command
``rdo_cmd_op``     in   2      north  4.26 ns         command (section 4)
``rdo_cmd_arg``    in   6      north  4.26 ns         zone row or pixel row
``rdo_valid``      out  1      north  4.26 ns         one drained word
``rdo_data``       out  32     north  4.26 ns         the word
``rdo_done``       out  1      north  4.26 ns         one-cycle pulse at the end of a command
``scan_en``        in   1      north  10 ns in shift  scan enable, not registered
``scan_in``        in   4      north  10 ns in shift  chain inputs, not registered
``scan_out``       out  4      north  10 ns in shift  chain outputs, tied 0 in RTL and stitched after synthesis
=================  ===  =====  =====  ==============  =====================================================================

3. Configuration bus
====================

The top raises ``cfg_valid`` for one cycle with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``. The partition answers every request, read or write, with exactly one
``cfg_rvalid`` pulse. ``cfg_rdata`` holds the read data, and 0 for a write. The
latency of the response is not fixed. The top keeps at most one request outstanding
on each partition. Requests are served in every state, including exposure, readout
and the post-reset clear.

The partition configuration map is given in the following table. Other addresses
read 0 and ignore writes. Every register resets to 0.

============  ============  ======  ==========================================================
``cfg_addr``  Name          Access  Bits
============  ============  ======  ==========================================================
0x00 to 0x3F  OFFSET[zone]  RW      [11:0] offset of zone ``{row[5:3], col[5:3]}``
0x40          GATE          RW      [11:0] ``gate_lo``, [27:16] ``gate_hi``
0x41          BIN_SHIFT     RW      [2:0] ``bin_shift``
0x42          EVENTS        RO      events accepted during exposure, 32 bits, wrapping
0x43          DROPS         RO      events accepted during exposure without a histogram update
0x44          DISCARDS      RO      events accepted outside exposure
0x45          CLEAR_COUNTS  WO      any write clears EVENTS, DROPS and DISCARDS
============  ============  ======  ==========================================================

Bits not listed read 0 and ignore writes.

4. Readout bus
==============

The top sends a command as a one-cycle ``rdo_cmd_valid`` with ``rdo_cmd_op`` and
``rdo_cmd_arg``. The partition takes a command only while ``idle`` is high and
ignores it otherwise. A command taken ends with one ``rdo_done`` pulse, in a cycle
after its last ``rdo_valid``, and ``idle`` rises in the same cycle as
``rdo_done``. The top sends a
command only while ``idle`` is high and only after the previous command's
``rdo_done``. The bus has no backpressure. The commands are listed in the following
table.

==  =========================  ==========  ==============================================
Op  Argument                   Words sent  Action
==  =========================  ==========  ==============================================
0   zone row R = ``arg[5:3]``  128         drain the histograms of zones (R, 0) to (R, 7)
1   pixel row r = ``arg``      16          drain the intensity of pixel row r
2   ignored                    0           write 0 to all 512 words of every bank
3   ignored                    0           reserved, nothing but ``rdo_done``
==  =========================  ==========  ==============================================

Every drained word is written 0 after it is read. The words come in exactly the
order of the following table, at most one a cycle, with gaps allowed.

.. list-table::
   :header-rows: 1
   :widths: 10 24 30 36

   * - Op
     - Order
     - Bank and word
     - Content
   * - 0
     - zone column c = 0 to 7, then word w = 0 to 15
     - bank ``c[1:0]``, word ``{R, c[2]} * 16 + w``
     - bin 2w in [15:0], bin 2w+1 in [31:16]
   * - 1
     - zone column c = 0 to 7, then half h = 0 to 1
     - bank ``c[1:0]``, word ``256 + {r[5:3], c[2]} * 16 + {r[2:0], h}``
     - pixel in column 8c + 4h + k in byte k

5. APB register map
===================

The APB register map is given in the following table. Addresses are byte addresses
on ``apb_paddr[11:0]`` and every register is a 32-bit word. All registers live in
the clk_core domain and take their reset values on ``rst_core_n``. Unmapped
addresses read 0, ignore writes and respond with ``apb_pslverr`` low.

=====================  ===========  ======  ============================================================  ===========
Address                Name         Access  Bits                                                          Reset
=====================  ===========  ======  ============================================================  ===========
0x000                  ID           RO      identification                                                0x4348_0100
0x004                  CTRL         RW      [0] EXPO, 1 requests an exposure and 0 ends it.               0
                                            A write of 0 while no exposure runs has no effect
0x008                  STATUS       RO      [0] exposing, [1] readout busy, [2] ready, [3] abandoned      0
0x00C                  GATE         RW      [11:0] ``gate_lo``, [27:16] ``gate_hi``, to all partitions    0
0x010                  BIN_SHIFT    RW      [2:0] ``bin_shift``, to all partitions                        0
0x014                  EPS          RW      [15:0] ``eps``, a write of 0 stores 1                         1
0x018                  FRAMES       RO      [15:0] frames handed to the pixel FIFO, wrapping              0
0x01C                  COUNT_CLEAR  WO      any write clears every partition's counters
0x020                  PEAK_MIN     RW      [15:0] minimum peak count of a zone, release 1.3              0
0x100 + 16N            EVENTS_N     RO      EVENTS of partition N                                         0
0x104 + 16N            DROPS_N      RO      DROPS of partition N                                          0
0x108 + 16N            DISCARDS_N   RO      DISCARDS of partition N                                       0
0x400 + 0x100N + 4z    OFFSET_N_z   RW      [11:0] offset of zone z (0 to 63) of partition N              0
=====================  ===========  ======  ============================================================  ===========

Bits not listed read 0 and ignore writes.

The STATUS bits are defined in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - High while
   * - 0
     - exposing
     - ``expo_on`` to the partitions is high
   * - 1
     - readout busy
     - from the cycle after CTRL.EXPO is seen 0 at the end of an exposure until the
       filter has handed the frame's last pixel to the pixel FIFO, and during the
       clear after a cut frame
   * - 2
     - ready
     - the post-reset clear is done and no exposure, readout or clear is running, so
       a write of 1 to CTRL.EXPO starts an exposure at once. The filter may still be
       working on the previous frame.
   * - 3
     - abandoned
     - set when ``rst_pix_n`` cuts a frame, held until a write to STATUS with bit 3
       set clears it (the other bits are read only). ``rst_core_n`` clears it, as
       every register.

A frame cut is a reset of ``rst_pix_n`` or ``rst_core_n`` while a frame is in
progress (section 7). While CTRL.EXPO stays 0, STATUS.ready is set at most 683
clk_core cycles after the fall of ``rst_pix_n`` or the rise of ``rst_core_n`` at its
pin, so software can wait that long instead of polling. The bound holds for a cut
during the readout, during the filtering and while the last words leave the port,
and its derivation is given in doc/spec.rst, section 5. It does not cover a frame whose exposure has ended and which still waits
for the filter when ``rst_pix_n`` falls. That frame is not cut, and ready is set
after its readout as in a normal frame (section 9).

Reads of write-only registers return 0, and writes to read-only bits are ignored.
GATE and BIN_SHIFT read back the top's copy. A write with ``apb_pstrb`` equal to 0
is ignored, and any other value writes the whole word. ``apb_pprot`` is ignored.
Software uses word-aligned addresses, and an access with ``apb_paddr[1:0]`` not 0
has no specified effect beyond its single response.

PEAK_MIN exists from release 1.3, and in the frozen design address 0x020 is
unmapped. A zone whose peak count is below PEAK_MIN gives depth code 0
(doc/spec.rst, section 3.9). A write takes effect in the
clk_core cycle after it reaches the register file, and each zone is compared with
the value held when its last histogram word reaches depth extraction. Software
writes PEAK_MIN only while STATUS bit 0 (exposing) or bit 2 (ready) is set, so that
every zone of the next frame sees the new value. A write at another time may fall
inside a readout, and the outcome is then as given in section 9.

6. APB transfers
================

``apb_slave`` takes an access on the first clk_apb edge at which it is out of reset
and ``apb_psel`` is high, whether in the setup or the access phase. It passes the
access to clk_core by toggling a request through ``sync_2ff`` and holds address and
data stable until the acknowledge returns. ``apb_pready`` stays low until then, so
the number of wait states is not fixed. One access is in flight at a time, and
accesses are performed in the order they are presented. A read returns the
register's value at some cycle during the access.

An access that reaches clk_core while its logic is in reset ends with
``apb_pslverr`` high and ``apb_prdata`` 0, whatever its address, and a write then
has no effect. The window
after ``rst_core_n`` in which an access can still end this way is given in
doc/spec.rst, section 5. While ``rst_apb_n`` holds clk_apb's logic in reset,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0.

7. Pixel port
=============

``pix_data``, ``pix_line`` and ``pix_frame`` launch on the rising edge of clk_pix,
and ``clk_pix_fwd`` is clk_pix inverted. A frame is sent as rows 0 to 127 in order,
each row as columns 0 to 127. ``pix_line`` is high for exactly 128 consecutive
clk_pix cycles of each row, and ``pix_data`` then carries the row's 16-bit depths in
column order. ``pix_frame`` is high from the first pixel of row 0 to the last pixel
of row 127 and stays high across the gaps between rows. ``pix_data`` is 0 while
``pix_line`` is low.

A reset of either side cuts a frame in progress, which lasts from the start of its
readout until its last word has left the port. The cut row ends early, and its
pixels up to the cut are those of the frame in order. ``pix_line`` and ``pix_frame``
are low by the time a reset of minimum length ends and stay low until the first row
of the next complete frame.

8. Bypass and scan
==================

``byp_out`` equals ``byp_in`` delayed by exactly two clk_core cycles, in func and
through every reset, because its registers have no reset. In shift the two stages
are part of chains 16 to 21, and ``byp_out`` carries chain data. The scan chains are
given in the following table. In RTL ``scan_out[23:16]`` are tied 0, and the
partitions' ``scan_out`` likewise. The chains are stitched on the placed database
of each level, and their lengths are given in doc/spec.rst, section 10.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chain
     - Path
   * - 4N + k (N, k = 0 to 3)
     - ``scan_in[4N+k]`` to ``u_quadN.scan_in[k]``, ``u_quadN.scan_out[k]`` to ``scan_out[4N+k]``
   * - 16 to 21
     - top clk_core registers, the bypass stages included
   * - 22
     - clk_apb registers
   * - 23
     - clk_pix registers

9. Requests that meet
=====================

Wherever two requests can meet on one address or resource, the outcome is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two ops on one bank word within three cycles
     - Each op reads the word as written by every earlier op, by forwarding of the
       full word. Ops on different lanes of one word are both kept. Ops of one bank
       apply in issue order, and an event's histogram op comes before its intensity
       op.
   * - Events in different banks or partitions
     - The order of their updates is free. Only the final counts are defined.
   * - Drain against events
     - They never meet. A command is taken only while the partition is idle, and
       events accepted then are discarded at the input stage.
   * - Events during readout or a clear
     - Accepted, discarded and counted in DISCARDS.
   * - Events during the post-reset clear
     - Not accepted, because ``evt_ready`` is low.
   * - Exposure ending with events in flight
     - Every event accepted while the partition's registered ``expo_on`` is high is
       committed before ``idle`` rises and before any drain. Which events near the
       write of CTRL.EXPO fall inside the exposure is set by the register delays,
       and EVENTS and DISCARDS show it.
   * - Configuration write during exposure
     - Allowed. Which events see the new offset, gate or bin shift is not
       specified.
   * - Readout command to a partition that is not idle
     - Ignored, with no ``rdo_done``.
   * - COUNT_CLEAR or CLEAR_COUNTS with an event accepted in the same cycle
     - The order is free. The event may be counted or not.
   * - Write of 1 to STATUS bit 3 in the cycle a frame is cut
     - The bit stays set.
   * - CTRL.EXPO written 1 during a readout or clear
     - The exposure starts once it has finished, if CTRL.EXPO is still 1.
   * - CTRL.EXPO written 1 while the filter finishes the previous frame
     - The exposure starts at once. When it ends, its readout waits until the
       filter has handed the previous frame's last pixel to the pixel FIFO.
   * - EPS written during a frame
     - The filter keeps the value that it sampled when the frame's readout started.
       The new value applies from the next frame.
   * - PEAK_MIN written during a readout (release 1.3)
     - Zones whose last histogram word reaches depth extraction in the cycle after
       the write or later are compared with the new value, and the zones before
       with the old one. Which zone is the first to see the new value is not
       specified, so the frame may mix both.
   * - PEAK_MIN written while STATUS bit 0 or bit 2 is set (release 1.3)
     - Every zone of the next frame read out is compared with the new value.
   * - APB access while clk_core's logic is in reset
     - Exactly one response, with ``apb_pslverr`` 1 and ``apb_prdata`` 0. A write
       has no effect.
   * - APB access cut by ``rst_apb_n``
     - No response. The access is performed in full or not at all.
   * - ``rst_pix_n`` during a readout
     - The frame is cut. The reader discards words to the next frame start.
       ``frame_ctrl`` stops the filter, waits for the command in flight to end,
       clears every bank word of all partitions with op 2 and starts no exposure
       until every partition has sent ``rdo_done``. STATUS bit 3 is set.
   * - ``rst_pix_n`` after the readout, while the filter finishes the frame
     - The frame is cut and the filter stops. The banks are not cleared, and an
       exposure in progress goes on. STATUS bit 3 is set.
   * - ``rst_pix_n`` after the filter has handed the frame's last pixel to the pixel
       FIFO, before it has left the port
     - The rest of the frame is discarded at the port. FRAMES already counts the
       frame, and STATUS bit 3 is set.
   * - ``rst_pix_n`` after the filter has handed a frame's last pixel to the pixel
       FIFO, once the next frame's readout has started
     - Both frames are cut. The rest of the first is discarded at the port, and
       FRAMES already counts it. The second sends nothing, and its banks are
       cleared with op 2 before another exposure starts. STATUS bit 3 is set.
   * - ``rst_pix_n`` while an ended exposure waits for the filter
     - The frame in the filter is cut. The waiting frame is read out once the
       pixel side is out of reset, and it is sent in full, unless the reset fell
       less than 64 ns before that frame's readout would have started
       (specification section 5).
   * - ``rst_core_n`` in the middle of a line
     - The frame is cut. The reader discards words to the next frame start. The
       partitions clear their banks after the reset, and every register takes its
       reset value.
   * - ``rst_pix_n`` outside a frame in progress
     - Nothing is cut, and an exposure goes on.
