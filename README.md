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

![cabrera_hist routed (run r21): four hist_quad partitions in a row, the band of top logic above them with LB0 and LB1 at its north edge, the bypass corridor between the second and third partition](doc/images/cabrera_hist_routed.png)

## Targets

The following table compares the specification's targets with the measured
figures. Run names refer to `runs/README.rst`. All figures come from run r21
(commit f1356e2, `make signoff` on one build): partition and top figures from the
whole sign-off runs, flat figures from `make flat-timing` on those runs'
extraction, and bench figures from the whole runs' bench check. Run r23, `make
signoff` in a clean checkout of 81217c4 with `build/` empty, rebuilt both levels
to the same final DEF and netlist and gave every figure again
(`runs/r23_make_signoff_empty.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at the slow corner, 8.51 ns | WNS >= 0 | partition +0.574 ns; top +0.038 ns (`u_filter/covariance[2]` into `covariance_magnitude[30]`); flat +0.038 ns | r21, f1356e2 |
| Hold at every corner, both modes | >= 0 | partition +0.045 ns; top +0.051 ns; flat +0.045 ns (inside a partition), bypass inputs +0.052 ns | r21, f1356e2 |
| Slew, load, fanout | Liberty and SDC limits | met at both levels | r21, f1356e2 |
| Antenna ratio | 200 | met at both levels | r21, f1356e2 |
| Clock pin slew, typical | 150 ps | partition 59.8 ps, top 101.3 ps | r21, f1356e2 |
| Port registers against their clock's mean | 0.5 ns (clk_core, clk_pix), 1.2 ns (clk_apb) | clk_core: partition 0.186 ns, top 0.161 ns; top clk_pix 0.015 ns, clk_apb 0.501 ns (all slow corner, sign-off clocks check) | r21, f1356e2 |
| Scheduled offset, 16 bank macros | -1.0 ns within 0.2 ns (slow) | -1.111 to -1.105 ns slow, -0.447 to -0.445 ns fast | r21 flat timing, f1356e2 |
| Scheduled offset, LB0 and LB1 | -2.0 ns within 0.2 ns (slow) | -2.017 to -2.016 ns slow, -0.895 ns fast | r21 flat timing, f1356e2 |
| clk_core register spread across the hierarchy | 0.8 ns | 0.652 ns slow, 0.354 ns fast | r21 flat timing, f1356e2 |
| Insertion delay from the block port | 5.1 ns | 4.645 ns slow, 2.076 ns fast | r21 flat timing, f1356e2 |
| Hold buffers | under 10% of cell area | 0.99% over the hierarchy (top 2.56%, partition 0.27%) | r21 flat timing, f1356e2 |
| Static IR drop | 1.5% per level (3% in total) | partition 0.061%, top 0.234% (sign-off ir check) | r21, f1356e2 |
| DRC, LVS | clean | clean at both levels; the top's whole run with the kit's extra rules | r21, f1356e2 |
| Power, typical | - | top 103.99 mW with each partition at 15.5 mW | r21, f1356e2 |
| Partition die | 1,767,300 um2 (locked goal) | 1,488.96 x 1,186.92 um = 1,767,282 um2 | r21, f1356e2 |
| Top die | 9,983,000 um2 (locked goal) | 6,170.40 x 1,617.84 um = 9,982,780 um2 | r21, f1356e2 |
| Partition utilization at RTL freeze | 52% | 51.2% after placement (894,318 um2 over the core) | r21 placement, f1356e2 |
| Plain channels between partitions | at most 40 um | 39.84 um | r21, f1356e2 |
| Event-to-commit latency | 8 cycles | 7 | r21 bench, test=latency, f1356e2 |
| Spread events | 1000 permille | 1000.00 | r21 bench, test=workload, f1356e2 |
| Hot zone | 500 permille | 504.29 | r21 bench, test=hot, f1356e2 |
| Partition cells | about 15,000 (plan corrected to 10,200) | 10,199 at synthesis (first in r01) | r21 synthesis, f1356e2 |
| Top cells | about 14,000 (plan corrected to 24,000) | 24,091 at synthesis, filter 19,011 (first in r14) | r21 synthesis, f1356e2 |

