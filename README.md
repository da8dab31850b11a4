# Readfield-FMC

Readfield-FMC is the fail-mask and continue-on-fail controller of a 128-channel
tester pin-card ASIC in IHP SG13G2 at 160 MHz. Four hardened partitions
(`fmc_part`, 32 channels and five 256x64 SRAMs each) take the compare results of
the pin electronics, keep each channel's fail history and capture the failing
vectors, and a shared top (`fmc_top`, two 256x32 SRAMs) merges their fail
counts into PASS, MASK, BRANCH or STOP decisions for the pattern sequencer and
serves a 32-bit AHB-Lite slave. The specification is `doc/specification.rst`,
the ports and registers are in `doc/interface.rst`.

![routed top with its four partitions](runs/fmc_top_final.png)

**Release 1.0 is commit 63965b4.** `make signoff` from a clean clone of it,
with an empty build folder and home folder, rebuilt both levels, gave
SIGNOFF PASS at both and passed every own check and the hand-off in 49
minutes, and `signoff run --release` passed at both levels on the same
layouts (`runs/release-1.0.rst`). The figures below are those of that
commit's layouts. What stays open is listed under Closed and open: one
mutant survivor, no metal fill, two reset arcs of the Liberty view, and
the other items there, none of them a sign-off item.

`signoff run` in full, with `--record`, gave **SIGNOFF PASS** at both levels
with the current locked limits (the die goals and the `seq_ready` output
budget included) on the layouts that `make routed` built from commit
9414060 in an empty build folder (`runs/signoff.rst`,
`runs/excerpts/fmc_part-signoff.txt`, `runs/excerpts/fmc_top-signoff.txt`,
figures in `runs/signoff.csv`). Those layouts are the frozen outline's of
commit ff20eca, and every recorded figure came out the same. The project's
own checks pass on them, and `signoff/pending` lists nothing.

The block is handed to chip integration by `make handoff`, which builds
the GDS, abstract LEF, Liberty views, netlists, SPEF, standalone SDC, pin
map with partition budgets, flat timing reports and layer densities into
`build/handoff/` and reads the views back. The integration notes
(`doc/integration.rst`) are the chip team's reference, and
`runs/handoff.rst` records the read-back.

## Targets and measured results

Figures come from the layouts of commit 9414060 (the same as ff20eca's,
and byte for byte those of release 1.0),
judged by the full `signoff` runs recorded in `runs/signoff.csv` and by the
project's own checks named in the last column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Vector clock, setup at slow (1.08 V, 125 C), 5% OCV, 190 ps | 6.25 ns, slack >= 0 | partition +0.465 ns; top +0.217 ns on a path under `set_max_delay`, +0.564 ns on `vec_clk`'s own paths (table below) | `signoff` slack, each level |
| Hold at fast and slow, 50 ps | slack >= 0 | partition +0.083 ns, top +0.090 ns | `signoff` slack |
| Flat timing across both levels, func and shift, slow and fast | slack >= 0 | setup +0.207 ns, hold +0.044 ns | `make flat` |
| Partition port budgets in all four placed copies | cmp 3.4 ns, others 3.0 ns in, 2.5 ns out | met in all four; least margin 0.204 ns (`cmp_data[227]`, NW) | `make flat`, `make handoff-pins` |
| Fabric clock | 10 ns | setup +2.599 ns, hold +0.090 ns (table below) | `signoff` slack |
| Sequencer outputs `seq_ready`, `dec_*` | 2.5 ns output budget in func | met; worst output path `seq_ready`, +2.468 ns at slow | `signoff` slack (output setup) |
| Clock trees: copies within 0.35 ns of the top and of each other, skew 1.0 ns | specification, section Clocking | least margin 0.083 ns (NW and SW 0.267 ns early at slow); skew 0.230 ns; spread 0.143 ns | `make clock`, `runs/clock-tree.rst` |
| Throughput | 4 channel-vectors per channel and clock | 512 per clock over 128 channels = 4.0 | bench `test=workload`, `signoff` goals |
| Compare-in to decision | 8 clocks or fewer | 8 clocks, checked on every group | bench |
| Die | about 1.25:1, under 7 mm2; locked outline | 2636 x 2136 um, 5.63 mm2, 1.234:1; die goals met | floorplan check, `signoff` goals |
| Cells against the estimates | planned 26,000 a partition, 20,000 the top | synthesized at `CHANNELS` = 32: 13,782 and 2,680; the specification's corrected sizes 13,800 and 2,700; routed without fill 19,406 and 8,730 (scan, clock tree, repair) | `signoff` size, `runs/first-synthesis.rst` |
| Partition starting utilization | 62% | 63.6% placed, 67.2% routed | floorplan check |
| Plain channel between partitions | 40 um or less | 40 um | floorplan check |
| Power on the workload, typical corner | reported | partition 10.33 mW each, top 47.18 mW with the four partitions | `signoff` power |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.035%, top 0.059% (ideal supplies at the grid's own pins) | `signoff` ir |
| Routing, antennas, DRC, LVS | clean | clean at both levels | `signoff` |
| Equivalence, final netlist to RTL | proved | proved at both levels | `signoff` equiv and rtl, `make equiv` |
| Gate-level simulation, synthesized and final netlists | every run passes | 12 runs from 4 starts each, both levels | `signoff` gatesim |
| Coverage | 90% of lines and branches | partition 100% / 100%, top 99.0% / 98.2% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 control | partition 28 of 30 and 20 of 20, top 30 of 30 and 20 of 20; survivors 2 and 0, one of the two proved to change no output | `signoff` mutants, `make proofs`, `runs/bench.rst` |
| Scan: 4 chains a partition, 3 in the top, shift at 50 MHz | every chain shifts | 19 chains, 13,271 flops, all shift | `make sims` |

Worst slack of each clock in ns, from the timing reports of the same
sign-off runs (`runs/excerpts/clock-slack.md`, written by
`runs/clock_slack.py` from the layouts of commit 9414060). The top's path
delay group holds the crossings and reset inputs under `set_max_delay`.

| Level, clock | func slow setup | func slow hold | func fast setup | func fast hold | shift slow setup | shift slow hold | shift fast setup | shift fast hold |
|---|---|---|---|---|---|---|---|---|
| `fmc_part`, `vec_clk` | +0.465 | +0.254 | +1.644 | +0.083 | +14.215 | +0.254 | +15.394 | +0.083 |
| `fmc_top`, `vec_clk` | +0.564 | +0.325 | +2.571 | +0.102 | +11.344 | +0.325 | +13.406 | +0.102 |
| `fmc_top`, `fab_clk` | +2.599 | +0.664 | +3.846 | +0.090 | +9.347 | +0.664 | +12.450 | +0.090 |
| `fmc_top`, path delay | +0.217 | none | +0.829 | none | +4.039 | none | +5.376 | none |

Clock insertion delay from the block's clock port, at slow / typical /
fast, mean of the registers (`runs/clock-tree.rst`): `vec_clk` top 2.971 /
1.869 / 1.247 ns, partition copies 2.704 to 2.847 / 1.728 to 1.800 / 1.165
to 1.198 ns; `fab_clk` top 0.543 / 0.340 / 0.224 ns.

![routed partition](runs/fmc_part_final.png)

## RTL freeze

The RTL is frozen at commit ff20eca. It has not changed since commit
dd8b286, and the outline that goes with it is fixed from that commit on:

| Object | Position (um) | Size (um) |
|---|---|---|
| die | 0, 0 | 2636 x 2136 (5.63 mm2, 1.234:1) |
| partitions NW, NE (R0) | x 30.24 and 1338.24, y 1226 | 1268 x 880 each |
| partitions SW, SE (MX) | x 30.24 and 1338.24, y 30 | 1268 x 880 each |
| top band | y 910 to 1226 | 2636 x 316 |
| monitor keep-out | 879, 1078 | 300 x 300 |
| notch of each partition (R0) | x 839 to 1159, y 0 to 162 | 320 x 162 |

The partition size follows from its placed cell area (0.328 mm2 from
13,782 synthesized cells at `CHANNELS` = 32) and the 62% start, with its
height set by the SRAM column; the specification's Floorplan section gives
the derivation and `runs/fmc_part-outline.rst` the run. A later RTL change
needs a reason from a report, a review or a failing test.

## Closed and open

Closed: the full-size RTL of both levels with the testbench and reference
model, constraints by mode, the layout flow of both levels from synthesis to
an assembled GDS with partition views, the scan chains, full sign-off of
both levels with the current locked limits, the outline at the 62% start,
the clock tree figures and their bounds, the hand-off views with their
read-back, and the project's own checks (floorplan and scan targets, scan
shift and four-state reset simulations, flat timing with budgets, clock
trees, equivalence, the mutant proof, the hand-off read-back), each with the
cases it must fail on.

