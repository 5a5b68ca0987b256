======================================
r01 and r03: first partition placement
======================================

The first full-size synthesis of ``hist_quad`` (ORFS, hierarchical, ABC area
script, ``FIFO_DEPTH`` 16) gave 10,199 cells and 3,009 flip-flops without ABC
buffers, against the estimate of 15,000. The floorplan derived from the four bank
macros and the synthesized area gave a die of 1,488.96 x 1,186.92 um, and placement
reached 51.2% utilization (cells and macros over the core).

In r01 the second global-placement pass was not timing-driven. Setup missed by
0.024 ns at the slow corner. The worst path was the configuration read of the
offset register file::

    u_cfg/addr_q -> offset_read decode -> zone_decode read_zone mux
      -> 64:1 x 12-bit offset_data mux -> quad_cfg read_data -> u_cfg/cfg_rdata[*]

About 4 ns of it was the fanout of the read-zone select into the 768-bit register
file, before repair.

r03 made the second pass timing-driven and removed the chains of repair buffers
after each round of repair_timing, as the tool notes advise. The same RTL then met
timing with 0.723 ns to spare.

=========================  =========  =========
Class                      r01        r03
=========================  =========  =========
SRAM read into rd_q        n/a        +1.001
Bank write                 n/a        +1.897
Input ports                n/a        +2.289
Register to register       -0.024     +0.723
=========================  =========  =========

The offset-file read is still the partition's worst path. If it returns after the
clock tree, ``offset_read_data`` is registered in zone_decode and ``cfg_rdata``
loads one cycle later, which the interface allows because ``cfg_rvalid`` latency is
not fixed. Clocks were ideal, so the 1.0 ns macro offset is not yet in these
figures.
