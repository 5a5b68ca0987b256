===================================
r40: counter clear among events
===================================

A counter clear in the middle of an exposure left DROPS above EVENTS. Events
accepted at the two edges before the clear, and drops held in the skid buffer
behind a full bank FIFO, were decoded after the clear and still reached DROPS.
Commit e1c1900 gives each event in the skid buffer and in decode stage 1 a flag
that the clear lowers. r40 adds the run ``count_clear`` to both benches and runs
it on the RTL before that commit (ce02ef9) and after it.

1. Runs
=======

The partition run writes 4095 to every zone's offset, so that every event
borrows, and offers an event at every edge of the exposure. A CLEAR_COUNTS
request is driven at edge 20, and events go on up to edge 40. The run then sets
zone 0's offset to 100 and the gate to 0 to 4095, so that 40 events in bins 0 to
31 fill bank 0's FIFO and hold the port off. The events after them borrow and
wait in the skid buffer. A clear is requested at one edge from 44 to 55 in each
of twelve exposures. The clear may act at any edge from its request to its
response, and the event accepted at that edge may be counted or not (interface,
sections 3 and 9). EVENTS must therefore lie between the events accepted after
the response and those accepted from the request on, and DROPS must equal the
drops among the last EVENTS events accepted.

The top run writes 4095 to every zone of every partition, streams 300 borrowing
events on each event port and writes COUNT_CLEAR 100 clk_core cycles into the
stream. DROPS_N must equal EVENTS_N, and EVENTS_N must lie between the events
taken after the APB access and those taken after its start.

2. Results
==========

The results are listed in the following table. The response came one edge after
the request in every partition exposure.

===================================  ============================  ============================
Run                                  ce02ef9                       e1c1900
===================================  ============================  ============================
partition, clear at edge 20          EVENTS 20, DROPS 22           EVENTS 20, DROPS 20
partition, clears at edges 44 to 55  DROPS 1 to 3 high at 47 to    DROPS as expected at every
                                     55, right at 44 to 46         edge, EVENTS 16 to 20
top, each of the four partitions     EVENTS 196, DROPS 198         EVENTS 196, DROPS 196
whole partition bench (12 runs)      ``count_clear`` fails         pass
whole top bench (12 runs)            ``count_clear`` fails         pass
===================================  ============================  ============================

The RTL before the change fails with these lines, among others::

   ERROR    6277.1 ns: clear at edge 20 among drops: DROPS 22 with EVENTS 20, expected 20 drops among the last 20 events
   ERROR   12914.9 ns: clear at edge 51 behind a full bank: DROPS 22 with EVENTS 19, expected 19 drops among the last 19 events
   ERROR   70504.1 ns: quadrant 0: DROPS 198 with EVENTS 196, expected equal

Every other run of both benches passed on it. Each half of the change is needed.
In copies of the changed RTL (not kept), removing the clear of the skid-buffer
flag made the partition run fail at edges 47 to 51 alone, and removing the
clear's term from the drop register made it fail at edge 20 and at edges 51 to 55.

The new top run sits ahead of the bench hunks of ``eco/peak_min.patch`` and its
name joins the patch's context in the list of runs, so the patch was merged again
against the new top bench, with its RTL hunks unchanged. ``make eco-rtl`` applies
it without offset or fuzz, and ``make eco-bench`` passed all 12 runs of the
release 1.3 copy.

3. Commands
===========

::

   signoff run signoff/hist_quad.toml --only lock,design,bench --out DIR
   signoff run signoff/cabrera_hist.toml --only lock,design,bench --out DIR
   git worktree add DIR ce02ef9           (the new benches and design files copied in)
   signoff run signoff/hist_quad.toml --only design,bench --out DIR
   signoff run signoff/cabrera_hist.toml --only design,bench --out DIR
   make eco-bench ECO_BENCH_OUT=DIR SIGNOFF_FLAGS="-j 4"

4. Not checked
==============

Coverage, mutants and gate simulation were not run. The drops wait in the skid
buffer only at request edges 47 to 51 of the sweep, so a change of pipeline
timing could move them out of it, and the run would then pass without reaching
that case. The top run has no backpressure, so it reaches only the two edges
before the clear. The top bench's runs took 50 s in all when run alone, and
63 s beside three other sign-off runs, against sign-off's guide of 40 s.
