==================================================
r28: partition pin diodes and drivers over their load
==================================================

Purpose
=======

Build the trimmed top of r26 with the fixes of r26 and r27 and judge it with
sign-off's slack, electrical, antenna and clock checks before a whole run. Commit
5a16aa8 adds to r26's flow:

- a diode beside each partition input pin in the top's route stage, joined to the
  pin's Metal2 (r27),
- a diode beside each line-buffer input whose driver lies more than 20 µm away, in
  the antenna stage (r27),
- an extraction scaled by 1.2 in the antenna stage, on which each driver over its
  load takes the next drive strength (r26).

The partition was taken from r23 by its content stamps, and the top's stages up to
the clock tree from r26. Commands::

  make cabrera_hist
  signoff run signoff/cabrera_hist.toml --only parasitics,slack,electrical,antenna,clocks \
    --out r28_quick

Flow readings
=============

The route stage placed 332 partition pin diodes. Measured from each cell's origin,
all of them lie more than 10 µm from their pins, beyond the partitions' 6 µm halo;
``make antenna-joined`` judges whether they are joined low enough. The following table gives the flow's setup WNS at the
slow corner in ns against r26.

==============================================  =========  =========
Stage                                           r26        r28
==============================================  =========  =========
global route, after repair                      -0.301     -0.420
detailed route, flow's extraction               -0.139     -0.201
first round, before (sign-off's extraction)     -0.549     -0.578
first round, after (flow's extraction)          +0.132     -1.328
second round, before (sign-off's extraction)    -0.413     -2.410
second round, after (flow's extraction)         +0.336     +0.288
==============================================  =========  =========

The first round left one path from the readout bus into
``u_frame/word_data[11]`` at -1.33 ns, which the second repaired. The antenna stage
found 33 nets, put 142 diodes (107 of them at line-buffer inputs), four repeaters
and six line-buffer landing buffers, resized six drivers (``sg13g2_buf_2`` and
``sg13g2_buf_4`` from placement, four readout bus registers of ``frame_ctrl``), and
ended with no antenna net after one closing pass. The stage took 30 minutes with
its five detailed routes.

Sign-off
========

Antenna, parasitics and clocks passed. Two items failed::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst wire17306/A 2.706 ns (at most 2.507)
  FAIL  slack        29 of 30 items passed
        fail setup/func/slow_1p08V_125C: -0.032236 ns (at least 0),
        u_filter/cycle[1]$_SDFF_PP0_/Q to u_filter/u_window_ip/sum[24]$_DFF_P_/D;
        1 of 8264 endpoints miss, by 0.03224 ns in all

Hold was +0.040 ns. Both misses come from routes after the second round: the path
into ``sum[24]`` ends in an ``sg13g2_nand4_1`` at 0.81 ns of slew, and the antenna
stage repairs no setup.

Outcome
=======

The whole run was stopped, since it could not pass. The next run adds a last
stage on sign-off's extraction of the antenna stage's result (r29).
