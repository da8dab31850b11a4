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

![routed 3.0 top: the four partitions, the policy SRAMs and the top's logic in the band between them](runs/fmc_top_v3_final.png)

![routed 3.0 partition: the mask SRAM and four capture SRAMs in a column on the west, the channel logic to the east, the notch in the south-east corner](runs/fmc_part_v3_final.png)

**Release 3.0 is commit 37c5e5a.** `main` builds release 3.0 alone: release
2.1's function laid out afresh at both levels (`fmc_part_v3`, `fmc_top_v3`)
with 2.0's outline, pin map, budgets, clocks, modes and spare clusters, and
less power on the held workload (specification, section Release 3.0). The
levers: three registers of each channel moved to gated clocks (the one RTL
change, frozen at 8ffeac5), the spare flops put on a quiet branch that never
clocks them, sink clusters over 100 um in the clock trees, and repair that
mends weak drivers by slew. Both levels are signed off. The top's bound from
`fab_rst_n` to its synchronizer, which missed 2.0's setup slack through nine
layouts, was met by a first synchronizer stage with less setup and a
`fab_clk` tree sized for the least mean arrival (`runs/layout-3.0.rst`).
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

Release 2.1 (commit 36df11e), 2.0 (dec16c3), 1.1 (e9b1d31) and 1.0 (63965b4)
are built from their own commits, not from `main`:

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

It runs the benches and mutants through `signoff`, the mutant proofs, builds
both 3.0 levels at full size to GDS, judges them with `signoff`'s layout and
timing checks and `--early` on the placed ones, runs the project's own checks
(floorplan, spares, scan and reset simulations, flat timing, clock trees,
equivalence, each with its fault cases), and reads back the hand-off views.
`make signoff` adds the full sign-off of both levels, the second mutant draw,
the kit's antenna deck on the top, the power breakdown and the whole hand-off
in `build/handoff`. Results go to `build/`, best made a link to a cache folder.
Stages are redone when the content of a committed file that they read
changes, not its date (`flow/common/content_dates.py`).

The project needs the `signoff` command (its sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and
Verilator, and the team's synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `model/`, `tb/` | Verilog of both levels, reference model and the held self-checking testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | layout settings and scripts of each level (`flow/fmc_part/`, `flow/fmc_top/`, the 3.0 configs `flow/fmc_part_v3/`, `flow/fmc_top_v3/`), shared scripts with the spare cells in `flow/common/`, and the hand-off |
| `checks/`, `tests/` | the project's own checks, the added bench and the cases the checks must fail on |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `releases/` | layout records of earlier releases and their rebuild |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
