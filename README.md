# Readfield-FMC

Readfield-FMC is the fail-mask and continue-on-fail controller of a 128-channel
tester pin-card ASIC in IHP SG13G2 at 160 MHz. Four hardened partitions
(`fmc_part`, 32 channels and five 256x64 SRAMs each) take the compare results of
the pin electronics, keep each channel's fail history and capture the failing
vectors, and a shared top (`fmc_top`, two 256x32 SRAMs) merges their fail
counts into PASS, MASK, BRANCH or STOP decisions for the pattern sequencer and
serves a 32-bit AHB-Lite slave. The specification is `doc/specification.rst`,
the ports and registers are in `doc/interface.rst`.

![used spare cells of release 2.1, framed in red on the routed top: spare_10 (lower left) holds BRANCHED and its set logic, spare_22 (upper right) the read of bit 3](runs/fmc_top_v2_eco_spares_used.png)

**Release 2.1 is commit 36df11e.** It adds bit 3 of STATUS,
BRANCHED, which tells after DRAINED whether the last test had a BRANCH
decision, as a metal-only ECO on the routed 2.0 top: only metal and via
layers change, so the base-layer masks of 2.0 are reused, and the
partition and its views are 2.0's. The change is a second patch,
`eco/branched.patch`, applied after `eco/stopped.patch` to the RTL, model
and testbench, and a scripted ECO, `flow/fmc_top_v2_eco/`, which starts
from the 2.0 build recorded in `releases/2.0.sha256`. It uses eight spare
cells of two clusters chosen by slack: the flop, O21AI, A21OI and buffer
of `spare_10`, the cluster nearest the decision registers, and the NAND2,
A21OI, inverter and O21AI of `spare_22`, the one nearest the response
register of bit 3. No cell is added, removed, moved or resized, 22 nets
are rerouted (target at most 40), and the GDS differs from 2.0's on
Metal2 to Metal5 and Via1 to Via4 alone (the mask change list of the
hand-off). BRANCHED keeps its spare name and is stitched into chain 17,
which grows to 474 flops. `make v2-eco` builds it into
`build/fmc_top_v2_eco` (`runs/eco-2.1.rst`; the whole top is
`runs/fmc_top_v2_eco_final.png`).

`make signoff` on a clean clone of 36df11e, with empty build and home
folders, exited 0 after 10,436 s: it rebuilt 1.0 byte for byte, the 1.1
ECO, both 2.0 levels byte for byte against `releases/2.0.sha256` and the
2.1 ECO, gave **SIGNOFF PASS** at all six configurations (`fmc_part`,
`fmc_top`, `fmc_top_eco`, `fmc_part_v2`, `fmc_top_v2`, `fmc_top_v2_eco`),
ran every own check of the four releases with their fault cases, the
kit's antenna deck on both ECO tops and the second mutant draw of 2.1, and
built and read back the 2.1, 2.0 and 1.1 hand-offs. `signoff run
--release` passed at `fmc_part_v2` (30 checks) and `fmc_top_v2_eco` (32
checks) with nothing open, run in the main checkout on layouts equal byte
for byte to the clone's, and `.ci/run` on a clean clone passed in 1,867 s
(`runs/release-2.1.rst`). Releases 2.0 (dec16c3), 1.1 (e9b1d31) and
1.0 (63965b4) stay buildable and signed off: the same run rebuilt and
judged them. The proof of the mask SRAM enable survivor landed after the
release commit (f767371) and was run in the main checkout.

**Release 2.0 is commit dec16c3.** It is the
next tape-out base: release 1.1's function laid out afresh at both levels
with clusters of spare cells, so that a later fix can be made in the metal
and via layers alone. Outline, pin map, partition budgets, clocks, modes,
limits and targets are those of 1.0. Each cluster holds NAND2, NOR2, two
inverters, A21OI, O21AI, MUX2, XOR2, a buffer, a scan flop with reset and
its own tie cells; the gates are dont_touch with their inputs tied, and the
flop is an ordinary, balanced sink of its neighbours' clock and on no scan
chain. One script (`flow/common/spares.tcl`) places 36 clusters in each
partition and 44 in the top, so that every logic cell has a complete
cluster within 150 um (specification, section Release 2.0). The 2.0 builds
stand beside 1.0's and the ECO's (`make v2`, into `build/fmc_part_v2` and
`build/fmc_top_v2`), from each level's own config with the cluster
settings added (`flow/fmc_part_v2/`, `flow/fmc_top_v2/`). No RTL, model,
testbench or patch changed.

