# Cabrera-HIST

Cabrera-HIST is the histogram and depth-upsampling engine of a 128x128-pixel SPAD
flash-lidar sensor in IHP SG13G2, clocked at 117.5 MHz. Four copies of one hardened
partition, `hist_quad`, each count a quadrant's photon events into per-zone time
histograms and per-pixel intensities in four two-port SRAM banks. The top,
`cabrera_hist`, extracts one depth per 8x8 zone, upsamples the 16x16 depth map to
128x128 with a guided filter that uses intensity as its guide, sends the result on
a source-synchronous pixel port, and holds the APB register file and a 96-bit
raw-timestamp bypass. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`, and the review table is `doc/design_review.rst`.

![cabrera_hist routed: four hist_quad partitions in a row, the band of top logic above them with LB0 and LB1 at its north edge, the bypass corridor between the second and third partition](doc/images/cabrera_hist_routed.png)

![hist_quad routed: four bank macros at the corners, logic in the band between them, pins in the two mouths](doc/images/hist_quad_routed.png)

The design is not signed off. The partition `hist_quad` is routed and its own
sign-off run ends with SIGNOFF PASS (r07). The top is routed with four partition
instances, repaired once on its routed database, and streamed to GDS (r12). Its
whole sign-off run ends with SIGNOFF FAIL: 27 checks pass, among them DRC, LVS,
IR, power, gatesim, equivalence, mutants, coverage and levels, and slack, clocks
and electrical fail. Those items now stand in `signoff/pending` with their
figures: setup at the slow corner, hold at the fast corner on one bypass input,
slew and load on a few nets, and one scan-out register's clock arrival (see
below). The RTL is frozen
(specification section 12).

## Targets

The following table compares the specification's targets with the latest
measured figures. Run names refer to `runs/README.rst`. Bench figures come from
`signoff run --only bench`, partition figures from its sign-off run r07, and top
figures from the top's sign-off run and `make flat-timing` on r12, which read
sign-off's extraction of both levels (flat: both final netlists linked in one
timer session, one corner and mode at a time). r12 was built from commit fe93709
(the RTL as frozen at 610c653), and r07 from commit 6fcd382, whose partition flow
and RTL are unchanged since.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 8.51 ns | WNS >= 0 | partition +0.574 ns; top -0.365 ns by the top's sign-off, -0.454 ns flat (7 endpoints, partition outputs into `u_regs` and three filter paths) | r07, r12 |
| Hold at the fast corner | >= 0 | partition +0.045 ns; top -0.003 ns by sign-off (`byp_in[44]`), +0.006 ns flat | r07, r12 |
| Scheduled offset, 16 bank macros | -1.0 ns within 0.2 ns (slow) | -1.105 to -1.111 ns slow, -0.445 ns fast, in the flat top | r12 |
| Scheduled offset, LB0 and LB1 | -2.0 ns within 0.2 ns (slow), -1.0 ns before r09 | -1.745 to -1.753 ns slow (missed), -0.770 ns fast | r12 |
| clk_core skew outside scheduled groups | 0.8 ns | 0.941 ns slow across the hierarchy (missed), 0.380 ns fast | r12 |
| Insertion delay from the block port | 5.1 ns | 4.410 ns slow, 1.968 ns fast | r12 |
| Hold buffers | under 10% of cell area | 0.90% over both levels (1,030 buffers, 16,819 um2) | r12 |
| Static IR drop | 1.5% per level | partition 0.061%; top passes its sign-off check (ideal supplies at its TopMetal2 pins) | r07, r12 |
| DRC, LVS | clean | partition and top clean (the top with each partition as its own checked cell) | r07, r12 |
| Power | - | top 103.28 mW with each partition at the 15.5 mW of its own run | r12 |
| Partition utilization at RTL freeze | 52% | 51.2% placed, 53.0% routed | r01, r07 |
| Plain channels between partitions | 40 um | 39.84 um | r04 |
| Event-to-commit latency | 8 cycles | 7 (6 for a histogram-only event) | bench, run latency |
| Spread events | 1 per cycle (1000 permille) | 1000.00 | bench, run workload |
| Hot zone | 1 per 2 cycles (500 permille) | 504.29 | bench, run hot |
| Partition cells | about 15,000 | 10,199 at first synthesis | r01 |
| Top cells | about 14,000 | 23,848 at synthesis (filter 18,922 against 8,000) | r12 |

The scheduled offsets are listed in the following table, measured by
`scripts/flat_timing.tcl` on both levels' final netlists with sign-off's
extraction (r12). An offset is the macro clock pin's arrival minus the mean
register arrival at its own level.

| Group | Reason | Planned (slow) | Slow | Fast |
|---|---|---|---|---|
| A_CLK, B_CLK of the bank macros in each partition | read side of the bank pipeline | -1.0 ns | -1.105 to -1.111 ns | -0.445 to -0.447 ns |
| A_CLK, B_CLK of LB0 and LB1 | read side of the filter line buffers; their branch is about 2 ns shorter than the top's register tree, and takes no delay of its own | -2.0 ns | -1.745 to -1.753 ns (0.25 ns off plan) | -0.770 to -0.772 ns |

## Sign-off status

Each level is judged by the installed `signoff` command, configured in
`signoff/hist_quad.toml` and `signoff/cabrera_hist.toml`. The partition's whole
run ends with SIGNOFF PASS (r07, verdict lines in `runs/r07_hist_quad_signoff.txt`).
The top's whole run on r12 is in `runs/r12_cabrera_hist_signoff.txt`, and its
figures in `runs/signoff.csv`. Its misses are listed by class in
`signoff/pending`, each with its figure:

- setup at the slow corner: 7 endpoints, worst -0.365 ns, from `u_quad2/cfg_rvalid`
  into `u_regs/cfg_rdata_q`, a path that the repair round's rerouting lengthened;
- hold at the fast corner: `byp_in[44]` into `u_byp/stage1_q[44]`, -0.003 ns;
- slew and load: 4 pins over the slew limit and up to 23 over the capacitance
  limit, among them a repair buffer's long wire (455 fF) and LB0's `A_DOUT[10]`
  (96 fF against the SRAM's 64 fF);
- port registers: one scan-out register 0.513 ns from the clk_core mean, against
  0.5 ns.

The project's own checks on the final netlists: `make scan-sim` passes on all 24
chains of the top and 4 of the partition, and `make reset-sim` (four-state, Icarus)
finds no unknown control output after reset, and fails as it must on
`tests/cases/reset_broken`. `make flat-timing` fails at the slow corner on setup,
the clk_core spread and the line buffers' offset, and passes at the fast corner.

The locked limits give `cells = 30000` for the partition and `28000` for the top,
twice the specification's estimates of 15,000 and 14,000. The estimates above are
reported against the specification's figures.

Open work, each with its cause in `runs/`:

- The slow-corner setup misses and the load limits above, by a second repair
  round against the repaired database's extraction.
- The clk_core spread across the hierarchy: the top's earliest registers (the
  pixel FIFO entries, 3.26 ns) and latest (the filter's divisor, 4.20 ns) come
  from the balance of the gate groups, which is judged at placement parasitics.
- The line buffers' offset moved from -1.94 ns at placement to -1.75 ns after
  routing; the schedule is set on placement parasitics only.
- The guided filter is 18,922 cells against the plan's 8,000 (design review R14).
- The filter's area and the exposure overlapping the previous frame's filtering
  have had no design review of their own.
- The top bench's runs take 44 to 51 s together under sign-off, over its 40 s aim.
- `flow/hist_quad/cts.tcl` keeps its own copies of the branch procedures that
  `flow/clock_branch.tcl` now holds, and both route scripts their own corner
  report, since moving them would rebuild the signed-off partition.

## Building

Tools: the `signoff` command (required; it is the project's sign-off), yosys 0.69
with read_slang, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11.

| Command | Result |
|---|---|
| `.ci/run` | the test command: model tests, lock, design, bench, coverage and mutants at both levels, the partition flow through scan stitching, early sign-off of both levels, and the floorplan check with its bad input |
| `make` | both levels to GDS: the partition with its views, then the top through its clock tree, routing, one repair round against sign-off's extraction of the routed top, and GDS |
| `make scan-sim` | shift simulation through every scan chain of both levels' final netlists |
| `make reset-sim` | four-state reset simulation of the top's final netlist, and its bad input |
| `make flat-timing` | flat timing of both final netlists, four sessions (slow and fast, func and shift), after a sign-off run of each level |
| `make clock-schedule` | the partition's offset table, skew, insertion and hold-buffer share after its clock tree |
| `make pictures` | pictures of both routed levels |
| `signoff run signoff/hist_quad.toml` | the partition's whole sign-off run, after `make hist_quad` |
| `signoff run signoff/cabrera_hist.toml` | the top's whole sign-off run, after `make` |
| `python3 model/gen_cases.py` | regenerates `tests/cases` from the reference model |
| `python3 -m unittest discover -s model` | the model's tests |

The top's routing and repair stages were run with `THREADS=12`, the rest with the
default 6. Outputs go to `build/`, which may be a link to a cache folder.

The pictures in `doc/images` are copies of `build/<level>/reports/place.png`,
written by `flow/report_placed.tcl` at the end of placement, and of
`build/cabrera_hist/reports/routed.png`, written by `make pictures`.
