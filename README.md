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

![hist_quad after placement: four bank macros at the corners, logic in the band between them](doc/images/hist_quad_place.png)

The design is not signed off. Both levels are placed at full size, the partition
has its clock tree with the scheduled macro offset, and nothing is routed yet.

## Targets

The following table compares the specification's targets with the latest
measured figures. Run names refer to `runs/README.rst`, and bench figures come
from `signoff run --only bench` at commit `b4fd412`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_core period, setup at slow corner | 8.51 ns, WNS >= 0 | partition +0.016 ns after the clock tree; top -0.005 ns at placement | r05, r04 |
| Hold at fast corner | >= 0 | partition +0.048 ns after the clock tree; top not yet built | r05 |
| Scheduled offset, 16 bank macros | -1.0 ns within 0.2 ns (slow) | -1.033 to -1.038 ns slow, -0.43 ns fast | r05 |
| Scheduled offset, LB0 and LB1 | -1.0 ns within 0.2 ns (slow) | not yet built | |
| clk_core skew outside scheduled groups | 0.8 ns | 0.361 ns inside the partition; top not yet built | r05 |
| Insertion delay from the block port | 5.1 ns | 2.257 ns inside the partition; top not yet built | r05 |
| Hold buffers | under 10% of cell area | 0.27% in the partition | r05 |
| Static IR drop | 1.5% per level | not yet measured | |
| Partition utilization at RTL freeze | 52% | 51.2 to 51.4% after placement | r03, CI |
| Plain channels between partitions | 40 um | 39.84 um | r04 |
| Event-to-commit latency | 8 cycles | 7 (6 for a histogram-only event) | bench, run latency |
| Spread events | 1 per cycle (1000 permille) | 1000.00 | bench, run workload |
| Hot zone | 1 per 2 cycles (500 permille) | 504.29 | bench, run hot |
| Partition cells | about 15,000 | 10,199 at first synthesis | r01 |
| Top cells | about 14,000 | 23,307 at first synthesis (filter 18,373 against 8,000) | r04 |

## Sign-off status

Each level is judged by the installed `signoff` command, configured in
`signoff/hist_quad.toml` and `signoff/cabrera_hist.toml`. Its checks lock,
design, bench and mutants pass at both levels, and `--early` passes on the placed
partition and on the top's netlist. The remaining checks need a routed database
and GDS, which do not exist yet, so no full run has been made.
`signoff/pending` is empty because no full run has listed a miss yet.

The locked limits give `cells = 30000` for the partition and `28000` for the top,
twice the specification's estimates of 15,000 and 14,000. The estimates above are
reported against the specification's figures.

Open work, each with its cause in `runs/`:

- The top's clock tree, with LB0 and LB1 1.0 ns ahead of the top's registers.
- Routing, GDS, DRC, LVS, power and IR drop at both levels.
- The guided filter is 18,373 cells against the plan's 8,000 (design review R14).
- The top's shared multiplier has 0.005 ns of setup slack at placement, which will
  not survive the clock tree.
- The filter's area and the exposure overlapping the previous frame's filtering
  have had no design review of their own.

## Building

Tools: the `signoff` command (required; it is the project's sign-off), yosys 0.69
with read_slang, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11.

| Command | Result |
|---|---|
| `.ci/run` | the test command: model tests, lock, design, bench and mutants at both levels, the partition flow through scan stitching, early sign-off of both levels, and the floorplan check with its bad input |
| `make` | both levels through placement, the partition through its clock tree |
| `make scan-sim` | shift simulation through every scan chain of both levels |
| `make clock-schedule` | the partition's offset table, skew, insertion and hold-buffer share |
| `python3 model/gen_cases.py` | regenerates `tests/cases` from the reference model |
| `python3 -m unittest discover -s model` | the model's tests |

Outputs go to `build/`, which may be a link to a cache folder.

The pictures in `doc/images` are copies of `build/<level>/reports/place.png`,
written by `flow/report_placed.tcl` at the end of placement.
