Readfield-FMC integration notes
===============================

Readfield-FMC is delivered as one hard block, ``fmc_top``, of 2636 x 2136
um in IHP SG13G2. It contains the four hardened partitions and all 22
SRAMs, and needs from the chip only its clocks, resets, supply straps and
the signal ports below. Ports, registers and the address map are given in
the interface manual (Readfield-FMC interface), and the structure, clocks
and floorplan in the specification.

Hand-off views
--------------

``make handoff`` builds the views from the routed databases and puts them
in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``fmc_top.gds``
     - Assembled layout, with the partitions and the kit's SRAM layouts
       merged in.
   * - LEF
     - ``fmc_top.lef``
     - Outline, signal pins, supply pins on TopMetal2, and obstructions
       on Metal1 to TopMetal1 outside the keep-out.
   * - Liberty
     - ``fmc_top_slow.lib``, ``fmc_top_typ.lib``, ``fmc_top_fast.lib``
     - Timing of the block at the slow (1.08 V, 125 C), typical (1.20 V,
       25 C) and fast (1.32 V, -40 C) corners.
   * - netlist
     - ``fmc_top.v``, ``fmc_part.v``
     - Hierarchical netlist after routing, scan chains included.
   * - SPEF
     - ``fmc_top_slow.spef``, ``fmc_top_fast.spef``, ``fmc_part_slow.spef``,
       ``fmc_part_fast.spef``
     - Extracted parasitics of each level, with maximum RC for the slow
       corner and minimum RC for the fast one. Those of ``fmc_part`` are
       read once for each of the four instances.
   * - SDC
     - ``fmc_top_func.sdc``, ``fmc_top_shift.sdc``
     - The block's constraints in the functional and the shift mode.

The Liberty views are abstracts. For timing across the chip boundary, the
netlist with both levels' SPEF gives the reference result.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget
   * - north
     - ``cmp_nw_*``, ``cmp_ne_*``, in channel order
     - input 2.8 ns
   * - south
     - ``cmp_sw_*``, ``cmp_se_*``, in channel order
     - input 2.8 ns
   * - west, between y 910 and 1226 um
     - ``seq_*``, ``dec_*``, ``vec_clk``, ``vec_rst_n``
     - input and output 2.5 ns
   * - east, between y 910 and 1226 um
     - ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``scan_*``
     - AHB input and output 5.0 ns

Budgets are given against ``vec_clk`` (``fab_clk`` for the AHB ports and
``fab_rst_n``), counted from the mean clock arrival at the block's port
registers. Each compare port lies straight across the 30 um margin from the
partition pin that it feeds.

Power
-----

The block has no ring. Its supply pins (VDD and VSS) are TopMetal2 straps
that run over the whole die, partitions and keep-out included, and form
part of the chip grid. The chip connects its grid to them. Below TopMetal2
the block uses all layers up to TopMetal1, so chip wires may cross it only
on TopMetal2. The block's static IR-drop limit of 3% of each rail is
counted from these straps.

Clocks and resets
-----------------

``vec_clk`` (160 MHz) and ``fab_clk`` (100 MHz) are asynchronous to each
other. In the shift mode both run at 50 MHz. The block allows a setup
uncertainty of 190 ps and a hold uncertainty of 50 ps on ``vec_clk``, and
300 ps on ``fab_clk``. The clock's jitter at the block's pins must stay
within these.

``vec_rst_n`` may be asserted and released asynchronously.
``fab_rst_n`` is the bus HRESETn and must be asserted and released
synchronously to ``fab_clk``. Each reset must stay low for at least 16
``fab_clk`` cycles (160 ns), and both clocks must run while either reset is
low. The block takes no group while ``seq_ready`` is 0, and answers ERROR
to bus transfers while the vector domain is in reset.

Sequencer
---------

The sequencer presents a group's tag four clocks before the pin electronics
launch that group's compare data, and receives the decision eight clocks
after the data, in the order of the groups. Its prefetch depth of 8 cycles
from compare-in to decision covers this with no stage to spare. The chip
must not add a register on these paths. A register on a compare bus breaks
the tag's four-clock lead, and one on the sequencer or decision port
exceeds the eight cycles.

Keep-out
--------

The temperature and process monitor sits in a keep-out of 300 x 300 um at
x 879 um and y 1078 um from the block's lower left corner. The block has no
cells, pins, wires or grid there on Metal1 to TopMetal1, and only its
TopMetal2 straps cross it. The monitor and its wiring are the chip's.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - 1 while shifting. It also opens the block's clock gates.
   * - ``scan_mode``
     - 1 in test. The reset pins then drive the block's resets directly,
       without the synchronizers.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - Chains of the partitions, four each, NW, NE, SW and SE in that
       order. Clocked by ``vec_clk``.
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - Chains of the top, clocked by ``vec_clk``.
   * - ``scan_in[18]``, ``scan_out[18]``
     - Chain of the top, clocked by ``fab_clk``.

``scan_en`` and ``scan_mode`` must be 0 in functional mode. Shift runs at
50 MHz. The chains are stitched by location, so their order is taken from
the hand-off netlist.
