Partition placement at full size
================================

The first full-size partition (RTL 1b9d2c0, 13,787 synthesized cells) was
placed on the plan's outline of 1360 x 940 um with the notch, the SRAM
column on the west side and the four scan chains stitched by location.
This run answers the design review's questions on the floorplan (R7) and
on the fail count paths (R8).

Slack
-----

The flow as first set up missed the slow corner by 1.565 ns. The paths ran
from the mask SRAM's outputs and the capture banks' read registers, whose
registers the placer had spread over the east part of the partition, far
from the SRAM pins.

.. list-table::
   :header-rows: 1

   * - Change
     - Placed worst slack, func, slow (ns)
   * - flow as first set up
     - -1.565
   * - setup repair after global placement
     - -0.321
   * - regions that hold each SRAM's pin registers in the strip it faces
     - +0.080
   * - taller bank strips (below)
     - +0.044

With the regions the placed worst path is the mask SRAM's read into the
mode register (``u_mask.u_sram.u_macro`` to ``u_mask.modes[14]``,
+0.108 ns after the compare pins moved east of the column).

Strips
------

The plan's strips of about 60 um did not route: global routing of the
lower strip failed with 356 nets leaving through 233 tracks (GRT-1285),
because a strip opens only to the east. The strips are now sized from the
nets of their pin registers as well as their area, which makes the bank
strips 114.5 um and the column 899.5 um of the 933.7 um core height. The
specification's floorplan section gives the new figures.

Utilization
-----------

By the plan's formula the placed partition holds 321,844 um2 of cells over
677,397 um2, 47.5% against the 62% start. The cause is the cell count (see
the first synthesis record), not the placement, and the item stays open in
``signoff/pending``.

Fail count paths (R8)
---------------------

Read again on the routed partition with sign-off's extracted parasitics at
the slow corner (commit 5269f20):

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ns)
   * - mask-after-fail loop into a channel's fail count
     - +0.97
   * - channel counts into the partial sums (edge 3)
     - +1.46
   * - mask flag update
     - +1.69
   * - partial sums into ``sum_fails`` (edge 4, against the 2.5 ns budget)
     - +0.62

The split of the 128-bit count over two edges therefore leaves margin at
every stage, as R8 asked.
