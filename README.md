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

![cabrera_hist routed: four hist_quad partitions in a row, the band of top logic above them with LB0 and LB1 at its north edge, the bypass corridor between the second and third partition](doc/images/cabrera_hist_routed.png)

The design is not signed off. The partition `hist_quad` passes its own whole
sign-off run (SIGNOFF PASS, r07, and again under signoff 1.6d with the die-area
goal of the locked limits on the same database, commit 654083b). The top was
rebuilt in r14 and r15 with the fixes of its r12 misses (a configuration return
stage, a registered cycle decode, landing cells at the SRAM and partition pins, a
clock trim on sign-off's extraction of the routed top) and judged by
`signoff run --only parasitics,slack,clocks,electrical` after two repair rounds.
No whole sign-off run, `make signoff` or release run was made on r15, and the
flow at the last commit is again the one that made the judged database; the
build's own database at that commit came from the later set (see Sign-off
status) and must be remade by `make`.

## Targets

The following table compares the specification's targets with the latest
measured figures. Run names refer to `runs/README.rst`. Partition figures come
from r07 (commit 6fcd382, RTL and flow unchanged since), top figures from r15's
database after two repair rounds (flow at commit 154a81a, sign-off's extraction,
`--only` run), bench figures from `signoff run --only bench`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 8.51 ns | WNS >= 0 | partition +0.574 ns; top -0.254 ns, 2 of 8,505 endpoints (`u_filter/multiply_result[7]` into `wide_y[22]`); r12 was -0.365 ns on 7 | r07, r15 |
| Hold at every corner | >= 0 | partition +0.045 ns; top +0.058 ns | r07, r15 |
| Slew and load | Liberty and SDC limits | top: load met, 3 pins over the slew limit behind the bypass input wires (worst 2.625 ns against 2.507) | r15 |
| Clock pin slew, typical | 150 ps | 179.6 ps on 9 of 4,025 pins behind one filter leaf | r15 |
| Port registers against the clk_core mean | 0.5 ns | met (r12: 0.513 ns) | r15 |
| Scheduled offset, 16 bank macros | -1.0 ns within 0.2 ns (slow) | -1.105 to -1.111 ns slow, -0.445 ns fast, flat | r12 |
| Scheduled offset, LB0 and LB1 | -2.0 ns within 0.2 ns (slow) | -1.974 ns slow on sign-off's extraction after the trim, flat timing not run | r15 |
| clk_core spread outside scheduled groups | 0.8 ns | top group means 3.97 to 4.18 ns against the partitions' 4.017 ns after the trim; flat spread not run (r12: 0.941 ns) | r15 |
| Insertion delay from the block port | 5.1 ns | about 4.2 ns slow at the latest top register (r12 flat: 4.410 ns) | r15 |
| Hold buffers | under 10% of cell area | 0.90% over both levels | r12 |
| Static IR drop | 1.5% per level | partition 0.061%; top 0.240% VDD, 0.200% VSS | r07, r12 |
| DRC, LVS | clean | partition and top clean | r07, r12 |
| Power | - | top 103.28 mW | r12 |
| Partition die | 1,767,300 um2 (locked goal) | 1,488.96 x 1,186.92 um = 1,767,282 um2 | r07 |
| Top die | 9,983,000 um2 (locked goal) | 6,170.40 x 1,617.84 um = 9,982,780 um2 | r15 |
| Event-to-commit latency | 8 cycles | 7 | bench, run latency |
| Spread events | 1000 permille | 1000.00 | bench, run workload |
| Hot zone | 500 permille | 504.29 | bench, run hot |
| Partition cells | about 15,000 (plan corrected to 10,200) | 10,199 at synthesis | r01 |
| Top cells | about 14,000 (plan corrected to 24,000) | 24,091 at synthesis, filter 19,011 | r14 |

The scheduled offsets are listed in the following table. The bank figures are
r12's flat timing; the line buffers' figure is the trim's own measurement on
sign-off's extraction of r15. `make offset-table` writes the full table into
`doc/offset_table.rst` from flat timing, which was not run on r15.

| Group | Reason | Planned (slow) | Slow | Fast |
|---|---|---|---|---|
| A_CLK, B_CLK of the bank macros in each partition | read side of the bank pipeline | -1.0 ns | -1.105 to -1.111 ns (r12) | -0.445 to -0.447 ns (r12) |
| A_CLK, B_CLK of LB0 and LB1 | the macros' input hold and read side, derived in specification section 8 | -2.0 ns | -1.974 ns (r15) | not measured |

## Sign-off status

Each level is judged by the installed `signoff` command, configured in
`signoff/hist_quad.toml` and `signoff/cabrera_hist.toml`. The partition's whole
run ends with SIGNOFF PASS (r07). The top's last whole run is r12 (SIGNOFF FAIL,
27 checks passed, `runs/r12_cabrera_hist_signoff.txt`). On r15 after two repair
rounds, `--only parasitics,slack,clocks,electrical` left three classes open,
listed with their figures in `signoff/pending`:

- setup at the slow corner, 2 filter endpoints, -0.254 ns;
- slew at the slow corner, 3 pins on the bypass inputs;
- clock pin slew at the typical corner, 9 pins behind one leaf.

A third round with a clock-leaf buffer (commit 6631dd8, judged at f442cbf) read
worse on every class (setup -0.284 ns, hold -0.040 ns, 10 slew pins, clock slew
268 ps, port skew 0.61 ns), so the flow went back to the two rounds of 154a81a,
whose database is the best judged. One set with the corridor's cells held left a
hold delay cell on `byp_in[5]` driving 0.79 pF and missed setup by 1.74 ns (record
`runs/r15_top_rounds.rst`). The
project's own scripts (`make flat-timing`, `make scan-sim`, `make reset-sim`,
`make offset-table`, `make views`) were not run on r15. `make signoff` and the
release run were not made, so release 1.0 is not stated.

The locked limits give `cells = 30000` for the partition and `28000` for the top,
twice the requirements' estimates of 15,000 and 14,000; figures are reported
against the requirements.

Open work, with its cause in `runs/`:

- Remake the judged database with `make`, fix the three open classes at their
  cause (the bypass inputs' hold delay cells, the filter leaf's clock wire), then `make signoff RUN=r16 SIGNOFF_FLAGS="--release --record"`.
- The bypass corridor: the routing stage's hold repair, judged on placement
  parasitics since r15, puts delay cells at the bypass input pins that drive the
  whole corridor wire. The bypass registers' clock group sits about 0.35 ns
  before the mean, which is what asks for that hold delay.
- Eight candidates for logic without a function in the filter (about 270
  cells) stay in (specification section 3.5).
- Mutant survivors 96, 101, 30, 106 and 11 change nothing that the
  specification defines at the ports (reasons in `runs/r15_top_rounds.rst`).
- Flat timing, scan and reset simulation and the views of the new database.

## Building

Tools: the `signoff` command (required; it is the project's sign-off), yosys 0.69
with read_slang, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11.

| Command | Result |
|---|---|
| `.ci/run` | the test command: model tests, lock, design, bench, coverage and mutants at both levels, the partition flow through scan stitching, early sign-off of both levels, and the floorplan check with its bad input |
| `make` | both levels to GDS: the partition with its views, then the top through its clock tree, routing, two rounds of clock trim and repair each against sign-off's extraction of the round before, and GDS; each stage reruns only when the content of its inputs changes (`scripts/content_stamp.py`) |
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
