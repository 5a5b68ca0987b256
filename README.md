# Cabrera-HIST

Cabrera-HIST is the histogram and depth-upsampling engine of a 128x128-pixel SPAD
flash-lidar sensor in IHP SG13G2, clocked at 117.5 MHz. Four copies of one hardened
partition, `hist_quad`, each count a quadrant's photon events into per-zone time
histograms and per-pixel intensities in four two-port SRAM banks. The top,
`cabrera_hist`, extracts one depth per 8x8 zone, upsamples the 16x16 depth map to
128x128 with a guided filter that uses intensity as its guide, sends the result on
a source-synchronous pixel port, and holds the APB register file and a 96-bit
raw-timestamp bypass. The specification is `doc/spec.rst`, the ports and registers
are in `doc/interface.rst`, the integration notes in `doc/integration.rst` and the
review table in `doc/design_review.rst`.

![cabrera_hist routed (run r19): four hist_quad partitions in a row, the band of top logic above them with LB0 and LB1 at its north edge, the bypass corridor between the second and third partition](doc/images/cabrera_hist_routed.png)

**Status: the partition ends SIGNOFF PASS; the top's whole run of r19 (commit 79edd29)
had passed every check but DRC, which had not ended when this landed. The
project's own flat timing still misses hold by 0.021 ns on two bypass inputs
against its stricter reference (below), and the top's `--release` run has not
yet passed.**

- `hist_quad`: SIGNOFF PASS in its whole run in `make signoff` and in its
  `--release` run (r19, `runs/r19_hist_quad_release.txt`), as in r07 and r16; its
  inputs are unchanged since d29c87a by their content stamps.
- `cabrera_hist`: its whole run with `--record` (r19,
  `runs/r19_cabrera_hist_signoff.txt`, copied while running) had passed 28
  checks, LVS, slack, clocks, electrical, antenna and IR among them, with DRC
  still running; it has no verdict yet. The two items that r17 left
  open close: setup by moving late registers beside their cones at placement
  (r18, r19), clock pin slew by a leaf buffer for far registers hung on branch nets.
- Release 1.0 is the database of commit 79edd29 (run r19). It is **not released
  under the release bars**: the top's `--release` run of r19 ran beside the
  partition's own run and ended SIGNOFF FAIL on the partition's missing verdict
  (levels, LVS inside `hist_quad`) and on `runs/signoff.csv`, which still held
  r17's figures; every check of the top's own database passed in it, DRC
  included. The top's `--release` run is to be made again once the whole run
  above has recorded r19's figures.

## Targets

The following table compares the specification's targets with the measured
figures. Run names refer to `runs/README.rst`. Partition figures come from r19's
whole run (the same database and figures as r07 and r16), top figures from r19's
whole run (commit 79edd29), flat figures from `make flat-timing` on that
run's extraction, and bench figures from the whole runs' bench check.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 8.51 ns | WNS >= 0 | partition +0.574 ns; top +0.117 ns (`u_filter/covariance[2]` into `covariance_magnitude[30]`); flat +0.116 ns | r19 |
| Hold at every corner, both modes | >= 0 | partition +0.045 ns; top +0.036 ns; flat -0.021 ns on `byp_in[33]` and `byp_in[50]` (the flat script counts port budgets from the whole hierarchy's mean) | r19 |
| Slew, load, fanout | Liberty and SDC limits | met at both levels | r19 |
| Antenna ratio | 200 | met at both levels | r19 |
| Clock pin slew, typical | 150 ps | met at both levels; top worst 100.8 ps | r19 |
| Port registers against the clk_core mean | 0.5 ns | met (sign-off clocks check) | r19 |
| Scheduled offset, 16 bank macros | -1.0 ns within 0.2 ns (slow) | -1.111 to -1.105 ns slow, -0.447 to -0.445 ns fast | r19 flat |
| Scheduled offset, LB0 and LB1 | -2.0 ns within 0.2 ns (slow) | -2.014 to -2.013 ns slow, -0.892 to -0.891 ns fast | r19 flat |
| clk_core register spread across the hierarchy | 0.8 ns | 0.653 ns slow, 0.339 ns fast | r19 flat |
| Insertion delay from the block port | 5.1 ns | 4.644 ns slow, 2.061 ns fast | r19 flat |
| Hold buffers | under 10% of cell area | 0.93% over the hierarchy (top 2.38%, partition 0.27%) | r19 flat |
| Static IR drop | 1.5% per level | met at both levels (sign-off ir check) | r19 |
| DRC, LVS | clean | partition clean; top LVS clean, DRC clean in the top's r19 `--release` run (without the kit's extra rules), whole-run DRC not ended at landing | r19 |
| Power, typical | - | top not yet recorded in r19 (r17: 104.0 mW), partition 15.5 mW | r19, r17 |
| Partition die | 1,767,300 um2 (locked goal) | 1,488.96 x 1,186.92 um = 1,767,282 um2 | r19 |
| Top die | 9,983,000 um2 (locked goal) | 6,170.40 x 1,617.84 um = 9,982,780 um2 | r19 |
| Event-to-commit latency | 8 cycles | 7 | bench, run latency |
| Spread events | 1000 permille | 1000.00 | bench, run workload |
| Hot zone | 500 permille | 504.29 | bench, run hot |
| Partition cells | about 15,000 (plan corrected to 10,200) | 10,199 at synthesis | r01 |
| Top cells | about 14,000 (plan corrected to 24,000) | 24,091 at synthesis, filter 19,011 | r14 |

