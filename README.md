# Readfield-FMC

Readfield-FMC is the fail-mask and continue-on-fail controller of a 128-channel
tester pin-card ASIC in IHP SG13G2 at 160 MHz. Four hardened partitions
(`fmc_part`, 32 channels and five 256x64 SRAMs each) take the compare results of
the pin electronics, keep each channel's fail history and capture the failing
vectors, and a shared top (`fmc_top`, two 256x32 SRAMs) merges their fail
counts into PASS, MASK, BRANCH or STOP decisions for the pattern sequencer and
serves a 32-bit AHB-Lite slave. The specification is `doc/specification.rst`,
the ports and registers are in `doc/interface.rst`.

![routed top of release 1.1 with its four partitions](runs/fmc_top_eco_final.png)

**Release 1.1 is commit e9b1d31.** Against release 1.0 it adds bit 2 of
STATUS, STOPPED, which tells software after DRAINED whether the last test
stopped (`doc/interface.rst`, Control registers). The bit is a functional
ECO on the routed 1.0 top, made as a block owner changes a taped-out
design: the RTL, model and testbench change is the patch `eco/stopped.patch`,
which make applies to a copy of `rtl/`, `model/` and `tb/`, and the layout
change is the scripted ECO stage `flow/fmc_top_eco/` on the 1.0 top
database, which `make` still builds exactly as released. The ECO added 9
cells and rerouted 21 nets, and moved, resized or removed none. The
partitions are those of 1.0. The hand-off views of 1.1 come from the ECO
top, and its Liberty views now carry the resets' arcs as the block times
them. The release record is `runs/release-1.1.rst`.