`make signoff` on a clean clone of dec16c3, with empty build and home
folders, exited 0 after 7,657 s: it rebuilt 1.0 byte for byte, the 1.1 ECO
and both 2.0 levels, gave **SIGNOFF PASS** at all five configurations
(`fmc_part`, `fmc_top`, `fmc_top_eco`, `fmc_part_v2`, `fmc_top_v2`), ran
every own check of the three releases with their fault cases, and built and
read back the 2.0 and 1.1 hand-offs. `signoff run --release` then passed at
`fmc_part_v2` (30 checks) and `fmc_top_v2` (31 checks) with nothing open
(`runs/release-2.0.rst`). The 2.0 layouts are those recorded with
`--record` from commit c7bb564 (`runs/spares-2.0.rst`, `runs/signoff.csv`):
the clone's DEF and netlists equal them byte for byte.

**Release 1.1 is commit e9b1d31** and stays buildable and signed off: it
adds bit 2 of STATUS, STOPPED, as the patch `eco/stopped.patch` and the
scripted ECO `flow/fmc_top_eco/` on the routed 1.0 top (9 cells added, 21
nets rerouted, none moved, resized or removed; `runs/eco-1.1.rst`,
`runs/release-1.1.rst`). `make eco` builds it, `make handoff-1.1` its
hand-off views. **Release 1.0 is commit 63965b4**: `make routed` rebuilds
its layouts byte for byte (`make fmc_top_eco-base` checks them against
`releases/1.0.sha256`; it passed on a rebuild made after commit b3ee0a8
changed the partition config and the top chain report, and again in the
release clone of dec16c3).

The block is handed to chip integration by `make handoff`, which builds
the GDS, abstract LEF, Liberty views, netlists, SPEF, standalone SDC, pin
map with partition budgets, flat timing reports, layer densities, the mask
change list against 2.0 and the spare-cell lists (the top's used spares
marked with their new function) of the 2.1 top on the 2.0 partition into
`build/handoff/` and reads the views back; `make handoff-2.0` and `make
handoff-1.1` build those of the earlier releases. The integration notes (`doc/integration.rst`) are the chip
team's reference.

## Targets and measured results

### Release 2.1 beside release 2.0

2.1's figures come from the ECO top that `make v2-eco` built (commit
2981ff8, the run record `runs/eco-2.1.rst`), its sign-off run with
`--record` (`runs/signoff.csv`, `runs/excerpts/fmc_top_v2_eco-signoff.txt`),
`make v2-eco-checks` and `make handoff` on the same build. The partition
is 2.0's and keeps its figures. Every limit and ECO target is met at 2.1.

