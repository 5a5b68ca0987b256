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

![hist_quad routed: four bank macros at the corners, logic in the band between them, pins in the two mouths](doc/images/hist_quad_routed.png)

The design is not signed off. The partition `hist_quad` is routed and its own
sign-off run ends with SIGNOFF PASS (r07). The top is placed at full size on the routed
partition's views (r08) and has no clock tree or routing yet.

## Targets

The following table compares the specification's targets with the latest
measured figures. Run names refer to `runs/README.rst`. Bench figures come from
`signoff run --only bench`, and partition figures from its sign-off run r07.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, 8.51 ns | WNS >= 0 | partition +0.574 ns routed; top -0.145 ns at placement | r07, r08 |
| Hold at the fast corner | >= 0 | partition +0.045 ns routed, both modes; top not yet built | r07 |
| Scheduled offset, 16 bank macros | -1.0 ns within 0.2 ns (slow) | -1.105 to -1.111 ns slow, -0.45 ns fast | r07 |
| Scheduled offset, LB0 and LB1 | -1.0 ns within 0.2 ns (slow) | top tree not yet built | |
| clk_core skew outside scheduled groups | 0.8 ns | 0.302 ns inside the partition; top not yet built | r07 |
| Insertion delay from the block port | 5.1 ns | 2.202 ns inside the partition; top not yet built | r07 |
| Hold buffers | under 10% of cell area | at most 0.70% in the partition | r07 |
| Static IR drop | 1.5% per level | 0.061% in the partition (ideal supplies at its pins); top not yet measured | r07 |
| Partition utilization at RTL freeze | 52% | 53.0% routed | r07 |
| Plain channels between partitions | 40 um | 39.84 um | r04 |
| Event-to-commit latency | 8 cycles | 7 (6 for a histogram-only event) | bench, run latency |
| Spread events | 1 per cycle (1000 permille) | 1000.00 | bench, run workload |
| Hot zone | 1 per 2 cycles (500 permille) | 504.29 | bench, run hot |
| Partition cells | about 15,000 | 10,199 at first synthesis | r01 |
| Top cells | about 14,000 | 23,307 at first synthesis (filter 18,373 against 8,000) | r04 |

The partition's scheduled offsets are listed in the following table, measured by
`scripts/clock_schedule.tcl` on the routed database with sign-off's extracted
parasitics (r07). An offset is the macro clock pin's arrival minus the mean
register arrival.

| Group | Reason | Planned (slow) | Slow | Fast |
|---|---|---|---|---|
| A_CLK, B_CLK of u_bank0 and u_bank2 | read side of the bank pipeline | -1.0 ns | -1.111 ns | -0.446 ns |
| A_CLK, B_CLK of u_bank1 and u_bank3 | read side of the bank pipeline | -1.0 ns | -1.105 ns | -0.445 ns |
| A_CLK, B_CLK of LB0 and LB1 | read side of the filter line buffers | -1.0 ns | not built | not built |

## Sign-off status

Each level is judged by the installed `signoff` command, configured in
`signoff/hist_quad.toml` and `signoff/cabrera_hist.toml`. The partition's whole
run ends with SIGNOFF PASS (r07, verdict lines in `runs/r07_hist_quad_signoff.txt`,
figures in `runs/signoff.csv`). At the top, lock,
design, bench and mutants pass, and `--early` passes on its netlist. Its remaining
checks need a routed top, which does not exist yet. `signoff/pending` is empty
because no whole run of the top has listed a miss yet.

The locked limits give `cells = 30000` for the partition and `28000` for the top,
twice the specification's estimates of 15,000 and 14,000. The estimates above are
reported against the specification's figures.

Open work, each with its cause in `runs/`:

- The top's clock tree, with LB0 and LB1 1.0 ns ahead of the top's registers and
  the partition pins as sinks with their views' latency.
- Routing, GDS, DRC, LVS, power and IR drop at the top, and flat timing across
  the hierarchy.
- The guided filter is 18,373 cells against the plan's 8,000 (design review R14).
- The top's shared multiplier misses setup by 0.145 ns at placement (r08).
- The filter's area and the exposure overlapping the previous frame's filtering
  have had no design review of their own.
- The top bench's runs take 40 to 50 s together under sign-off, over its 40 s aim.
- Coverage joins CI at RTL freeze, which has not been declared.

## Building

Tools: the `signoff` command (required; it is the project's sign-off), yosys 0.69
with read_slang, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11.

| Command | Result |
|---|---|
| `.ci/run` | the test command: model tests, lock, design, bench and mutants at both levels, the partition flow through scan stitching, early sign-off of both levels, and the floorplan check with its bad input |
| `make` | the partition to GDS and its views, the top through placement and scan stitching |
| `make scan-sim` | shift simulation through every scan chain of both levels |
| `make clock-schedule` | the partition's offset table, skew, insertion and hold-buffer share after its clock tree |
| `signoff run signoff/hist_quad.toml` | the partition's whole sign-off run, after `make hist_quad` |
| `python3 model/gen_cases.py` | regenerates `tests/cases` from the reference model |
| `python3 -m unittest discover -s model` | the model's tests |

Outputs go to `build/`, which may be a link to a cache folder.

The pictures in `doc/images` are copies of `build/<level>/reports/place.png`,
written by `flow/report_placed.tcl` at the end of placement.