`signoff run --record` gave **SIGNOFF PASS** at the partition (29 checks)
and at the ECO top (`signoff/fmc_top_eco.toml`, 31 checks, with `frozen`
against the routed 1.0 top and the ECO's own goals) on the layouts that
`make eco` built from commit defb2c7 (`runs/eco-1.1.rst`,
`runs/excerpts/fmc_top_eco-signoff.txt`, figures in `runs/signoff.csv`).
The project's own checks pass on the ECO top, and `signoff/pending` lists
nothing. What stays open is listed under Closed and open, none of it a
sign-off item.

**Release 1.0 is commit 63965b4** and stays buildable: `make routed`
rebuilds its layouts byte for byte (checked by `make fmc_top_eco-base`
against `eco/base.sha256`), and its top configuration
(`signoff/fmc_top.toml`) gave SIGNOFF PASS on them again at commit defb2c7
(`runs/release-1.0.rst` for its own release record).

The block is handed to chip integration by `make handoff`, which builds
the GDS, abstract LEF, Liberty views, netlists, SPEF, standalone SDC, pin
map with partition budgets, flat timing reports and layer densities of the
ECO top into `build/handoff/` and reads the views back. The integration
notes (`doc/integration.rst`) are the chip team's reference, and
`runs/handoff.rst` records the read-back.

## Targets and measured results

Figures are those of release 1.1: the partition and the ECO top that
`make eco` built from commit defb2c7, judged by the full `signoff` runs
recorded in `runs/signoff.csv` (rows `fmc_part` and `fmc_top_eco`) and by
the project's own checks named in the last column, run on the ECO top.
`runs/eco-1.1.rst` sets them beside the 1.0 top's.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Vector clock, setup at slow (1.08 V, 125 C), 5% OCV, 190 ps | 6.25 ns, slack >= 0 | partition +0.465 ns; top +0.217 ns on a path under `set_max_delay`, +0.450 ns on `vec_clk`'s own paths, the new STOPPED set path (1.0: +0.564 ns; table below) | `signoff` slack, each level |
| Hold at fast and slow, 50 ps | slack >= 0 | partition +0.083 ns, top +0.090 ns | `signoff` slack |
| Flat timing across both levels, func and shift, slow and fast | slack >= 0 | setup +0.207 ns, hold +0.044 ns | `make eco-flat` |
| Partition port budgets in all four placed copies | cmp 3.4 ns, others 3.0 ns in, 2.5 ns out | met in all four; least margin 0.204 ns (`cmp_data[227]`, NW) | `make eco-flat`, `make handoff-pins` |
| Fabric clock | 10 ns | setup +2.599 ns, hold +0.090 ns (table below) | `signoff` slack |
| Sequencer outputs `seq_ready`, `dec_*` | 2.5 ns output budget in func | met; worst output path `seq_ready`, +2.351 ns at slow in the flow's final timing of the ECO top | `signoff` slack (output setup), `build/fmc_top_eco` timing reports |
| Clock trees: copies within 0.35 ns of the top and of each other, skew 1.0 ns | specification, section Clocking | least margin 0.083 ns (NW and SW 0.267 ns early at slow); skew 0.230 ns; spread 0.143 ns; the ECO moved the top's latest register 1 ps at fast | `make eco-clock`, `runs/clock-tree.rst` |
| Throughput | 4 channel-vectors per channel and clock | 512 per clock over 128 channels = 4.0 | bench `test=workload`, `signoff` goals |
| Compare-in to decision | 8 clocks or fewer | 8 clocks, checked on every group | bench |
| Die | about 1.25:1, under 7 mm2; locked outline | 2636 x 2136 um, 5.63 mm2, 1.234:1; die goals met | floorplan check, `signoff` goals |
| Cells against the estimates | planned 26,000 a partition, 20,000 the top | synthesized at `CHANNELS` = 32: 13,782 and 2,680; the specification's corrected sizes 13,800 and 2,700; routed without fill 19,406 and 8,739 (scan, clock tree, repair; the ECO added 9 to the top's 8,730) | `signoff` size, `runs/first-synthesis.rst` |
| Partition starting utilization | 62% | 63.6% placed, 67.2% routed | floorplan check |
| Plain channel between partitions | 40 um or less | 40 um | floorplan check |
| Power on the workload, typical corner | reported | partition 10.33 mW each, top 47.19 mW with the four partitions | `signoff` power |
| Static IR drop | 2.0% partition, 1.0% top | partition 0.035%, top 0.059% (ideal supplies at the grid's own pins) | `signoff` ir |
| Routing, antennas, DRC, LVS | clean | clean at both levels | `signoff` |
| Equivalence, final netlist to RTL | proved | proved at both levels, the ECO top against the resynthesized patched RTL and against the patched RTL | `signoff` equiv and rtl, `make equiv`, `make eco-equiv` |
| Gate-level simulation, synthesized and final netlists | every run passes | 12 runs from 4 starts each, both levels, on the patched testbench at the ECO top | `signoff` gatesim |
| Coverage | 90% of lines and branches | partition 100% / 100%, ECO top 99.0% / 98.3% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 control | partition 28 of 30 and 20 of 20, ECO top 30 of 30 and 20 of 20 (none drawn in the changed lines; a draw with `--seed 68` that takes one there: 28 of 30 and 20 of 20, that one caught); partition survivors 2, one proved to change no output | `signoff` mutants, `make proofs`, `runs/bench.rst` |
| Scan: 4 chains a partition, 3 in the top, shift at 50 MHz | every chain shifts | 19 chains, 13,272 flops, all shift; STOPPED in chain 17 | `make sims`, `make eco-sims` |
| ECO: 1.0 cells moved, resized or removed; placement, pins, outline and clock tree kept | none | none; 9 cells added (at most 16), 21 nets rerouted (at most 40); the STOPPED flop the one clock sink added | `signoff` frozen and goals on `signoff/fmc_top_eco.toml` |

Worst slack of each clock in ns, from the timing reports of the same
sign-off runs (`runs/excerpts/clock-slack-1.1.md`, written by
`runs/clock_slack.py` from the layouts of commit defb2c7; those of 1.0 are
in `runs/excerpts/clock-slack.md`). The top's path delay group holds the
crossings and reset inputs under `set_max_delay`.

| Level, clock | func slow setup | func slow hold | func fast setup | func fast hold | shift slow setup | shift slow hold | shift fast setup | shift fast hold |
|---|---|---|---|---|---|---|---|---|
| `fmc_part`, `vec_clk` | +0.465 | +0.254 | +1.644 | +0.083 | +14.215 | +0.254 | +15.394 | +0.083 |
| `fmc_top` (ECO), `vec_clk` | +0.450 | +0.325 | +2.571 | +0.102 | +11.318 | +0.325 | +13.390 | +0.102 |
| `fmc_top` (ECO), `fab_clk` | +2.599 | +0.664 | +3.846 | +0.090 | +9.346 | +0.664 | +12.450 | +0.090 |
| `fmc_top` (ECO), path delay | +0.217 | none | +0.829 | none | +4.039 | none | +5.376 | none |

Clock insertion delay from the block's clock port, at slow / typical /
fast, mean of the registers (`runs/clock-tree.rst`, the same on the ECO
top): `vec_clk` top 2.971 /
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
cases it must fail on. Release 1.1 closes STATUS.STOPPED as a patch and a
scripted ECO with its own sign-off (`frozen` and the ECO goals), the own
checks on the ECO top, the five findings of the design review of the
change (`doc/design_review.rst`, E1 to E5), and the reset arcs of the
Liberty views with the typical view timed back.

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
- the bound of `fab_rst_n` to its synchronizer into the vector half
  cannot be written into the Liberty view (the model writer drops
  exceptions given with `-to`), so it stands in the hand-off SDC and the
  integration notes alone, and a chip timed only from the view would not
  see it (`runs/handoff.rst`);
- STOPPED's checks in the testbench: no read in `test=reset_phases` sees
  STOPPED set, and the window check on every read passes a set one edge
  late, which only the race check of `test=bus_rules` catches;
- the ECO's GDS was not run through the kit's stricter antenna deck;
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
read-back. It also builds the release 1.1 ECO (`make eco`) with the
patched bench and mutants, judges the ECO top with the layout checks and
`frozen`, and runs the own checks on it (`make eco-checks`). `make signoff`
runs the partition's, the 1.0 top's and the ECO top's full sign-off, the
same own checks and `make handoff`, which adds the pin map, flat timing
reports and layer densities of the ECO top to `build/handoff/`.
`make fmc_part-final fmc_part-views fmc_top-final` builds the 1.0 layouts
alone, and `make eco` the ECO on them; results go to `build/`, which is best made a link to a cache folder.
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
| `rtl/` | Verilog of both levels, one module per file, as in release 1.0 |
| `eco/` | release 1.1: the patch to the RTL, model and testbench, and the record of the 1.0 layouts it starts from |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout settings and scripts of each level and those they share, and the ECO stage (`flow/fmc_top_eco/`) |
| `checks/`, `tests/` | the project's own checks and the cases they must fail on |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