| Target | Limit | Release 2.0 | Release 2.1 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks (`frozen` and the ECO goals among them) | `signoff` |
| ECO: cells added, removed, moved, resized | 0 each | | 0, 0, 0, 0 | `signoff` frozen, goals |
| ECO: nets rerouted | at most 40 | | 22 (8 new, 14 of 2.0 that gained or lost a pin) | `signoff` frozen, goals |
| Masks changed | metal and via layers only | | Metal2 to Metal5, Via1 to Via4; no base layer | `make handoff-mask-changes` |
| Setup at slow, top | slack >= 0 | +0.239 ns | +0.239 ns; the new paths +1.207 ns (BRANCHED), +0.951 ns (response bit 3) | `signoff` slack, `make fmc_top_v2_eco-paths` |
| Hold at fast and slow, top | slack >= 0 | +0.082 ns | +0.082 ns; the new paths at least +0.210 ns (scan out of BRANCHED) | `signoff` slack, `make fmc_top_v2_eco-paths` |
| Flat timing, func and shift, slow and fast | slack >= 0 | setup +0.210, hold +0.056 ns | the same | `make v2-eco-flat` |
| Partition budgets in all four copies | 3.4 / 3.0 / 2.5 ns | least margin 0.269 ns | least margin 0.268 ns | `make v2-eco-flat` |
| Clock trees | specification, section Clocking | met, `vec_clk` at slow 2.557 ns latest | met, 2.558 ns; BRANCHED on its 2.0 leaf | `make v2-eco-clock` |
| Spare clusters: reach | 150 um from every logic cell | 44 complete, farthest cell 146.2 um | 42 complete; 217 cells beyond 150 um, farthest 203.1 um (a listed miss of 2.1) | `make v2-eco-spares` |
| Power on the workload, typical | reported | 51.25 mW | 51.25 mW | `signoff` power |
| Static IR drop | 1.0% top | 0.057% | 0.057% | `signoff` ir |
| Routing, antennas, DRC, LVS | clean | clean | clean; the kit's antenna deck 0 markers | `signoff`, `make antenna-strict` |
| Equivalence with the RTL | proved | proved against the 1.1 patched RTL | proved against the doubly patched RTL | `signoff` equiv and rtl, `make v2-eco-equiv` |
| Coverage | 90% lines and branches | top 99.0 / 98.3% | 99.0 / 98.3% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 control | top 30/30 and 20/20 | 30/30 and 20/20 | `signoff` mutants |
| Scan | every chain shifts | top chains 473, 473, 90 | 473, 474, 90, BRANCHED in chain 17 | `make v2-eco-sims` |
| Throughput | 4 channel-vectors per channel and clock | 4.0 | 4.0 | bench `test=workload` |
| Hand-off views read back | within the read-back's bounds | at most 0.016 ns optimistic, least slack +0.078 ns | the same | `make handoff` |

### Release 2.0 beside release 1.1

2.0's figures come from the layouts that make built from commit c7bb564
(sign-off runs `fmc_part_v2` and `fmc_top_v2` in `runs/signoff.csv`, and
`make v2-checks` and `make handoff` on the same build), which the release
clone of dec16c3 rebuilt identically and judged with the same figures;
1.1's from the table below. Every limit is met at 2.0. Where 2.0 is below
1.1 it says so; `runs/spares-2.0.rst` gives what was traced of each cause.

