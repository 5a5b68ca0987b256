==================================
r10: the top's first global routes
==================================

The first global route of the top (strip floorplan, placement density 0.60, the
partition's layer adjustments of 0.65, 0.50 and 0.15, and 0.15 on the corridor's
Metal2) did not converge: after ten
rounds of rip-up it still overflowed by 13,664 (Metal2 1,173, Metal3 4,382, Metal4
1,724, Metal5 6,385). Grouped by location from the congestion report:

==================  =====================  ==================
x (um)              over the band          over a partition
==================  =====================  ==================
2,500 to 3,000      0                      1,393
3,000 to 3,500      4,396                  2,038
3,500 to 4,000      4,437                  1,382
4,000 to 4,500      18                     0
==================  =====================  ==================

Everything sat in the band's middle, where the filter (19,000 cells) packs beside
the corridor and the four partitions' configuration and readout buses meet their
register group (review R12). Gcells over the partitions have no capacity at all, so
the overflow there is wire that the router pushed out of the full band. The
horizontal layers were the short ones.

Two causes, two changes, each judged by a ten-round global route of its own:

=========================================================  ==========  =========
Change                                                     Overflow    Runtime
=========================================================  ==========  =========
as above                                                   13,664      52 s
Metal2 0.50 and Metal3 0.30                                5,701       54 s
and placement at density 0.40, routability-driven          575         n/a
=========================================================  ==========  =========

The corridor's own Metal2 adjustment keeps its 96 bypass inputs routable whatever
the rest of Metal2 gets. The lower density spreads the filter over the band, which
is only about 20% full; placement timing stayed where it was (worst -0.047 ns on the
LB0 read, which the schedule moves by its offset). Both changes are in
flow/cabrera_hist/place.tcl and flow/cabrera_hist/route.tcl.

The first route of the main top with both changes still overflowed by 540 after 50
rounds and stopped (GRT-0116). All of it but 17 lay in gcells without capacity,
over the line buffers' edges at x 3,750 to 4,000 um and along LB0's north-west
corner: the placer had put filter cells in the 40 um gap between LB0 and LB1, which
opens only to the south. flow/cabrera_hist/floorplan.tcl now blocks placement in
that gap.

With the gap blocked, the route overflowed by 30 after 50 rounds, all on the
horizontal layers at the corridor's north mouth (x 3,000 to 3,250 um, y 1,200 to
1,400 um), where the four partitions' buses meet their register group. A region
adjustment there (Metal3 0.10, Metal5 0.05 by
``set_global_routing_region_adjustment``) made it worse, not better: the router's
resource count for Metal3 rose from 565,089 to 2,265,111 and the overflow to
26,226 after 50 rounds, so that command is not used for horizontal layers. The
global adjustments of Metal3 and Metal5 went down to 0.25 and 0.10 instead.