Open, each with its cause in `runs/` or the integration notes:

- two mutant survivors at the partition. The first-fail clock gate's
  (`fmc_clock_gate.v:8`) is proved to change no output (`make proofs`).
  The mask SRAM enable's (`fmc_mask_unit.v:26`) stays listed: no port that
  the top drives can show it, and no proof of it was written
  (`runs/bench.rst`);
- metal fill: the block is delivered without it, and every metal layer and
  Activ is under the kit's minimum density (Metal2 18.3% against 35%), so
  the chip's fill must cover it (`doc/integration.rst`, section Metal fill
  and density);
- the Liberty view gives `fab_rst_n` setup and hold arcs against
  `vec_clk` that the block does not time, and no arc for `vec_rst_n`; the
  typical Liberty view was not timed back (`runs/handoff.rst`);
- the clock trees' insertion-delay bounds are the measured trees plus 10%,
  since no budget fixes them (`runs/clock-tree.rst`);
- the IR-drop figures take the grid's own pins as ideal sources, not the
  package's bumps or pads, which the plan does not place;
- flat hold at the fast corner is met with 0.044 ns to spare, the least
  timing margin of the block, and the room that the chip's fill has;
- the die is 1.234:1, 1.3% under 1.25:1, because its height follows the
  SRAM column (`runs/fmc_part-outline.rst`).

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the bench and mutants through `signoff`, the mutant proof, builds
both levels at full size to GDS, judges the routed layouts with `signoff`'s
layout and timing checks and `--early` on the placed ones, proves
equivalence, and runs the project's own checks: floorplan, scan and reset
simulations, flat timing with the pin map, clock trees and the hand-off
read-back. `make signoff` runs both levels' full sign-off, the same own
checks and `make handoff`, which adds the pin map, flat timing reports and
layer densities to `build/handoff/`.
`make fmc_part-final fmc_part-views fmc_top-final` builds the layouts
alone; results go to `build/`, which is best made a link to a cache folder.
Stages are redone when the content of a committed file that they read
changes, not its date: every make first gives unchanged files their recorded
dates back (`flow/common/content_dates.py`, record in
`build/content_dates.tsv`), and the partition's views and GDS are installed
for the top only when their content changes.

The project needs the `signoff` command (its sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator,
and the team's synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of both levels, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout settings and scripts of each level and those they share |
| `checks/`, `tests/` | the project's own checks and the cases they must fail on |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
