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

`signoff run` in full gave **SIGNOFF PASS** at both levels on the layouts
built from commit ff20eca, with the frozen outline (`runs/signoff.rst`,
`runs/excerpts/fmc_part-signoff.txt`, `runs/excerpts/fmc_top-signoff.txt`,
figures in `runs/signoff.csv`). The project's own checks pass on the same
layouts, and `signoff/pending` lists nothing. `make signoff` from a clean
clone of commit fd7b1b3 rebuilt both levels and passed end to end in 28
minutes (`runs/signoff.rst`).

## Targets and measured results

Figures come from the layouts and bench of commit ff20eca, judged by the full
`signoff` runs recorded in `runs/signoff.csv` and by `make check-flat` and
`make check-floorplan`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Vector clock, setup at slow (1.08 V, 125 C), 5% OCV, 190 ps | 6.25 ns, slack >= 0 | partition +0.465 ns, top +0.217 ns | `signoff` slack, each level |
| Hold at fast and slow, 50 ps | slack >= 0 | partition +0.083 ns, top +0.090 ns | `signoff` slack |
| Flat timing across both levels, func and shift, slow and fast | slack >= 0 | setup +0.207 ns, hold +0.044 ns | `make check-flat` |
| Partition port budgets in all four placed copies | cmp 3.4 ns, others 3.0 ns in, 2.5 ns out | met in all four; least margin 0.204 ns (`cmp_data[227]`, NW) | `make check-flat` |
| Fabric clock | 10 ns | met (in the top's slack) | `signoff` slack |
| Throughput | 4 channel-vectors per channel and clock | 512 per clock over 128 channels = 4.0 | bench `test=workload`, `signoff` goals |
| Compare-in to decision | 8 clocks or fewer | 8 clocks, checked on every group | bench |
| Die | about 1.25:1, under 7 mm2 | 2636 x 2136 um, 5.63 mm2, 1.234:1 | floorplan check |
| Partition starting utilization | 62% | 63.6% placed, 67.2% routed | floorplan check |
| Plain channel between partitions | 40 um or less | 40 um | floorplan check |
| Power on the workload, typical corner | reported | partition 10.33 mW each, top 47.18 mW with the four partitions | `signoff` power |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.035%, top 0.059% (ideal supplies at the grid's own pins) | `signoff` ir |
| Routing, antennas, DRC, LVS | clean | clean at both levels | `signoff` |
| Equivalence, final netlist to RTL | proved | proved at both levels | `signoff` equiv and rtl, `make equiv` |
| Gate-level simulation, synthesized and final netlists | every run passes | 12 runs from 4 starts each, both levels | `signoff` gatesim |
| Coverage | 90% of lines and branches | partition 100% / 100%, top 99.0% / 98.2% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 control | all draw: partition 28 of 30, top 29 of 30; control draw: 20 of 20 at both; survivors 2 and 1 | `signoff` mutants |
| Scan: 4 chains a partition, 3 in the top, shift at 50 MHz | every chain shifts | 19 chains, 13,271 flops, all shift | `make sims` |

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

Closed: the full-size RTL of both levels with the testbench and reference model,
constraints by mode, the layout flow of both levels from synthesis to an
assembled GDS with partition views, the scan chains, full sign-off of both
levels, the outline at the 62% start, and the project's own checks (floorplan
and scan targets, scan shift and four-state reset simulations, flat timing
with budgets, equivalence).

Open, each with its cause in `runs/`:

- three mutant survivors that the bench cannot catch in a zero-delay
  simulation or through the crossing's latency window (`runs/bench.rst`);
- the IR-drop figures take the grid's own pins as ideal sources, not the
  package's bumps or pads, which the plan does not place;
- the die is 1.234:1, 1.3% under 1.25:1, because its height follows the
  SRAM column (`runs/fmc_part-outline.rst`).

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the bench and mutants through `signoff`, builds both levels at full size
to GDS, judges the routed layouts with `signoff`'s layout and timing checks and
`--early` on the placed ones, proves equivalence, and runs the project's own
checks. `make fmc_part-final fmc_part-views fmc_top-final` builds the layouts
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