The scheduled offsets, written by `make offset-table` from r19's flat timing into
`doc/offset_table.rst` (generated; specification section 8 shows the same table):

| Group | Reason | Planned (slow) | Slow | Fast |
|---|---|---|---|---|
| A_CLK, B_CLK of the four bank macros in each partition | read side of the bank pipeline and the macros' input hold | -1.0 ns | -1.111 to -1.105 ns | -0.447 to -0.445 ns |
| A_CLK, B_CLK of LB0 and LB1 | the line buffers' input hold at both corners and their read side, derived in specification section 8 | -2.0 ns | -2.014 to -2.013 ns | -0.892 to -0.891 ns |

Hold buffers take 0.93% of standard-cell area over the hierarchy: 854 buffers and
2.38% at the top, 54 and 0.27% in each partition (r19).

## Sign-off status

Each level is judged by the installed `signoff` command, configured in
`signoff/hist_quad.toml` and `signoff/cabrera_hist.toml`. Items still open are
listed with their figures and causes in `signoff/pending`; no sign-off item is
open.

r19 (commit 79edd29, record in `runs/r19_top_closure.rst`): `make signoff` built
nothing (content stamps) and its partition run passed, but its top run failed on
the partition verdict that the partition's run beside it had removed, and one of
its DRC processes was ended by the kernel for want of memory; the script now runs
the top after the partition. The top's whole run was then made alone
(`runs/r19_cabrera_hist_signoff.txt`, DRC not ended at landing), and the own checks
(`runs/r19_checks.txt`): flat timing fails on the hold item below; the offset
table, scan simulation and reset simulation pass. `make views` was not run on
r19's databases in this session.

One own check misses, and stays in as a listed miss:

- Flat timing (`make flat-timing`) misses hold at the fast corner by 0.021 ns on
  `byp_in[33]` and by 0.002 ns on `byp_in[50]`, into `u_byp/stage1_q`, in both
  modes. It counts the port budgets from the mean register arrival of the whole
  hierarchy (1.720 ns fast), while sign-off and the integration notes count them
  from the top's (1.779 ns), against which the top meets hold. Repairing hold to
  0.1 ns in the rounds, to cover the difference, put in 283 hold buffers and the
  round's detailed route did not converge (r19), so the margin stays at 0.05 ns.

The locked limits give `cells = 30000` for the partition and `28000` for the top,
twice the requirements' estimates of 15,000 and 14,000; figures are reported
against the requirements.

Left as they are:

- Eight candidates for logic without a function in the filter (about 270
  cells) stay in (specification section 3.5).
- Mutant survivors 96, 101, 30, 106 and 11 change nothing that the
  specification defines at the ports (reasons in `runs/r15_top_rounds.rst`).

## Building

Tools: the `signoff` command (required; it is the project's sign-off), yosys 0.69
with read_slang, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11.

| Command | Result |
|---|---|
| `.ci/run` | the test command: model tests, lock, design, bench, coverage and mutants at both levels, the partition flow through scan stitching, early sign-off of both levels, and the floorplan check with its bad input |
| `make` | both levels to GDS: the partition with its views, then the top through its clock tree, routing, two rounds of clock trim and repair each against sign-off's extraction of the round before, an antenna stage, and GDS; each stage reruns only when the content of its inputs changes (`scripts/content_stamp.py`) |
| `make signoff` | every level rebuilt, both whole sign-off runs, flat timing, offset table, scan and reset simulation and the views, one summary line a check in `build/signoff_summary.txt` (hours, not in CI) |
| `make views` | both levels' hand-off views in `build/views` (doc/integration.rst section 8) |
| `make offset-table RUN=NAME` | `doc/offset_table.rst` from the last flat timing; `make offset-table-broken` is its bad input |
| `make scan-sim` | shift simulation through every scan chain of both levels' final netlists |
| `make reset-sim` | four-state reset simulation of the top's final netlist, and its bad input |
| `make flat-timing` | flat timing of both final netlists, four sessions (slow and fast, func and shift), after a sign-off run of each level |
| `make clock-schedule` | the partition's offset table, skew, insertion and hold-buffer share after its clock tree |
| `make pictures` | pictures of both routed levels |
| `signoff run signoff/hist_quad.toml` | the partition's whole sign-off run, after `make hist_quad` |
| `signoff run signoff/cabrera_hist.toml` | the top's whole sign-off run, after `make` |
| `python3 model/gen_cases.py` | regenerates `tests/cases` from the reference model |
| `python3 -m unittest discover -s model` | the model's tests |

Thread counts are pinned in the Makefile: 6 for the partition's stages and 8 for the
top's. Outputs go to `build/`, which may be a link to a cache folder.

The pictures in `doc/images` are copies of `build/<level>/reports/place.png`,
written by `flow/report_placed.tcl` at the end of placement, and of
`build/cabrera_hist/reports/routed.png`, written by `make pictures`.
