Runs
====

.. list-table::
   :header-rows: 1

   * - Run (record)
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - first synthesis (first-synthesis)
     - 1b9d2c0, dd8b286
     - synthesis
     - estimate met
     - 0
     -
     -
     -
     - partition 251,474 um2 of cells
   * - partition, first placement (fmc_part-placement)
     - a92a4d4
     - placement
     - -1.565
     -
     -
     -
     -
     - 47.4% utilization
   * - partition, placement with strips and regions (fmc_part-placement)
     - a92a4d4
     - placement
     - +0.044
     - 0
     - -0.287 before the tree
     -
     -
     - 47.5%
   * - partition, first route (fmc_part-route)
     - 5269f20
     - global route
     - -0.182 extracted
     -
     -
     - 9,828 edges
     -
     -
   * - partition, final (fmc_part-route)
     - 5269f20
     - GDS, sign-off
     - +0.554
     - 0
     - +0.035
     - 0
     - 0
     - 346,200 um2, 51.1%
   * - top, first final (fmc_top-route)
     - 2d57637
     - GDS, sign-off
     - +0.083
     - 0
     - -1.089 (shift)
     - 0
     - 0
     - 116,700 um2
   * - top, final (fmc_top-route)
     - 51734dc
     - GDS, sign-off without decks
     - +0.117
     - 0
     - +0.083
     - 0
     - not rerun
     - 116,150 um2
   * - flat timing (flat-timing)
     - 8ca34ee
     - both levels
     - +0.109
     - 0
     - +0.063
     -
     -
     - 4 budget items open
   * - bench and mutants (bench)
     - 69b1bf4
     - RTL
     -
     -
     -
     -
     -
     - 4.0 vectors per channel and clock
   * - bench with the saturation, CLEAR, reset and test-mode tests (bench)
     - c3cdc4f
     - RTL
     -
     -
     -
     -
     -
     - survivors 2 (partition), 1 (top)
   * - flat timing, top with the layout slew limit (flat-timing)
     - 453b2cc
     - both levels
     - +0.113
     - 0
     - +0.031
     -
     -
     - all budgets met
   * - full sign-off of both levels (signoff)
     - 453b2cc
     - GDS, SIGNOFF PASS at both levels
     - part +0.554, top +0.121
     - 0
     - part +0.035, top +0.028
     - 0
     - 0
     - part 346,200 um2, top 128,875 um2
   * - outline resized, first top route (fmc_part-outline)
     - uncommitted (its fixes are in 79c8d57 and 5996d00)
     - partition GDS; top stopped at global route (DRT-0073)
     - part +0.269
     - 0
     -
     -
     -
     - partition 63.5% placed
   * - outline resized, sign-off with TopMetal1 at 2.28 um (fmc_part-outline)
     - 5996d00
     - GDS, SIGNOFF FAIL at the top (routing, drc: 2 TM1.b)
     - part +0.465, top +0.217
     - 0
     - part +0.083
     - 0
     - 3 (TM1.b)
     - partition 63.6% placed, 67.2% routed
   * - outline resized, TopMetal1 at 3.28 um at both levels (fmc_part-outline)
     - a387180
     - GDS, SIGNOFF FAIL at the partition (slack)
     - part -0.019
     - -0.019
     - part +0.069
     - 0
     - 0
     - partition 63.8% placed
   * - frozen outline, full sign-off of both levels (signoff)
     - ff20eca
     - GDS, SIGNOFF PASS at both levels
     - part +0.465, top +0.217; flat +0.207
     - 0
     - part +0.083, top +0.090; flat +0.044
     - 0
     - 0
     - part 346,700 um2 (63.6% placed), top 131,570 um2, die 5.63 mm2
   * - new locked limits, full sign-off of both levels (signoff)
     - 9414060
     - GDS, SIGNOFF PASS at both levels, figures as recorded
     - part +0.465, top +0.217; fab_clk +2.599
     - 0
     - part +0.083, top +0.090 (fab_clk)
     - 0
     - 0
     - die goals met: 1,115,840 and 5,630,496 um2
   * - clock trees, slow, typical and fast (clock-tree)
     - 9414060
     - 63 items passed, 3 fault cases fail
     -
     -
     -
     -
     -
     - least margin 0.083 ns (copy offset, slow)
   * - hand-off views and read-back (handoff)
     - 9414060
     - every view read, 6 fault cases fail
     - abstract within 0.036 ns of flat but for the resets
     -
     -
     -
     -
     -
   * - mutant proof, first-fail clock gate (bench)
     - 9414060
     - proved; the inverted count gate fails as it must
     -
     -
     -
     -
     -
     -
   * - layer densities of the assembled GDS (integration notes, Metal fill and density)
     - 27d0d8c
     - density rules run, no fill: every metal and Activ under its minimum
     -
     -
     -
     -
     -
     - Metal2 18.3% against 35%
   * - release 1.0: clean-clone make signoff and the release bars (release-1.0)
     - 63965b4
     - GDS and hand-off views, SIGNOFF PASS and release bars passed at both levels, own checks passed
     - part +0.465, top +0.217
     - 0
     - part +0.083, top +0.090
     - 0
     - 0
     - layouts equal byte for byte to 9414060's
   * - ECO for STOPPED on the routed 1.0 top, first route (eco-1.1)
     - 691586a
     - GDS; antenna repair on global routes redrew 28 untouched 1.0 nets
     - +0.207 (top's own timing)
     - 0
     - +0.089
     -
     - 0
     - 9 cells added, 40 nets of 1.0 changed
   * - ECO for STOPPED, release 1.1 (eco-1.1)
     - defb2c7
     - GDS, SIGNOFF PASS with frozen and the ECO goals, own checks passed
     - top +0.217 (vec_clk +0.450)
     - 0
     - +0.090
     - 0
     - 0
     - 9 cells added, 21 nets rerouted, none moved
   * - release 1.1: clean-clone make signoff and the release bars (release-1.1)
     - e9b1d31
     - GDS and hand-off views of the ECO top, SIGNOFF PASS and release bars passed at the partition and the ECO top, 1.0 top still SIGNOFF PASS, own checks passed
     - part +0.465, ECO top +0.217
     - 0
     - part +0.083, ECO top +0.090
     - 0
     - 0
     - layouts equal byte for byte to defb2c7's
   * - release 2.0 with spare clusters, first plans (spares-2.0)
     - b3ee0a8
     - GDS at both levels; spare check failed on reach (153.4 um, 152.4 um) and the die margin
     - flow's own timing over the tries: part +0.054 to +0.279, top +0.131 to +0.190
     - 0
     - part +0.069 to +0.079, top +0.051 to +0.061
     -
     - 0
     - 37 and 45 clusters in the tries
   * - release 2.0 with spare clusters and scan arcs in the partition views (spares-2.0)
     - c7bb564
     - GDS, SIGNOFF PASS at both 2.0 levels, own checks and hand-off read-back passed
     - part +0.256, top +0.239
     - 0
     - part +0.066, top +0.082
     - 0
     - 0
     - 36 and 44 clusters; utilization 64.8% with spares
   * - release 2.0: clean-clone make signoff and the release bars (release-2.0)
     - dec16c3
     - GDS and hand-off views of both 2.0 levels, SIGNOFF PASS at all five configurations and release bars passed at both 2.0 levels, own checks of 1.0, 1.1 and 2.0 passed
     - part +0.256, top +0.239
     - 0
     - part +0.066, top +0.082
     - 0
     - 0
     - 2.0 DEF and netlists equal byte for byte to c7bb564's
   * - release 2.1: BRANCHED as a metal-only ECO on the routed 2.0 top (eco-2.1)
     - 2981ff8
     - GDS of the 2.1 top; first sign-off failed electrical (fanout 9 on a scan-enable net) and the bench (model without bit 3); then SIGNOFF PASS, own checks and hand-off read-back passed
     - part +0.256, top +0.239
     - 0
     - part +0.066, top +0.082
     - 0
     - 0
     - 0 cells added, removed, moved or resized; 22 nets rerouted; 8 spares used
   * - release 2.1: clean-clone make signoff and the release bars (release-2.1)
     - 36df11e
     - GDS and hand-off views of the 2.1 top, SIGNOFF PASS at all six configurations and release bars passed at fmc_part_v2 and fmc_top_v2_eco, own checks of 1.0, 1.1, 2.0 and 2.1 passed
     - part +0.256, top +0.239
     - 0
     - part +0.066, top +0.082
     - 0
     - 0
     - 2.0 DEF and netlists equal to eco/base-2.0.sha256; 2.1 DEF and netlist equal to 2981ff8's
   * - release 3.0: power breakdown of 2.0 and 2.1 under the held bench (power-3.0)
     - 0ee562f
     - power-only sign-off runs, whole run and stream
     -
     -
     -
     -
     -
     - partition 11.152 mW, top 51.245 mW
   * - release 3.0: partition trials B to E (power-3.0)
     - 78539e8 to 5cccca7
     - GDS of trial partitions, power-only sign-off runs
     - part +0.078 to +0.392 (flow)
     - 0
     - part +0.019 to +0.131 (flow)
     - 0
     - 0
     - 7.81 (read enable, false figure) to 10.39 mW
   * - release 3.0: partition signed off (layout-3.0)
     - c65ee7d
     - GDS and views, SIGNOFF PASS with --record
     - part +0.490
     - 0
     - part +0.096
     - 0
     - 0
     - 9.504 mW; 43 clusters, 3 leaves beyond 150 um
   * - release 3.0: top layouts T1 to T9 (layout-3.0)
     - 78539e8 to c48c4d3
     - GDS of each; the top's setup below 2.0's in all
     - top -0.035 to +0.225 (flow)
     - 0
     - top +0.095 to +0.131 (flow)
     - 0
     - 0
     - fab_clk mean arrival 0.54 to 0.79 ns
   * - release 3.0: top and own checks (layout-3.0)
     - 54bde98
     - GDS, SIGNOFF OPEN (the setup goal listed), every own check and the hand-off read-back passed
     - top +0.151, flat +0.138
     - 0
     - top +0.119, flat +0.097
     - 0
     - 0
     - 44.018 mW; 54 clusters, 5 leaves beyond 150 um
   * - rebuild of 2.0 and 2.1 from 36df11e (release-3.0)
     - 36df11e in a worktree, from 78539e8
     - GDS of both 2.0 levels and the 2.1 top
     - as released
     -
     - as released
     -
     -
     - DEF, netlists and GDS equal to releases/2.0.sha256 and 2.1.sha256
   * - release 3.0: top layouts T10 to T13, the bound of ``fab_rst_n`` (layout-3.0)
     - e317ca6
     - GDS of each; T13 SIGNOFF PASS (``--record``), every own check passed
     - T10 +0.261 (dropped, no port buffer), T11 +0.223 (flow), T12 +0.273, T13 +0.260; flat +0.250
     - 0
     - T13 top +0.112, flat +0.090
     - 0
     - 0
     - 44.025 mW; 5 leaves and 5 cells beyond 150 um, as recorded
   * - release 3.0: clean-clone ``make signoff`` and ``--release`` (release-3.0)
     - 37c5e5a in a clean clone
     - GDS of both levels, SIGNOFF PASS with ``--release`` at both (30 and 31 checks), exit 0 in 5,432 s
     - partition +0.490, top +0.260, flat +0.250
     - 0
     - partition +0.096, top +0.112, flat +0.090
     - 0
     - 0
     - 9.504 and 44.025 mW; layouts equal to main's byte for byte
   * - release 3.1: ECO of the partition, both 3.1 configurations (eco-3.1)
     - c4d689e (layouts), 4c522ef (records)
     - GDS of the 3.1 partition and of the 3.0 top assembled with it; partition SIGNOFF PASS (``--record``, 30 checks); top 29 checks passed, ``frozen`` open on a tool refusal; every own check of 3.1 passed
     - partition +0.347, top +0.260, flat +0.250
     - 0
     - partition +0.096, top +0.112, flat +0.091
     - 0
     - 0
     - 9.541 and 44.173 mW; 0 cells changed, 71 nets rerouted; 1,143 cells beyond 150 um of a complete cluster, as recorded
   * - release 3.1: clean-clone ``make signoff`` and ``--release`` (release-3.1)
     - 3e4b9e0 in a clean clone
     - 3.0 PASS at both levels; 3.1 partition PASS with ``--release`` (31 checks); 3.1 top 30 checks passed, ``frozen`` refused (tool row); CI passed in 2,307 s (1,706 s on cef8a0f, 1,652 s alone on 961fb14)
     - partition +0.347, top +0.260, flat +0.250
     - 0
     - partition +0.096, top +0.112, flat +0.091
     - 0
     - 0
     - 9.541 and 44.173 mW; 3.1 layouts equal to main's byte for byte
   * - release 3.2: ECO of the top, sign-off of both 3.2 configurations (eco-3.2)
     - 4e99eb2 (layouts), 904af13 (bench)
     - GDS of the 3.2 top with the 3.1 partition; partition SIGNOFF PASS (31 checks); top SIGNOFF PASS (``--record``, 31 checks, ``frozen`` against 3.0); ``make checks-3.2`` and ``make handoff`` passed
     - partition +0.347, top +0.260, flat +0.250
     - 0
     - partition +0.096, top +0.112, flat +0.096
     - 0
     - 0
     - 9.541 and 44.173 mW; 0 cells changed, 9 nets rerouted; 44 top cells beyond 150 um of a complete cluster, as recorded
   * - release 3.2: clean-clone ``make signoff`` and ``--release`` (release-3.2)
     - e2cd0f3 in a clean clone
     - 3.0 OPEN at both levels (the restored scan-mode checks, listed); 3.2 partition and top SIGNOFF PASS, and PASS with ``--release`` (30 and 31 checks, lock not applicable in the clone); exit 0 in 6,672 s; CI passed in 2,593 s beside it
     - partition +0.347, top +0.260, flat +0.250
     - 0
     - partition +0.096, top +0.112, flat +0.096
     - 0
     - 0
     - 9.541 and 44.173 mW; 3.2 layouts equal to main's byte for byte
   * - release 3.2: CI on clean clones (release-3.2)
     - e2cd0f3, aefd818, 1b3f34a, 0f93a0e
     - ``.ci/run`` passed each time: 2,593 s beside the release run, then 2,683, 2,092 and 1,573 s alone, as the read-back and the bench moved beside the layouts
     -
     -
     -
     -
     -
     - under the 30-minute aim at 0f93a0e
   * - release 3.1: the top's ``frozen`` check tried again (release-3.1)
     - 154ce96, the 3.1 top of ``make eco-3.2`` (edit script of 4e99eb2)
     - ``signoff run --only frozen`` with sign-off 1.6d: OPEN, ``frozen.start is the final layout itself``; the ``tool:`` row stands
     -
     -
     -
     -
     -
     -
   * - mutant proofs on the shared verdict functions (release-3.2)
     - 2069a18
     - ``make proofs`` passed: four proofs and six fault cases, each failing on its assertion, in 7 min 15 s; a wrong assertion text fails the slave and mask cases
     -
     -
     -
     -
     -
     -
   * - release 3.2: CI after the documents change and the proofs' clean-up (release-3.2)
     - b2a66a5, c48aa96
     - ``.ci/run`` passed in 1,423 s and 1,459 s alone
     -
     -
     -
     -
     -
     - under the 30-minute aim