| Target | Limit | Release 1.1 | Release 2.0 | Source |
|---|---|---|---|---|
| Setup at slow, `vec_clk` and path delays | slack >= 0 | partition +0.465, top +0.217 ns | partition +0.256, top +0.239 ns (partition below 1.1) | `signoff` slack |
| Hold at fast and slow | slack >= 0 | partition +0.083, top +0.090 ns | partition +0.066, top +0.082 ns (both below 1.1) | `signoff` slack |
| Flat timing, func and shift, slow and fast | slack >= 0 | setup +0.207, hold +0.044 ns; at the partition pins hold +0.119 ns | setup +0.210, hold +0.056 ns; at the partition pins hold +0.089 ns (below 1.1) | `make v2-flat` |
| Partition budgets in all four copies | 3.4 / 3.0 / 2.5 ns | least margin 0.204 ns | least margin 0.269 ns (`cmp_data[176]`, NW) | `make v2-flat` |
| Clock trees: insertion bounds, skew 1.0 ns, copies within 0.35 ns | specification, section Clocking | met; least margin 0.053 ns (`fab_clk` insertion, typical) | met; least margin 0.049 ns (the same item; below 1.1) | `make v2-clock`, spare flops among the sinks |
| Spare clusters: reach | 150 um from every logic cell, top margin buffers excepted | none | 36 a partition, farthest cell 140.9 um; 44 in the top, farthest 146.2 um | `make v2-spares` |
| Partition starting utilization | 62% | 63.6% | 64.8% with spares, 63.6% without | floorplan check |
| Power on the workload, typical | reported | partition 10.33 mW, top 47.19 mW | partition 11.15 mW, top 51.25 mW (the spare flops' clocking) | `signoff` power |
| Static IR drop | 2.0% partition, 1.0% top | 0.035%, 0.059% | 0.041%, 0.057% | `signoff` ir |
| Routing, antennas, DRC, LVS | clean | clean | clean at both levels | `signoff` |
| Equivalence with the RTL | proved | proved | proved at both levels, the top against the patched RTL | `signoff` equiv and rtl, `make v2-equiv` |
| Coverage | 90% lines and branches | partition 100/100, top 99.0/98.3 | the same | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 control | partition 28/30 and 20/20, top 30/30 and 20/20 | the same | `signoff` mutants |
| Scan | every chain shifts | 19 chains, 13,272 flops | the same chains and lengths, 188 spare flops off them | `make v2-sims` |
| Throughput | 4 channel-vectors per channel and clock | 4.0 | 4.0 | bench `test=workload` |
| Hand-off views read back | within the read-back's bounds | at most 0.027 ns optimistic, least slack +0.090 ns | at most 0.016 ns optimistic, least slack +0.078 ns | `make handoff` |

### Release 1.1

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
Liberty views with the typical view timed back. Release 2.0 closes the
spare clusters at both levels with their check, sign-off and the release
bars of both 2.0 levels, the own checks on them, the 2.0 hand-off with the
spare lists, the partition views with scan arcs, review rows B1 to B4, the
clean-clone `make signoff` of all three releases, and the integration
notes measured again on 2.0.

Release 2.1 closes STATUS.BRANCHED as a second patch and a metal-only
ECO on the routed 2.0 top, made of 2.0's spare cells alone, with its
sign-off (`frozen` on the base layers and the ECO goals), the own checks
on the 2.1 top with the used spares marked and their fault cases, review
rows M1 to M3, the 2.1 hand-off with its mask change list, the kit's
antenna deck on the 1.1 and 2.1 ECO tops (0 markers each), the three
STOPPED bench weaknesses (a read in `test=reset_phases` that sees STOPPED
set, a window check that now fails a set one edge late on its own, and the
race of the bus reset with a `fab_clk` edge behind the seed-4 draw), a
mutant draw in the new lines (seed 10, caught), the partition's stages that
now redo only what changed, and one parser for the stitching records.

Open at release 2.1:

- the two used clusters leave 217 logic cells of the top beyond 150 um of
  a complete cluster, the farthest 203.1 um (`checks/spare_misses_2.1.txt`),
  a miss of 2.1 that only a new base can mend;
- the record of that miss names cells and distances to 0.01 um, so any
  rebuild of the 2.0 base that moves a cell changes it, and it is
  regenerated by `make v2-eco-misses-record`;
- the used-spare list of the scan check covers the level's own instances
  only, so a spare inside a partition cannot be marked as used; the
  floorplan check still counts the used spares in the clusters' area;
- `make v2-eco-equiv` has no fault case of its own; the equivalence
  checker's fault case is that of 1.0 (`make equiv`), and a netlist
  without the BRANCHED logic was seen to fail it once, not as a committed
  case;
- a set of STOPPED or BRANCHED one edge early is caught by the race
  check of `test=bus_rules` alone, since the window's upper bound comes
  from the end of the transfer;
- mutant draws of 2.1 with seeds 3, 4, 8, 9 and 10 leave survivors where
  the bus reset enters the vector half of the crossing, which no run
  checks (`runs/bench.rst`);
- the top's install step still extracts, times and draws on every call,
  and the flow's GDS merge runs on every call.

Open at release 2.0, within every limit:

- figures below 1.1's (`runs/spares-2.0.rst` gives each path and what was
  traced): partition setup +0.256 against +0.465 ns, where a small gate
  drives the enable of an SRAM bank's clock gate across 119 fF and the flow
  repairs only negative slack; partition hold +0.066 against +0.083 ns at
  an `acc_addr` input, whose wire and buffer are 20 ps faster; top hold
  +0.082 against +0.090 ns, now at the `scan_in[18]` input into chain 18's
  first flop under `fab_clk`'s 0.3 ns hold uncertainty, where the flow's
  hold repair stopped; flat hold at the partition pins
  +0.089 against +0.119 ns, because the top's reference register now
  clocks 0.030 ns earlier against the SE copy's registers; the least
  clock-tree margin 0.049 against 0.053 ns, at a `fab_clk` register of the
  AHB slave and not a spare flop;
