First synthesis and the channel count
=====================================

Both levels were synthesized at full size with ``CHANNELS`` = 32, at the
slow corner (1.08 V, 125 C) with the technology LEF for wire estimates and
the layout's own constraints (scan controls free). Registers keep their
names and polarity, and constant or equal registers are kept.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL commit
     - synth_cells
     - logic_cells
     - Registers
     - Cell area (um2, without SRAMs)
     - Estimate
   * - ``fmc_part``
     - 1b9d2c0
     - 13,787
     - 12,824
     - 3,059
     - 251,474
     - 26,000
   * - ``fmc_top``
     - dd8b286
     - 2,736
     - 2,587
     - 1,035
     - about 40,000
     - 20,000

The partition holds every unit of the specification: 32 channel slices of
50 history bits each, the compare and mode registers, four capture banks
with their record, address and read registers, the summary and the access
port. The estimate of 26,000 cells was about 1.9 times too high, and the
top's 20,000 about 7 times. ``CHANNELS`` was therefore left at 32, the top
of its range and the value nearest the estimate. Both counts lie far under
the locked bound of 1.5 times the planned cells (78,000 and 60,000).

Consequence for the outline
---------------------------

The partition outline is not set by the cell count. Its height holds the
SRAM column with its strips, and its width follows from the die's 1.25:1
ratio with two partitions side by side and the 316 um band. At 13,800
cells the plan's formula gives 47.5% utilization at the first placement
instead of the 62% start. Reaching 62% would need a partition about
1190 um wide and a die of about 2480 x 2256 um, which breaks the ratio and
moves the keep-out's notch onto the SRAM column. The outline of the plan
(die 2820 x 2256 um, partitions 1360 x 940 um) is kept, and the
utilization target stays open in ``signoff/pending`` with this reason.

A later run resized the outline from the placed partition with lower
strips, and the start is now met (``runs/fmc_part-outline.rst``).

Timing estimate
---------------

The synthesis estimate met 6.25 ns at both levels with a few picoseconds
to spare, because it sizes only until the clock is met. Synthesized at
5.5 ns, the partition missed by 0.05 ns on the mask-after-fail loop
(``stage1_start`` to a channel's fail count), so the logic has about
0.7 ns in hand at 6.25 ns. The top at 5.4 ns was bound only by the policy
SRAM's read path, after the decision's threshold compare was recast as C
against threshold minus F, which no longer waits for C.
