===============================
r11: the top's first full route
===============================

``make THREADS=12`` took the top from its clock tree (r09's schedule) through global
route, repair, a fresh global route, antenna repair, fill and detailed route, with
the placement and routing settings of r10.

======================  =============  ============  =============  ============
Stage                   Setup WNS      Setup TNS     Hold WNS       Hold TNS
======================  =============  ============  =============  ============
global route            -6.149         -271.616      -0.251         -6.843
after repair, rerouted  -6.331         -200.627      -0.036         -0.140
detailed route          -4.400         -124.984      -0.042         -0.042
======================  =============  ============  =============  ============

Slack is at the slow corner and hold at the fast one, with the flow's own
extraction after detailed route. Global routing converged after 32 rounds with no
overflow, and the detailed router ended with 0 violations after 23 minutes.

The misses were not logic. The worst endpoint, ``byp_out[81]``, was driven by
``u_byp/byp_out[81]`` placed in the corridor 570 um south of the band, and its
wire to the north pin carried 1.05 pF, about 5 mm: it had detoured through the
corridor's crowded tracks. The frame controller's ``idle_q[2]`` (0.88 pF) was
the same case. At density 0.40 the placer had spread filter, frame and bypass
registers down into the corridor, whose rows are there for the bypass repeaters.
Each repair fixed the nets that the last route had detoured, and the fresh route
then detoured others.

flow/cabrera_hist/place.tcl now blocks the corridor below the band during global
placement and lifts the blockage before repair, so that only repair's repeaters
go there. The same flow on that placement (three threads, stopped at detailed
route) reached -0.648 ns at global route and -0.089 ns (hold -0.203 ns) after
repair and the fresh route, with the line buffers at -1.938 ns. This run's
database was then rebuilt with the fix, as r12.
