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
built from commit 453b2cc (`runs/excerpts/fmc_part-signoff.txt`,
`runs/excerpts/fmc_top-signoff.txt`, figures in `runs/signoff.csv`). The
project's own checks pass on the same layouts. One target of the
specification that `signoff` does not measure is still missed: the
partition's starting utilization (see below and `signoff/pending`).

## Targets and measured results

Figures come from the layouts and bench of commit 453b2cc, judged by the full
`signoff` runs recorded in `runs/signoff.csv` and by `make check-flat` and
`make check-floorplan`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Vector clock, setup at slow (1.08 V, 125 C), 5% OCV, 190 ps | 6.25 ns, slack >= 0 | partition +0.554 ns, top +0.121 ns | `signoff` slack, each level |
| Hold at fast and slow, 50 ps | slack >= 0 | partition +0.035 ns, top +0.028 ns | `signoff` slack |
| Flat timing across both levels, func and shift, slow and fast | slack >= 0 | setup +0.113 ns, hold +0.031 ns | `make check-flat` |
| Partition port budgets in all four placed copies | cmp 3.4 ns, others 3.0 ns in, 2.5 ns out | met in all four; least margin 0.38 ns (`cmp_data[8]`) | `make check-flat` |
| Fabric clock | 10 ns | met (in the top's slack) | `signoff` slack |
| Throughput | 4 channel-vectors per channel and clock | 512 per clock over 128 channels = 4.0 | bench `test=workload`, `signoff` goals |
| Compare-in to decision | 8 clocks or fewer | 8 clocks, checked on every group | bench |
| Die | about 1.25:1, under 7 mm2 | 2820 x 2256 um, 6.36 mm2 | floorplan check |
| Partition starting utilization | 62% | 47.5% placed, 51.0% routed | floorplan check (open) |
| Plain channel between partitions | 40 um or less | 40 um | floorplan check |
| Power on the workload, typical corner | reported | partition 10.44 mW each, top 47.59 mW with the four partitions | `signoff` power |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.038%, top 0.052% (ideal supplies at the grid's own pins) | `signoff` ir |
| Routing, antennas, DRC, LVS | clean | clean at both levels | `signoff` |
| Equivalence, final netlist to RTL | proved | proved at both levels | `signoff` equiv and rtl, `make equiv` |
| Gate-level simulation, synthesized and final netlists | every run passes | 12 runs from 4 starts each, both levels | `signoff` gatesim |
| Coverage | 90% of lines and branches | partition 100% / 100%, top 99.0% / 98.2% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 control | passed at both levels, with 2 and 1 survivors | `signoff` mutants |
| Scan: 4 chains a partition, 3 in the top, shift at 50 MHz | every chain shifts | 19 chains, 13,271 flops, all shift | `make sims` |

## Closed and open

Closed: the full-size RTL of both levels with the testbench and reference model,
constraints by mode, the layout flow of both levels from synthesis to an
assembled GDS with partition views, the scan chains, full sign-off of both
levels, and the project's own checks (floorplan and scan targets, scan shift
and four-state reset simulations, flat timing with budgets, equivalence).

Open, each with its figure and cause in `signoff/pending` or `runs/`:

- partition utilization 47.5% against 62%: the outline is set by the SRAM
  column and the die's ratio, not by the cell count (`runs/first-synthesis.rst`);
- three mutant survivors that the bench cannot catch in a zero-delay
  simulation or through the crossing's latency window (`runs/bench.rst`);
- the IR-drop figures take the grid's own pins as ideal sources, not the
  package's bumps or pads, which the plan does not place.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the bench and mutants through `signoff`, builds both levels at full size
to GDS, judges the routed layouts with `signoff`'s layout and timing checks and
`--early` on the placed ones, proves equivalence, and runs the project's own
checks. `make fmc_part-final fmc_part-views fmc_top-final` builds the layouts
alone; results go to `build/`, which is best made a link to a cache folder.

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
