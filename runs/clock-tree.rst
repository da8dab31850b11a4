Clock trees of the routed block
===============================

``make check-clock-tree`` links the top's final netlist with the
partition's, reads the top's parasitics and the partition's once for each
copy, and loads the func constraints with propagated clocks, one session
for each of the slow, typical and fast corners. It reads the arrival of
the rising edge at every register and SRAM clock pin, counted from the
block's clock port and without the on-chip variation derate, and judges
each level against the bounds of the specification (section Clocking).
The top has no typical parasitics of its own, so the check makes them
from the extraction with the typical capacitance factor of 1, as the
top's rules make the other corners.

The check landed in commits 783aad4 and f2bd11f. ``make clock`` ran it,
with its fault cases, at commit 9414060 on the layouts that ``make
routed`` rebuilt there in a build folder that started empty, whose layout
is that of ff20eca (the sign-off runs of those layouts recorded the same
figures as ff20eca's, ``runs/signoff.rst``). The three sessions took 6 s
together and all 63 items passed, with the figures below, which equal
those of the check's first runs on the layouts of commit 27d0d8c before
it landed. The figures are in ``build/clock_tree/clock_tree.txt``.

Figures
-------

Registers on the rising edge, in ns. ``fab_clk`` reaches only the top's
own logic (90 registers), and the partitions have ``vec_clk`` alone. Each
copy has 3,059 registers and five SRAMs, and the top 945 registers and two
SRAMs on ``vec_clk``.

.. list-table:: Insertion delay, minimum / mean / maximum
   :header-rows: 1

   * - Clock, level
     - Slow
     - Typical
     - Fast
   * - ``vec_clk``, top
     - 2.885 / 2.971 / 3.072
     - 1.815 / 1.869 / 1.918
     - 1.205 / 1.247 / 1.270
   * - ``vec_clk``, NW
     - 2.611 / 2.704 / 2.841
     - 1.672 / 1.728 / 1.801
     - 1.129 / 1.165 / 1.205
   * - ``vec_clk``, NE
     - 2.754 / 2.847 / 2.984
     - 1.744 / 1.800 / 1.873
     - 1.162 / 1.198 / 1.238
   * - ``vec_clk``, SW
     - 2.611 / 2.704 / 2.841
     - 1.671 / 1.728 / 1.801
     - 1.129 / 1.165 / 1.205
   * - ``vec_clk``, SE
     - 2.754 / 2.847 / 2.984
     - 1.744 / 1.800 / 1.873
     - 1.162 / 1.198 / 1.238
   * - ``fab_clk``, top
     - 0.531 / 0.543 / 0.555
     - 0.328 / 0.340 / 0.347
     - 0.213 / 0.224 / 0.230

.. list-table:: Skew and spread
   :header-rows: 1

   * - Quantity
     - Slow
     - Typical
     - Fast
   * - ``vec_clk`` skew, top
     - 0.187
     - 0.104
     - 0.065
   * - ``vec_clk`` skew, each copy
     - 0.230
     - 0.130
     - 0.076
   * - ``fab_clk`` skew, top
     - 0.024
     - 0.020
     - 0.016
   * - spread of the copies' means
     - 0.143
     - 0.072
     - 0.033
   * - NW and SW mean less the top's
     - -0.267
     - -0.141
     - -0.082
   * - NE and SE mean less the top's
     - -0.124
     - -0.069
     - -0.049

The SRAMs are clocked ahead of the registers. At the slow corner the
copies' SRAMs see the edge at 1.800 to 1.895 ns (NW, SW) and 1.943 to
2.038 ns (NE, SE), about 0.85 ns before their registers' mean, and the
top's two SRAMs at 2.433 to 2.439 ns, 0.54 ns before the top's mean.

The mean of each copy agrees with the flat timing of the same layouts
(``make check-flat``, runs/excerpts/flat-timing.txt): NW's early and late
mean arrivals of 2.569 and 2.840 ns have their midpoint at 2.704 ns, and
NE's 2.705 and 2.990 ns at 2.847 ns.

The west and east copies differ by the same amount in their minimum, mean
and maximum (0.143 ns at the slow corner) and have equal skew, so the
spread arises in the top's tree before the partition pins, and the
copies' own trees are alike. The top's registers are later than every
copy. This is the direction that costs the compare inputs, and it is where
the flat timing has its least budget margin (``cmp_data[227]`` into NW,
0.204 ns).

Bounds and margins
------------------

.. list-table::
   :header-rows: 1

   * - Bound
     - Worst figure
     - Margin
   * - copy's mean within 0.35 ns of the top's
     - 0.267, NW and SW, slow
     - 0.083
   * - copies' spread 0.35 ns
     - 0.143, slow
     - 0.207
   * - register skew 1.0 ns
     - 0.230, each copy, slow
     - 0.770
   * - ``vec_clk`` latest arrival 3.4, 2.2, 1.4 ns
     - 3.072, 1.918, 1.270 (top)
     - 0.328, 0.282, 0.130
   * - ``fab_clk`` latest arrival 0.7, 0.4, 0.3 ns
     - 0.555, 0.347, 0.230
     - 0.145, 0.053, 0.070

The insertion bounds were taken from these same figures plus 10%, so
their margins show only that allowance and its rounding.

Fault cases
-----------

``make test-clock-tree-check`` runs the check at the slow corner on three
copies of the top's inputs, each listed in
``tests/cases/clock_tree_faults.tsv``, and expects it to fail with the
case's item. All three failed as expected, in 27 s:

.. code-block:: text

   u_part_se: 4 resistances of clknet_leaf_2_vec_clk multiplied by 40
   clock-slow-vec_clk-spread FAIL copies' mean arrivals 2.704 to 3.175, spread 0.471 ns against 0.350 (margin -0.121)
   u_part_nw: clk pin left open
   clock-slow-vec_clk-u_part_nw-insertion FAIL no register of u_part_nw has a rising vec_clk edge at its clock pin
   u_part_ne: the parasitics of clknet_leaf_3_vec_clk left out
   clock-slow-parasitics FAIL 1 clock nets missing from their level's SPEF: clknet_leaf_3_vec_clk

The slowed SE clock fails the spread alone. Its SE insertion (3.312
against 3.4 ns) and its offset from the top (+0.204 ns) still pass. The
third case was added when a first version of the check passed it: the
parasitics of a clock net that crosses into a partition are annotated
from the partition's SPEF on, so a top net missing from the top's SPEF
went unreported, and NE's mean moved 0.07 ns earlier without a warning.
The check now requires every clock net of each level to have its own
entry in that level's SPEF.

Not checked
-----------

The typical corner is measured but not signed off, and its top
parasitics are the nominal extraction. The shift mode, with the same netlist
and trees, was not run. The SRAMs' lead is reported but not bounded. ``make ci`` and
``make signoff`` run the check and its fault cases (``make clock``).
