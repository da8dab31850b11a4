DROPPED as a metal-only ECO in the routed 3.0 partition
=======================================================

Release 3.1 adds bank status bit 17, DROPPED, to the routed 3.0 partition
with 3.0's partition spares alone, so that one changed partition serves
all four copies, and judges the 3.0 top again on the 3.1 partition's views.
``make eco-3.1`` checks the 3.0 layouts against ``releases/3.0.sha256``,
runs the edit (``flow/fmc_part_v3_eco/edit.tcl``, once in each mode), the
route (``first_route.tcl``, ``route.tcl`` and ``held_nets.py``), the flow's
final report and GDS and the partition's own install, then assembles the
3.0 top with the 3.1 partition (``flow/fmc_top_v3_eco``). The figures below
come from the layouts that ``make eco-3.1`` built from commit c4d689e and
the sign-off runs of ``fmc_part_v3_eco`` and ``fmc_top_v3_eco`` recorded in
``runs/signoff.csv``.

The spares chosen
-----------------

The edit reads the lane's any-fail term where the 3.0 netlist has it:
one net for banks 1 and 3 (``_01095_``, low on a fail, and ``_02106_``),
two halves of 16 channels for banks 0 and 2 (``_00873_``, ``_00946_``,
``_01875_``, ``_01857_``, each low on a fail). Sign-off's equivalence
proves that each already holds the record valid flag. These nets end on
the enable of each bank's data clock gate, with 0.59 to 1.16 ns of setup
slack at slow in 3.0, and the wire that the edit hangs on them comes off
that slack. Each bank's clusters are ranked by that wire in parts of the
net's slack above the 0.256 ns floor; the four clusters are chosen together
among each bank's six best, least cost of the costliest bank first.

.. code-block:: none

    eco: bank 1: spare_18 costs 165 um/ns of its any-fail terms' slack, leaves clknet_leaf_53_clk 36.0 um, clknet_leaf_52_clk 82.2 um, clknet_leaf_51_clk 143.1 um
    eco: bank 3: spare_14 costs 201 um/ns of its any-fail terms' slack, leaves clknet_leaf_49_clk 10.2 um, clknet_leaf_51_clk 33.9 um, clknet_leaf_52_clk 95.0 um
    eco: set clusters chosen at 201 um/ns for the costliest bank, 701 in all, 3 leaves other than the reserved, 2 quiet leaves left with no sink

Bank 0's pointer registers arrive between 2.111 and 2.130 ns at slow and
0.801 and 0.809 ns at fast, and only ``clknet_leaf_53_clk`` and
``clknet_leaf_49_clk`` lie within that and within 150 um of a cluster near
its pointer logic. Every joined leaf clocks registers alone (review row D2).
The leaves, their arrivals and the clusters are listed in the
specification, section Release 3.1.

Pre-route timing
----------------

The edit session times every new path, every endpoint on a joined leaf
and the worst path of the partition, in both modes at slow and fast, on
the global routes (review row D3). Its report is
``build/fmc_part_v3_eco/reports/ihp-sg13g2/fmc_part/base/eco_edit_{func,shift}.txt``;
an excerpt is ``runs/excerpts/fmc_part_v3_eco-edit.txt``. Every slack there
lies above the floors: the worst of the partition is +0.478 ns of setup
at slow in func mode and +0.101 ns of hold at fast in shift mode. A fault
case (``make test-fmc_part_v3_eco-edit``) sets the setup floor at 2 ns; the
session then stops before routing and drops the four clusters, whose flops
miss it.

The global routes read the tapped any-fail nets more kindly than the
extracted layout: before routing no path of the partition lay under
+0.478 ns, and after it bank 2's data gate had +0.278 ns in the flow's
extracted timing (sign-off reads +0.347 ns as the partition's worst).

The route
---------

The route changed 71 nets (sign-off's ``nets_rerouted``, against at most
100): the 22 new nets, the 41 nets of 3.0 that gained or lost a pin, and
held nets let go where a spare output pin was shut in. No held wire moved.
The detailed route left no violation and ``check_antennas`` found none, so
no jumper was needed.

What failed on the way
----------------------

- The first edit took each bank's clusters by their distance from its
  pointer registers. Bank 3's any-fail net then ran 180 um to ``spare_11``
  and bank 1's 252 um to ``spare_14``, and the extracted partition missed
  setup by 0.143 ns on bank 3's data gate. The clusters are now ranked by
  the wire on the any-fail nets against their slack, and chosen together.
- The edit session timed only the new paths and the joined leaves and did
  not see that miss. It now times the worst path of the partition as well.
- A free route of the edit changed 171 nets, 106 of them neighbours that
  the router moved aside, against the ceiling of 100. Holding every other
  wire as special wiring cut that to 75, but the touched nets then took
  detours (``_01095_`` grew to 247 um of wire from 80, with 0.8 ns more
  delay), and the first held route stopped at spare outputs that 3.0's
  wires covered (DRT-0073). The route now starts from a free route's wires
  for the touched nets, lets go the held nets at shut-in pins, and mends
  the rest around the held wires.
- A first held route also let go a clock net near a spare pin, which moved
  the tree's arrivals by 44 ps; clock nets are now always held.
- The read first ORed DROPPED after ``held_word[17]``'s OR4 with a MUX2
  90 um away, which left that register at +0.230 ns. It now enters through
  the input of the NAND4 before the OR4 that has 1.28 ns of slack.
- The routed database, read from DEF, lost the spares' dont_touch (the
  3.1 spare check found 455 cells without it). The edit writes the list and
  the load restores it.
- Sign-off's ``[frozen]`` refuses a start equal to the final layout, which
  the 3.1 top's DEF is (``signoff/pending``); ``make
  fmc_top_v3_eco-frozen-check`` compares the top with 3.0's instead.

Results
-------

.. list-table:: Release 3.0 partition and release 3.1 partition
   :header-rows: 1

   * - Figure
     - 3.0
     - 3.1
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (targets 0)
   * - Nets rerouted
     -
     - 71 (target at most 100)
   * - Setup, worst, sign-off
     - +0.490 ns
     - +0.347 ns
   * - Hold, worst, sign-off
     - +0.096 ns
     - +0.096 ns
   * - Power, workload at typical
     - 9.504 mW
     - 9.541 mW
   * - Wire length
     - 1,650,660 um
     - 1,653,700 um
   * - Timed endpoints
     - 17,092
     - 17,112
   * - Scan flops on chains 0 to 3
     - 765, 765, 765, 764
     - 766, 768, 765, 764
