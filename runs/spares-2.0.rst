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
placement.

Figures below release 1.1's, read from the sign-off reports of the final
2.0 layouts (the same builds as the table above) and those of 1.0:

- Partition setup, +0.256 against +0.465 ns. The worst 2.0 path (func,
  slow) runs from ``u_mask.modes[47]``, behind the mode clock gate, to the
  enable of ``capture[0].u_bank.u_data_gate``; its last gate, an
  ``o21ai_1``, drives 119 fF at a slew of 1.79 ns and takes 1.43 ns of
  the path. The flow repairs setup only where slack is negative (no setup
  margin is set), so a path that meets it keeps its small driver. In 1.0
  the worst path was the ``rst_n`` input. Why placement stretched that
  net further in 2.0 was not traced.
- Partition hold, +0.066 against +0.083 ns (fast). Both worst paths run
  from an ``acc_addr`` input to ``u_access.address``: in 2.0 the input's
  wire and buffer take 0.117 ns against 0.137, with the capture register's
  clock 0.094 against 0.098 ns after the budget's reference, which
  accounts for the 0.017 ns. Why the flow's hold margin of 0.1 ns did not
  hold it there was not traced.
- Top hold, +0.082 against +0.090 ns (fast, func and shift alike). In 1.1
  the worst path joined two ``u_slave.request_wdata`` registers; in 2.0 it
  runs from the ``scan_in[18]`` input to the first flop of chain 18
  (``u_reset.u_ready_sync.stage[0]``, clocked by ``fab_clk``), through the
  port buffer, two inverters, a buffer and one hold delay cell, against
  ``fab_clk``'s hold uncertainty of 0.3 ns. Why the flow's hold repair
  stopped there was not traced.
- Flat hold at the partition boundary, fast: +0.089 against +0.119 ns, at
  ``cmp_se_data[241]`` in both. The input delay counts from the top's
  reference register, whose clock arrives 0.167 ns earlier than in 1.1,
  while the SE copy's registers arrive 0.137 ns earlier, so the capture
  clock is 0.030 ns later against the launch, the whole loss. Flat hold
  over all paths is better (+0.056 against +0.044 ns).
- Power, 11.15 against 10.33 mW a partition and 51.25 against 47.19 mW in
  all. The sign-off power runs' instance figures, summed by cell group,
  put the rise in the clock: in a partition the 36 spare flops' clock pins
  take 0.248 mW and the tree has 1,268 buffers against 1,124 (+0.556 mW),
  with flops, clock gates, SRAMs and logic within 0.02 mW of 1.0's; in the
  top the 44 spare flops take 0.294 mW and the tree has 478 buffers
  against 344 (+0.448 mW). The spare gates, with tied inputs, draw only
  leakage. The tree grows because each spare flop stands in its cluster,
  away from the registers around it.
- Least clock-tree margin, 0.049 against 0.053 ns: the ``fab_clk`` tree's
  latest register at typical (``u_slave.request_address[10]``, 0.351 ns
  against the bound of 0.400), not a spare flop. The fab_clk spare flops
  arrive at 0.213 to 0.217 ns at fast, within the registers' spread.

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
