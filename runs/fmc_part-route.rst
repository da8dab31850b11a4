Partition routing, timing views and sign-off
============================================

The partition was taken from placement through the clock tree, routing
and GDS (commit 5269f20), and sign-off was run on it with every group but
the testbench's, which did not exist yet.

Global-route overflow
---------------------

The first global route left 9,828 gcell edges over the derated capacity.
The congestion map put it at three places: 150 compare nets ran from pins
above the column through the 41 um north strip and the 10 um west margin;
the strip regions' own layer adjustment stacked on the global one, so the
top gcell row over a strip kept 2 to 5 tracks of 29 to 35; and cells
placed below the column added nets in a dead end. The compare pins were
moved east of the column in channel order, a placement blockage now keeps
cells from under it, and global routing takes layer adjustments of 0,
0.05, 0 and 0.05 on Metal2 to Metal5. Overflow went to zero.

Extracted setup
---------------

Extracted as sign-off extracts (capacitance times 1.12 at slow, the LEF's
via resistance), the first routed layout missed setup by 0.182 ns on an
``o21ai_1`` driving 0.15 pF with a 2.2 ns slew. The flow's estimates now
use the same corner scales, and repair sees the load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, func, slow, extracted (ns)
     - -0.182
     - +0.568
   * - hold, fast (ns)
     - 
     - +0.033
   * - global-route overflow (edges)
     - 9,828
     - 0
   * - detailed-route violations
     - 
     - 0
   * - hold buffers
     - 
     - 578

Clock tree
----------

The tree builder clocks the SRAMs about 0.9 ns ahead of the registers,
which reads as 860 to 990 ps of skew, but the registers lie within 0.09 ns
of their mean. The mask SRAM's read path meets timing with that early
clock (+0.63 ns) and would miss by about 0.25 ns without it, so the tree
was left unbounded. Sign-off's clock check passed (port skew 0.066 ns,
clock slew 67 ps at typical).

Sign-off
--------

``signoff run signoff/fmc_part.toml --only logic,decks,layout,timing``
on commit 5269f20:

::

    PASS  size         note: the design has 12819 of the 52000 cells planned
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 12 of 10629 compare points rest on 20000 random cycles
    PASS  slack        30 of 30 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    ERROR power        the design's bench needs "top" and "files"
    ERROR ir           the design's bench needs "top" and "files"
    figures: setup_slack_ns=0.55353 hold_slack_ns=0.034551 wire_length_um=1.5643e+06 cell_area_um2=3.462e+05

Power and static IR drop need the testbench's workload and were not run.
Density rules were not checked.