- power rose 8% (partition 11.15 against 10.33 mW, block 51.25 against
  47.19 mW): the spare flops' clock pins and the 144 clock buffers a
  partition (134 in the top) that the tree added to reach them, each flop
  standing in its cluster away from other registers;
- with every mutant off, the 1.1 bench fails `test=fabric_reset` as the
  mutant check builds the RTL for the draw of `--seed 4`: the bus reset
  fell at a `fab_clk` edge (`runs/bench.rst`). The 2.1 bench mends it;
  1.1's bench stays as released;
- the views of the 1.0 partition hold `scan_en` and `scan_mode` at 0, so
  the 1.1 hand-off's shift-mode Liberty view of the top leaves out
  `scan_en` paths inside the partitions; its read-back passed because the
  top's own `scan_en` path was the worst.

Open from earlier releases, each with its cause in `runs/` or the
integration notes:

- two mutant survivors at the partition, which the sign-off mutant check
  still lists. Both are proved to change no output (`make proofs`): the
  first-fail clock gate's (`fmc_clock_gate.v:8`), and since commit f767371,
  after the 2.1 release commit, the mask SRAM enable's
  (`fmc_mask_unit.v:26`) under three assumptions that the top keeps, with
  registers without reset starting at zero in both copies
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
- STOPPED's checks in the 1.1 testbench: no read in `test=reset_phases`
  sees STOPPED set, and the window check on every read passes a set one
  edge late, which only the race check of `test=bus_rules` catches. Both
  are mended in the 2.1 bench;
- the clock trees' insertion-delay bounds are the measured trees plus 10%,
  since no budget fixes them (`runs/clock-tree.rst`);
- the IR-drop figures take the grid's own pins as ideal sources, not the
  package's bumps or pads, which the plan does not place;
- flat hold at the fast corner is met with 0.044 ns to spare at 1.1 (0.056
  ns at 2.0), the least timing margin of the block, and the room that the
  chip's fill has;
- the die is 1.234:1, 1.3% under 1.25:1, because its height follows the
  SRAM column (`runs/fmc_part-outline.rst`).

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the benches and mutants through `signoff` (the 1.0 RTL and the
doubly patched 2.1 RTL), the mutant proofs, builds both release 2.0 levels
at full size to GDS (`make v2`), judges them with `signoff`'s layout and
timing checks and `--early` on the placed ones, and runs the project's own
checks on them (`make v2-checks`: floorplan, the spare check and its fault
cases, scan and reset simulations, flat timing, clock trees, equivalence).
It then makes the 2.1 ECO on the 2.0 top (`make v2-eco`), judges it with
the same `signoff` checks and `frozen`, runs the own checks on it with
their fault cases (`make v2-eco-checks`), and builds and reads back the 2.1
hand-off views. The 1.0 rebuild with its byte-for-byte comparison, the 1.1
ECO and its bench, and the 2.0 hand-off are judged by `make signoff`,
which runs the six full sign-offs (the 1.0 partition and top, the 1.1 ECO
top, both 2.0 levels and the 2.1 ECO top) three at a time, every own
check on all four releases, the kit's antenna deck on both ECO tops, and
`make handoff` (2.1), `make handoff-2.0` and `make handoff-1.1`.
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
| `flow/` | layout settings and scripts of each level and those they share, the ECO stage (`flow/fmc_top_eco/`), and the 2.0 configs (`flow/fmc_part_v2/`, `flow/fmc_top_v2/`) with the spare script (`flow/common/spares.tcl`) |
| `checks/`, `tests/` | the project's own checks and the cases they must fail on |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
