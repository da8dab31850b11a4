Partition outline resized for the 62% start (R7)
================================================

The first outline (die 2820 x 2256 um, partitions 1360 x 940 um) placed the
full-size partition at 47.5% by the utilization formula, against the 62%
start (``runs/first-synthesis.rst``, ``runs/fmc_part-placement.rst``). That
record found that 62% needs a narrower partition, and that at the first
outline's height the die would leave 1.25:1 (about 2480 x 2256 um, 1.10:1).
This run answers it with a lower partition as well as a narrower one.

Cause and changes
-----------------

The partition's height was set by the SRAM column, 899.5 um, of which the
two middle strips took 114.5 um each. Their height is set by the 280 nets
that leave each strip through its open east end, of which only 75% of the
horizontal tracks were given to them (``STRIP_ROUTING_FILL``). At 90% the
middle strips are 99.4 um and the column 869.2 um, which fits a core of 231
rows. With the height at 880 um, the width follows from the utilization:

- partition 1268 x 880 um, core 4.80 to 1262.88 x 3.78 to 876.96 um;
- notch x 839 to 1159, y 0 to 162 (the keep-out moves with the die's third);
- die 2636 x 2136 um (5.63 mm2, 1.234:1), partitions at x 30.24 and
  1338.24, y 30 and 1226, band y 910 to 1226, keep-out at 879, 1078;
- the top's rows, pins, SRAM row, picture area and the floorplan check's
  expected figures follow the new coordinates.

Failed attempts on the way
--------------------------

1. The partition routed at once (setup +0.269 ns at the slow corner), but
   the top stopped at its global route with DRT-0073: ``cmp_data[201]`` of
   the partition view had no access point in any orientation. Moving the
   partitions onto the top's 0.48 um Metal2 track grid (x 30 to 30.24 and
   1338 to 1338.24) changed nothing, so the cause lay in the view itself.
   The pin stood 0.18 um west of x = 1159, the east side of the notch, where
   the view's obstruction turns a corner; no other object near it differed
   from its neighbours' surroundings. Why the router refused it was not
   established. Compare pins within 0.6 um of a side of the notch now move
   one track away from it (``flow/fmc_part/pins.tcl``), and the top routed.
2. Flat timing then failed its parasitics items: 32 warnings reading the
   top's SPEF (``net scan_out[0] has no pin load_slew3661:A``). The scan-port
   buffer of an output moved the port onto a new net and left the old net
   with the port's name inside, so the netlist writer renamed it while the
   extraction kept it. The old net now takes a name of its own and the new
   net the port's (``flow/common/scan_port_buffers.tcl``), at both levels.

3. Sign-off of the top then failed ``routing`` and ``drc`` on two nets
   (TM1.b, TopMetal1 space or notch 1.64 um): ``net2627`` and ``net2633``,
   the access addresses to the east pair, jogged over the policy SRAMs
   between adjacent TopMetal1 tracks, and their two via pads stood closer
   than 1.64 um. The LEF's TopMetal1 pitch of 2.28 um is under its width and
   spacing (3.28 um). With the TopMetal1 tracks at 3.28 um for both levels
   the top passed both checks, but the partition, rebuilt with the new
   tracks, came out 0.019 ns short of setup at the slow corner in sign-off
   (its own report -0.097 ns), although it routes nothing on TopMetal1. The
   wider pitch is now set for the top alone (``TOP_METAL1_PITCH``), and the
   partition keeps the LEF's tracks and its earlier result.

Result
------

Layouts of the worktree that became the commit of this record:

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline (453b2cc)
     - Resized outline
   * - partition utilization placed / routed
     - 47.5% / 51.0%
     - 63.6% / 67.2%
   * - partition setup / hold at sign-off corners (flow's reports)
     - +0.554 / +0.035 ns
     - +0.335 / +0.085 ns
   * - top setup / hold (flow's reports, through the views)
     - +0.113 / +0.031 ns
     - +0.217 / +0.075 ns
   * - flat setup / hold (``make check-flat``)
     - +0.113 / +0.031 ns
     - +0.217 / +0.059 ns
   * - least partition budget margin (flat)
     - 0.380 ns, ``cmp_data[8]``
     - 0.149 ns, ``cmp_data[213]``
   * - die
     - 2820 x 2256 um, 6.36 mm2, 1.250:1
     - 2636 x 2136 um, 5.63 mm2, 1.234:1

The ratio is 1.3% under 1.25:1. At exactly 1.25:1 with this height the
partitions would be 1285 um wide and start at 61.8%. The floorplan check
now also holds the die to 1.25:1 within 2% and under 7 mm2 (item
``fmc_top-shape``), and its fault cases include a die that breaks the ratio.
