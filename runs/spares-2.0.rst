Release 2.0: both levels laid out afresh with spare clusters
===========================================================

``make v2`` builds the 2.0 partition and top in ``build/fmc_part_v2`` and
``build/fmc_top_v2`` from each level's own config with the cluster
settings of ``flow/common/spares.mk`` added; ``flow/common/spares.tcl``
makes the clusters at the end of the resize stage. The figures below come
from the layouts that make built from commit c7bb564, the sign-off runs
``fmc_part_v2`` and ``fmc_top_v2`` in ``runs/signoff.csv`` (both SIGNOFF
PASS with ``--record``), and ``make v2-checks`` and ``make handoff`` on
the same build.

How the cluster plan came to be
-------------------------------

Each try was judged by the spare check on the placed and routed layouts.

1. A cover of the placed logic cells alone, with 10 um of the reach held
   back: 37 partition clusters, 21 in the top. In the top one output
   buffer ended 153.4 um from a cluster: it stood over a partition when the
   clusters were planned and was legalized elsewhere.
2. Cells that stand over a macro or blockage at planning time counted at
   the nearest row point: in the partition a tie cell of an SRAM pin moved
   660 um in detailed placement and ended 152.4 um from a cluster.
3. Every stretch of row outside the barred areas also to be reached,
   sampled every 5 um: every cell within reach (partition farthest 140.9
   um, top 142.8 um), but one top flop was legalized into the 30 um die
   margin.
4. Sites kept 10 um clear of the die margin (only of the margin, since
   macros, halos and blockages hold no rows): clean. A first form that kept
   all barred areas 10 um away left no site in the 40 um column between the
   partition's notch and its SRAM halo, and the plan stopped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Clusters, cells, area
     - 36, 432, 5,879 um2
     - 44, 528, 7,185 um2
   * - Farthest logic cell from a complete cluster (routed)
     - 140.9 um
     - 146.2 um (1,042 cells of the margin rows excepted)
   * - Placed utilization with and without spares
     - 64.8%, 63.6%
     - 11.5%, 10.7%
   * - Sign-off setup / hold (1.1 in brackets)
     - +0.256 / +0.066 ns (+0.465 / +0.083)
     - +0.239 / +0.082 ns (+0.217 / +0.090)
   * - Power, IR drop
     - 11.15 mW, 0.041%
     - 51.25 mW with the partitions, 0.057%

The spare check passed 7 items on each level, placed and routed, and
failed as it must on a copy with cluster ``spare_00`` removed (items
clusters and reach in the partition, clusters in the top) and on one with
``spare_00_nand2_1/A`` left open (item tied). Scan shift passed on all 19
chains with the lengths of 1.0 (partition 765, 765, 765, 764) and of 1.1
(top 473, 473, 90), 13,272 flops, and the 188 spare flops off them. The
four-state reset check passed at both levels. Flat timing passed its 140
items: setup +0.210 ns, hold +0.056 ns, least budget margin 0.269 ns at
``cmp_data[176]`` of the NW copy. The clock tree check passed 63 items,
the spare flops among the sinks. Equivalence of both netlists with their
RTL (the top with the patched RTL) was proved.

The partition's own flow timing of the first 2.0 layout showed its worst
setup path at ``sum_fails[2]``: the output buffer drives 446 um of wire to
the pin under the SRAM column, as in 1.0, with less slack after the new
placement. The causes of the lower partition setup and hold figures of
the final layout were not traced further.

The hand-off read-back
----------------------

The first read-back of the 2.0 views failed: in shift mode the top's
Liberty view was 1.220 ns optimistic at ``scan_en`` (slow), because the
worst ``scan_en`` path ended inside a partition, at a clock gate's SCE pin
(``u_part_nw/slice[22].u_channel.u_count_gate.u_cell``), and the
partition's views, written with ``scan_en`` and ``scan_mode`` held at 0,
carry no arc of those pins. The 2.0 partition's views now leave them free
(``constraints/fmc_part_views_scan.sdc``). With them the top was laid out
again and the read-back passed: at most 0.016 ns optimistic and 0.026 ns
pessimistic over 105 group checks, least abstract slack +0.078 ns, its
fault cases failing.