The clock, IR and power items of both sign-off runs, the pixel port's slack and the
clock arrivals per clock are excerpted in `runs/r21_clocks_ir_power.txt`.

## Sign-off status

**Release 1.0 is commit 5e72afa (run r21), tagged `release-1.0`. Both levels end SIGNOFF PASS in
their whole runs and in their `--release` runs, and every own check of `make
signoff` passes: scan shift, reset, flat timing across the hierarchy, the clock
schedule and the hand-off views.**

- `hist_quad`: SIGNOFF PASS in its whole run with `--record` in r21's `make signoff`
  (`runs/r21_make_signoff.txt`) and in its `--release` run
  (`runs/r21_hist_quad_release.txt`); its database is unchanged since d29c87a by
  its content stamps, and passed in r07, r16, r19 and r20 as well.
- `cabrera_hist`: SIGNOFF PASS in its whole run with `--record` in r21's `make
  signoff` and in its `--release` run (`runs/r21_cabrera_hist_release.txt`).
- r20 closed the last own miss of r19, flat-timing hold on two bypass inputs, by
  delay cells beside the bypass registers in the repair rounds; its whole top run
  then failed the routing check on minimum-area shapes that the antenna stage's
  extraction had dropped, which r21 corrected (`runs/r20_bypass_hold.rst`). r19's
  database (commit 79edd29) had also ended SIGNOFF PASS at the top in its whole
  run and its `--release` run (`runs/r19_cabrera_hist_signoff.txt`,
  `runs/r19_cabrera_hist_release.txt`).

r23 repeated the whole of `make signoff` from an empty `build/` at commit
81217c4, whose design files are those of f1356e2, and ended FULL SIGNOFF PASS
with r21's databases and figures (`runs/r23_make_signoff.txt`). Its Makefile adds
the kit's views, the tools' versions and each stage's settings to the content
stamps, so a build folder made before 81217c4 reruns every stage once.

Each level is judged by the installed `signoff` command, configured in
`signoff/hist_quad.toml` and `signoff/cabrera_hist.toml`. `signoff/pending` lists
no open item: every sign-off item and every own check passes in r21.

r21 (commit f1356e2, records in `runs/r20_bypass_hold.rst` and
`runs/r21_make_signoff.txt`): `make signoff` in a clean clone of that commit, over
the build folder kept from r19 and r20 (the content stamps reran the antenna stage
and the GDS, whose script had changed, and nothing else), ran the partition's
whole run, then the top's, both with `--record`, then flat
timing, the offset table, scan and reset simulation and the views, and ended
FULL SIGNOFF PASS. The `--release` runs of both levels followed and passed.

Flat timing counts the port budgets from the mean register arrival of the whole
hierarchy (1.721 ns fast in r21), sign-off and the integration notes from the
top's own registers (1.781 ns). In r19 that difference made flat timing miss hold
on `byp_in[33]` by 0.021 ns while the top met it; r20's repair rounds give the
bypass inputs 0.08 ns more hold margin by delay cells beside their registers.

The locked limits give `cells = 30000` for the partition and `28000` for the top,
twice the requirements' estimates of 15,000 and 14,000; figures are reported
against the requirements.

Left as they are:

- Eight candidates for logic without a function in the filter stay in release
  1.0 (specification section 3.5). Run r24 removed the first seven on a trial of
  the RTL: the bench passed unchanged, with 120 flip-flops and 491 filter cells
  fewer (`runs/r24_filter_candidates.rst`). Its layout in run r25 failed the
  top's sign-off (setup -1.398 ns on the clk_core reset net through a repair
  buffer, an `sg13g2_buf_1` at 358.5 fF, two antenna nets and five pins over
  their load), so the trim did not land; the repair rounds must first size their
  own buffers against sign-off's extraction (`runs/r25_filter_trim_layout.rst`).
- Mutant survivors in r21 (both levels pass the mutant bar with them; the
  sign-off notes list them in `runs/r21_make_signoff.txt`). None changes a port
  in a way that the specification defines, so no directed test can catch it
  within the specified clocks and reset lengths; the design stays as it is:
  - top 96, `frame_ctrl` `cut_start = frame_cut && cut_q`: the cut acts one
    clk_core cycle later and for as long as `frame_cut` is high. The
    specification's bound on the cut's arrival (64 ns) governs only whether a
    readout starts, which `S_QUIESCE` decides from `frame_cut` itself; what
    remains is a readout command that may issue in the cut's first cycle and
    lengthen the abort, and the specification gives no bound on the time from a
    cut to STATUS.ready. A sweep of `rst_pix_n` over 311 clk_core cycles found
    no port difference (r15, `runs/r15_top_rounds.rst`).
  - top 101 and 106, `pix_out`: 101 stops the reader's drop of a word that is
    not a line start between lines outside the post-reset discard, and 106
    changes the column count only while the FIFO is dry in mid-line. Lines
    enter the FIFO as 128 whole words, and the specification (section 3.6) has
    the FIFO never run dry once a line has started, so neither case arises;
    after a reset the reader drops up to the frame-start mark, which both
    mutants leave alone.
  - top 11, `u_quad1` `events_empty` without the banks' busy flags: the top's
    seven settle cycles after an exposure cover the bank pipeline, so no top
    run reaches it; the partition's own bench catches the same change.
  - partition 109, `evt_in` `evt_ready` reset by the pin alone: it differs
    only for a `rst_core_n` pulse of one clk_core cycle, since from the second
    cycle `clear_done` is low and holds ready low; the specification's minimum
    reset length is 8 clk_apb periods (320 ns, 37 clk_core cycles).
- The top's setup margin is small (+0.038 ns in r21, +0.117 ns in r19, on the
  same filter path): the rounds' reroutes move it by up to 0.1 ns from one build
  to the next.

## Scheduled offsets

The following table gives the scheduled offsets, written by `make offset-table` from
r21's flat timing into `doc/offset_table.rst` (generated; specification section 8
shows the same table).

| Group | Reason | Planned (slow) | Slow | Fast |
|---|---|---|---|---|
| A_CLK, B_CLK of the four bank macros in each partition | read side of the bank pipeline and the macros' input hold | -1.0 ns | -1.111 to -1.105 ns | -0.447 to -0.445 ns |
| A_CLK, B_CLK of LB0 and LB1 | the line buffers' input hold at both corners and their read side, derived in specification section 8 | -2.0 ns | -2.017 to -2.016 ns | -0.895 ns |

Hold buffers take 0.99% of standard-cell area over the hierarchy: 929 buffers and
2.56% at the top, 54 and 0.27% in each partition (r21). At the top they include
the bypass inputs' delay cells beside their registers.

## Building

Tools: the `signoff` command (required; it is the project's sign-off), yosys 0.69
with read_slang, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2
kit in `$PDK_ROOT`, Verilator 5, Icarus Verilog 13, KLayout and Python 3.11.

| Command | Result |
|---|---|
| `.ci/run` | the test command: model tests, lock, design, bench, coverage and mutants at both levels, the partition flow through scan stitching, early sign-off of both levels, and the floorplan check with its bad input |
| `make` | both levels to GDS: the partition with its views, then the top through its clock tree, routing, two rounds of clock trim and repair each against sign-off's extraction of the round before, an antenna stage, and GDS; each stage reruns only when the content of its inputs changes (`scripts/content_stamp.py`: scripts, constraints, RTL, upstream databases, the partition's views, the kit's views, the tools' versions and the stage's settings such as its thread count; run r22 shows a new checkout over a kept build rerunning nothing and an edited stage script rerunning that stage and those after it, `runs/r22_content_stamps.rst`) |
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

The pictures in `doc/images` come from run r21's build: `cabrera_hist_place.png`
from `build/cabrera_hist/reports/place.png`, written by `flow/report_placed.tcl` at
the end of placement, and both `*_routed.png` from `build/<level>/reports/routed.png`,
written by `make pictures`. The placement picture and the partition's picture are
reduced to 256 colours (and the partition's to 640 pixels wide) by ImageMagick's
`convert`.
