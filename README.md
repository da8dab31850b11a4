# Readfield-FMC

Readfield-FMC is the fail-mask and continue-on-fail controller of a 128-channel
tester pin-card ASIC in IHP SG13G2 at 160 MHz. Four hardened partitions
(`fmc_part`, 32 channels and five 256x64 SRAMs each) take the compare results of
the pin electronics, keep each channel's fail history and capture the failing
vectors, and a shared top (`fmc_top`, two 256x32 SRAMs) merges their fail
counts into PASS, MASK, BRANCH or STOP decisions for the pattern sequencer and
serves a 32-bit AHB-Lite slave. The specification is `doc/specification.rst`,
the ports and registers are in `doc/interface.rst`, and the chip team's notes in
`doc/integration.rst`.

**Release 3.2 is release 3.1 with `seq_ready` following the scan-mode
reset bypass, in the top's metal alone.** With `scan_mode` 1 the top's
registers take and leave the vector reset at the first `vec_clk` edge that
samples `vec_rst_n`; `seq_ready` is loaded from `vec_rst_n` and changes at
that same edge, and the input registers take `seq_valid` only with
`seq_ready`, so no group is transferred into logic in reset and every group
transferred after the reset gets its decision (groups in flight at the
reset get none, as the interface manual's reset table gives). Function is
unchanged
(specification, section Release 3.2). The testbench's scan-mode vector
reset case, at the end of the `vector_reset` run, checks this handshake
(`make test-scan-ready-bench` runs it on 3.1's and 3.2's sources). The
3.2 top is the routed 3.0 top changed by a scripted edit on a MUX2 and a
NAND2 of one spare cluster (`flow/fmc_top_v3_eco2/`, on 3.1's held route),
assembled with the 3.1 partition, which does not change
(`runs/eco-3.2.rst`). The sources of 3.2 are the 3.0 RTL and model with
`eco/dropped.patch` and `eco/scan_ready.patch` applied to a copy (`make
scan-ready-sources`), and the testbench of `tb/`. **Release 3.2 is commit
e2cd0f3**: `make signoff` on a clean clone of it exited 0 in
6,672 s, and `signoff run --release` passed at `fmc_part_v3_eco` and at
`fmc_top_v3_eco2` (`runs/release-3.2.rst`).

![used spares of the 3.2 top, framed in red: the NAND2 (left) and MUX2 of spare_27 beside seq_ready's register](runs/fmc_top_v3_eco2_spares_used.png)

| Target | 3.1 | 3.2 | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS** (31 checks), the 3.1 layout with its bench inside the 3.2 top | `signoff` on the layouts of 4e99eb2's `make eco-3.2` |
| Sign-off, top | 29 checks passed, `frozen` refused on an unchanged top (`tool:`) | **SIGNOFF PASS** (31 checks, `--record`), `frozen` against the 3.0 top | the same |
| Cells added, removed, moved, resized (0) | 0 in the partition | 0, 0, 0, 0 in the top | `frozen` |
| Nets rerouted (top at most 20) | top 0 | 9 | `frozen` |
| Setup, hold, top (+0.239, +0.082 ns) | +0.260, +0.112 ns | +0.260, +0.112 ns | `signoff` slack |
| Setup, hold, partition (+0.256, +0.066 ns) | +0.347, +0.096 ns | +0.347, +0.096 ns | `signoff` slack |
| Flat setup, hold, all four copies (+0.210, +0.056 ns) | +0.250, +0.091 ns | +0.250, +0.096 ns | `make flat-3.2` |
| Least partition budget margin (0.269 ns) | 0.330 ns | 0.330 ns | `make flat-3.2` |
| Power, partition and top with four partitions (9.8, 45.0 mW) | 9.541, 44.173 mW | 9.541, 44.173 mW | `signoff` power |
| Static IR drop | 0.044%, 0.056% | 0.044%, 0.056% | `signoff` ir |
| Coverage, mutants | partition 100/97.5%, 28/30, 20/20; top 99.0/97.5%, 30/30, 20/20 | partition 100/97.5%, 28/30, 20/20; top 99.0/97.5%, 30/30, 20/20 | `signoff` |
| Equivalence | | `equiv` and `rtl` against the 3.2 RTL; the project's own proof on the ECO netlist, and the ECO top not equal to 3.1's top RTL (at `seq_ready`) | `signoff`, `make equiv-3.2 test-equiv-3.2` |
| Clock-tree bounds | met | met | `make clock-3.2` |
| Hand-off read-back | 0.030 / 0.092 ns, +0.109 ns | 0.030 ns optimistic, 0.092 ns pessimistic, least +0.129 ns | `make handoff-check-3.2` |
| Mask change list | partition metal and vias; top inside the partitions | top: Metal2 to TopMetal1 and their vias alone; partition as 3.1 | `make handoff-check-3.2` |
| Spare reach (150 um) | 1,143 partition cells beyond, **open** | and 44 top cells beyond (5 in 3.0), **open** | `make check-spares-3.2` |

Figures of 3.2 come from the sign-off runs of `fmc_part_v3_eco` and, with
`--record`, `fmc_top_v3_eco2` (`runs/signoff.csv`,
`runs/excerpts/fmc_top_v3_eco2-signoff.txt`) on the layouts that `make
eco-3.2` built with the edit script of commit 4e99eb2, and from the
project's own checks (`make checks-3.2`) and hand-off on the same layouts.

Closed for 3.2: the RTL change and the input registers' valid, the
testbench's scan-mode checks and their case, which fails on 3.1's sources,
the ECO of the top on one spare cluster with its floors, sign-off of both
levels with every target of 3.1 kept and the top's `frozen` comparison with
3.0 passing, flat timing, clock trees, equivalence, the spare, floorplan, scan
and reset checks, the mask change list and the hand-off.

Open for 3.2 (listed in `signoff/pending`): the 44 top cells beyond the
reach of a complete cluster, which only a new base mends; the benches of
3.0's and 3.1's tops, and of the 3.0 partition inside 3.0's top, fail the
testbench's scan-mode checks at `seq_ready`, the fault that 3.2 mends.
The top's second mutant draw, new in 3.2, left five survivors: the added bench
`fmc_flags_tb` catches four since commit aefd818, and `make proofs` proves
since 76f4922 that the fifth (the slave's `answered` taken in every state)
changes no output as a master takes it, with the vector side held to the
handshake; compared at every cycle, its read data can differ after a
transfer that a vector reset ended with ERROR.

**Release 3.1 is release 3.0 (commit 37c5e5a) with bank status bit 17,
DROPPED, added in the partition's metal alone.** The routed 3.0 partition,
checked against its layout record (`releases/3.0.sha256`), is changed by a
scripted edit on 22 of its spare cells (`flow/fmc_part_v3_eco/`): four spare
flops become the four banks' DROPPED registers on leaves of the free-running
tree, and the read enters `held_word[17]` through its NAND4 input with the
most slack. No cell is added, removed, moved or resized, no wire of 3.0 that
the edit did not touch moves, and the top's own cells and wires are 3.0's;
the top is assembled again with the 3.1 partition and judged on its views
(specification, section Release 3.1; `runs/eco-3.1.rst`). `make signoff` on
a clean clone of 3e4b9e0 exited 0, and `signoff run --release` passed at
`fmc_part_v3_eco` and failed at `fmc_top_v3_eco` on its `frozen` check
alone, which sign-off refuses on a top that does not change
(`runs/release-3.1.rst`). The RTL and model change only through
`eco/dropped.patch`, which make applies to a copy.

![used spares of the 3.1 partition, framed in red: four set clusters around the banks' pointer logic and one beside held_word[17]](runs/fmc_part_v3_eco_spares_used.png)

| Target | 3.0 | 3.1 | Run |
|---|---|---|---|
| Sign-off, partition | PASS | **SIGNOFF PASS** (30 checks; 31 with `--release`) | `signoff --record` on the layouts of c4d689e; `--release` on 3e4b9e0 |
| Sign-off, top | PASS | 29 checks passed; `frozen` and its goals **open** (`tool:` sign-off refuses a start equal to the final layout, which the unchanged top is; `make fmc_top_v3_eco-frozen-check` stands in: DEF, netlist and parasitics equal 3.0's) | the same |
| Cells added, removed, moved, resized (0) | | 0, 0, 0, 0 in the partition; the top equal to 3.0's | `frozen`; stand-in check |
| Nets rerouted (partition at most 100, top 0) | | 71; top 0 | `frozen`; stand-in check |
| Power, partition (at most 9.8 mW) | 9.504 mW | **9.541 mW** | `signoff` power |
| Power, top with four partitions (at most 45.0 mW) | 44.025 mW | **44.173 mW** | `signoff` power |
| Power over the compare stream (reported) | 23.83 / 113.74 mW | 23.87 / 113.90 mW | `make power-stream-3.1` |
| Setup, hold, partition (+0.256, +0.066 ns) | +0.490, +0.096 ns | +0.347, +0.096 ns | `signoff` slack |
| Setup, hold, top (+0.239, +0.082 ns) | +0.260, +0.112 ns | +0.260, +0.112 ns | `signoff` slack |
| Flat setup, hold, all four copies (+0.210, +0.056 ns) | +0.250, +0.090 ns | +0.250, +0.091 ns | `make flat-3.1` |
| Least partition budget margin (0.269 ns) | 0.330 ns | 0.330 ns | `make flat-3.1` |
| Clock-tree bounds | met | met; least margin 0.012 ns (`fab_clk` at typical) | `make clock-3.1` |
| Static IR drop | 0.044%, 0.056% | 0.044%, 0.056% | `signoff` ir |
| Coverage, mutants | 100/97.4%, 28/30, 20/20 | partition 100/97.5%, 28/30, 20/20 (seed 1: 30/30, 19/20, a mutant of the patch caught); top 99.0/97.5%, 30/30, 20/20 | `make bench-3.1`, `make mutants-draw-3.1` at 3e4b9e0 |
| Equivalence | | `equiv` and `rtl` against the patched RTL; the project's own proof on the ECO netlist | `signoff`, `make equiv-3.1` |
| Spare reach (150 um) | 5 top buffers beyond | **open**: 1,143 partition cells beyond a complete cluster, five clusters used | `make check-spares-3.1` |
| Mask change list | | partition: Metal2 to Metal5, Via1 to Via4 alone; top: inside the partitions alone | `make handoff-masks` |

Figures of 3.1 come from the sign-off runs with `--record`
(`runs/signoff.csv`, `runs/excerpts/fmc_part_v3_eco-signoff.txt`,
`fmc_top_v3_eco-signoff.txt`) on the layouts that `make eco-3.1` built at
commit c4d689e, and from the project's own checks on the same layouts.

Closed for 3.1: the patch with its tests and model, the 3.0 layout record,
the ECO with the spares chosen by slack and leaf (review rows D2 and D3),
the route that holds every untouched wire, the partition's sign-off with
every target of 3.0 kept, the abstract shown equal to 3.0's shape for
shape, Liberty characterized again at three corners, the own checks of 3.0
on 3.1 in all four copies (spares with review row D4, floorplan and scan,
scan and reset simulations, flat timing, clock trees, equivalence), the
mask change list and the hand-off of 3.1 beside 3.0's.

Open for 3.1 (listed in `signoff/pending`): the top's `frozen` check and
its goals, which sign-off refuses on a top that does not change; the 1,143
partition cells beyond the reach of a complete cluster, which only a new
base mends.

![routed 3.0 top: the four partitions, the policy SRAMs and the top's logic in the band between them](runs/fmc_top_v3_final.png)

![routed 3.0 partition: the mask SRAM and four capture SRAMs in a column on the west, the channel logic to the east, the notch in the south-east corner](runs/fmc_part_v3_final.png)

**Release 3.0 is commit 37c5e5a**, the base of 3.1: release
2.1's function laid out afresh at both levels (`fmc_part_v3`, `fmc_top_v3`)
with 2.0's outline, pin map, budgets, clocks, modes and spare clusters, and
less power on the held workload (specification, section Release 3.0). The
levers: three registers of each channel moved to gated clocks (the one RTL
change, frozen at 8ffeac5), the spare flops put on a quiet branch that never
clocks them, sink clusters over 100 um in the clock trees, and repair that
mends weak drivers by slew. Both levels are signed off. The top's bound from
`fab_rst_n` to its synchronizer meets 2.0's setup slack with a first
synchronizer stage with less setup and a `fab_clk` tree sized for the least
mean arrival (`runs/layout-3.0.rst`).
`make signoff` on a clean clone of 37c5e5a exited 0 in 5,432 s, and
`signoff run --release` passed at both levels there
(`runs/release-3.0.rst`).

| Target | 2.0 / 2.1 | 3.0 | Run |
|---|---|---|---|
| Sign-off | PASS at both levels | **SIGNOFF PASS** at both levels (29 and 30 checks; 30 and 31 with `--release`) | `signoff --record` on the layouts of c65ee7d and e317ca6; `--release` on 37c5e5a |
| Power, partition (at most 9.8 mW) | 11.152 mW | **9.504 mW** | `signoff` power |
| Power, top with four partitions (at most 45.0 mW) | 51.245 mW | **44.025 mW** (own cells 6.01 mW) | `signoff` power |
| Power over the compare stream (reported) | 24.47 / 117.03 mW | 23.83 / 113.74 mW | stream configurations |
| Spare flops' clock power (at most a tenth) | 0.80 / 0.74 mW | 0.012 / 0.018 mW | `make power-breakdown` |
| Setup, partition (at least +0.256 ns) | +0.256 ns | +0.490 ns | `signoff` slack |
| Hold, partition (at least +0.066 ns) | +0.066 ns | +0.096 ns | `signoff` slack |
| Setup, top (at least +0.239 ns) | +0.239 ns | +0.260 ns | `signoff` slack, goals |
| Hold, top (at least +0.082 ns) | +0.082 ns | +0.112 ns | `signoff` slack |
| Flat setup, hold (at least +0.210, +0.056 ns) | +0.210, +0.056 ns | +0.250, +0.090 ns | `make flat` |
| Least partition budget margin, four copies (at least 0.269 ns) | 0.269 ns | 0.330 ns | `make flat` |
| Clock-tree bounds | met | met; least margin 0.012 ns (`fab_clk` at typical) | `make clock` |
| Static IR drop (2.0% partition, 1.0% top) | 0.041%, 0.057% | 0.044%, 0.056% | `signoff` ir |
| Partition start utilization (62% with spares) | met | 64.3% (62.9% without the spares) | `make check-floorplan` |
| Spare reach (150 um), reserved leaves | every cell | 5 top buffers at 151 to 172 um; 8 of 97 spare flops' leaves at 165 to 358 um, **open** | `make spares` |
| Routing, antennas, DRC, LVS, equivalence | clean | clean at both levels; the kit's antenna deck 0 markers on the top | `signoff`, `make equiv`, `make antenna-strict` |
| Coverage (90%), mutants (26/30, 14/20) | met | partition 100/97.4%, 28/30, 20/20; top 99.0/97.4%, 30/30, 20/20 | `signoff` |
| Hand-off read-back | 0.016 / 0.026 ns, +0.078 ns | 0.030 ns optimistic, 0.092 ns pessimistic, least +0.109 ns | `make handoff` |

Power by group on the held workload, whole run, in mW (sign-off's power
check at typical, broken down by `make power-breakdown`; the top's column is
its own cells, without its four partitions):

| Group | Partition 2.0 | Partition 3.0 | Top's own 2.1 | Top's own 3.0 |
|---|---|---|---|---|
| Mask or policy SRAMs | 1.403 | 1.401 | 1.486 | 1.486 |
| Capture SRAMs | 0.572 | 0.572 | | |
| Clock-tree buffers | 3.201 | 2.307 | 1.978 | 1.674 |
| of which driving only spare flops | 0.241 | 0.003 | 0.163 | 0.003 |
| Clock gates | 0.206 | 0.306 | 0.094 | 0.099 |
| Register clock pins | 3.240 | 2.115 | 1.434 | 1.156 |
| of which spare flops | 0.248 | 0.007 | 0.292 | 0.011 |
| Registers, other pins | 1.342 | 1.307 | 0.349 | 0.347 |
| Combinational logic | 1.182 | 1.491 | 1.288 | 1.244 |
| Leakage | 0.004 | 0.005 | 0.002 | 0.002 |
| Total | 11.152 | 9.504 | 6.631 | 6.008 |

Figures of 3.0 come from the full sign-off runs with `--record`
(`runs/signoff.csv`, `runs/excerpts/fmc_part_v3-signoff.txt`,
`fmc_top_v3-signoff.txt`) on the layouts built at commit e317ca6 (the
partition's equal to c65ee7d's) and from the project's own checks and the
hand-off on the same layouts. The power work, tables by group and what
failed on the way are in `runs/power-3.0.rst`; the layouts and the top's
setup attempts in `runs/layout-3.0.rst`.

Closed for 3.0: the sources folded and held, the 2.1 layout record and the
rebuild of 2.0 and 2.1 from their commit, the power breakdown and its baseline,
both power goals, the spare flops' clocking, the sign-off of both levels with
every slack at or above 2.0's, flat timing, the mask SRAM enable, channel gate
and capture bank enable proofs on the 3.0 RTL, the mutant draw of the RTL
change (seed 1) with added benches for its survivors, the hand-off with its
read-back, and review rows P1 to P5 with their checks.

Open (the first item is listed in `signoff/pending`):

- eight spare flops whose nearest free-running leaf lies beyond 150 um, and
  five repair buffers of the top just beyond the clusters' reach, held to
  committed records (`checks/spare_records/`);
- mutants: in the seed-1 draw (`make mutants-draw`) the survivor at the new
  group gate and the one at `fmc_part.v:61` are caught only by the added
  benches, which `--release` does not count, and the one at
  `fmc_capture_bank.v:22` is proved to change no output (`make proofs`), as
  are the two survivors of the partition's default draw;
- from earlier releases: no metal fill;
  the bound of `fab_rst_n` carried by the hand-off SDC alone; IR drop with
  ideal supplies; the die 1.234:1.

## Earlier releases

`main` builds release 3.0, its 3.1 ECO of the partition and its 3.2 ECO of
the top. Release 2.1 (commit 36df11e),
2.0 (dec16c3), 1.1 (e9b1d31) and 1.0 (63965b4) are built from their own
commits, not from `main`, and so can 3.0 be (`RELEASE=3.0`, against
`releases/3.0.sha256`):

    make release-rebuild RELEASE=2.1

makes a worktree of the release commit under `build/releases/2.1/`, runs that
commit's own layout build there, and compares the DEF, netlists and GDS with
the records in `releases/` (`releases/2.0.sha256`, `2.1.sha256`,
`1.0.sha256`; 1.1's ECO top has no record, so a 1.1 rebuild is judged on its
1.0 levels). On 2026-12-25 the 2.1 rebuild from 36df11e gave 2.0 and 2.1
equal to their records in 353 s. Each release's record is `runs/release-*.rst`.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs release 3.2's bench and mutants at both levels through `signoff`,
the mutant proofs, builds both 3.0 levels at full size to GDS, the 3.1 ECO
of the partition and the 3.2 ECO of the top on them, judges them with
`signoff`'s layout and timing checks (3.1's and 3.2's against 3.0's with
`frozen`) and `--early` on the placed 3.0 levels, runs the project's own
checks of 3.0 and, beside them, of 3.1 and 3.2 (floorplan, spares, scan
and reset simulations, flat timing, clock trees, equivalence, the ECOs'
records and floors, the bench's scan-mode case against 3.1's and 3.2's
sources, each with its fault cases), and reads back 3.2's hand-off views.
`make signoff` adds the full sign-off of 3.0's and 3.2's levels (3.0's
benches are listed as failing in `signoff/pending`), 3.1's top on its
layout, 3.0's bench and second mutant draw, 3.2's second draw, the kit's
antenna deck on the 3.0 and 3.2 tops, the power breakdowns and the
hand-offs in `build/handoff-3.0` and `build/handoff-3.2`. `make eco-3.2`
builds the 3.1 and 3.2 layouts alone, `make handoff` the 3.2 hand-off, and
`make handoff-3.1` and `make handoff-3.0` those of 3.1 and 3.0. Results go to `build/`, best made a link to a cache folder.
Stages are redone when the content of a committed file that they read
changes, not its date (`flow/common/content_dates.py`).

The project needs the `signoff` command (its sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and
Verilator, and the team's synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `model/`, `tb/` | Verilog of both levels and reference model of release 3.0, and the self-checking testbench |
| `eco/` | the patches of releases 3.1 and 3.2 to copies of the RTL, model and testbench, and the rules that apply them |
| `constraints/` | SDC by level and mode |
| `flow/` | layout settings and scripts of each level (`flow/fmc_part/`, `flow/fmc_top/`, the 3.0 configs `flow/fmc_part_v3/`, `flow/fmc_top_v3/`, the ECOs `flow/fmc_part_v3_eco/`, `flow/fmc_top_v3_eco/`, `flow/fmc_top_v3_eco2/`), shared scripts with the spare cells in `flow/common/`, and the hand-off |
| `checks/`, `tests/` | the project's own checks, the added bench and the cases the checks must fail on |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `releases/` | layout records of earlier releases and their rebuild |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
