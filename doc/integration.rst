Readfield-FMC integration notes
===============================

Readfield-FMC is delivered as one hard block, ``fmc_top``, of 2636 x 2136
um in IHP SG13G2. It contains the four hardened partitions and all 22
SRAMs, and needs from the chip only its clocks, resets, supply straps and
the signal ports below. Ports, registers and the address map are given in
the interface manual (Readfield-FMC interface), and the structure, clocks
and floorplan in the specification.

These notes cover release 3.2, a metal-only change of the 3.0 top, around
the 3.1 partition, that makes ``seq_ready`` follow the scan-mode reset
bypass (section Release 3.2), release 3.1, a metal-only change of the 3.0
partition that adds bank status bit 17, DROPPED (section Release 3.1), and
release 3.0, release 2.1's function laid out afresh at both levels for
lower power, with 2.0's outline, pin map, budgets, clocks, modes and spare
clusters (section Release 3.0). ``make handoff`` builds 3.2's views into
``build/handoff-3.2`` from the 3.1 partition and the 3.2 top (``make
eco-3.2``); ``make handoff-3.1`` and ``make handoff-3.0`` build 3.1's and
3.0's into ``build/handoff-3.1`` and ``build/handoff-3.0``. Earlier releases are
rebuilt from their own commits with ``make release-rebuild RELEASE=2.1``
(or 2.0, 1.1, 1.0), whose layouts are compared with the records in
``releases/``; their hand-offs are built by those commits' own targets.
Where a table below gives a figure of 2.0 or 2.1, section Release 3.0 gives
3.0's beside it where it differs.

Release 1.1 adds bit 2 of STATUS, STOPPED, which tells after DRAINED
whether the last test stopped (interface manual, section Control
registers). The bit was added by an ECO on the routed 1.0 top: nine cells
were added and no cell was moved, resized or removed. Its Liberty views
carry corrected reset arcs (section Clocks and resets), as 2.0's do.

Release 3.2
-----------

Release 3.2 changes ``seq_ready`` in scan mode alone (interface manual,
sections Sequencer port and Test ports): with ``scan_mode`` 1 the top's
registers take and leave the vector reset at the first ``vec_clk`` edge
that samples ``vec_rst_n``, and ``seq_ready`` now changes at that same edge,
where 3.0 and 3.1 changed it two edges later; the input registers take
``seq_valid`` only with ``seq_ready``. When a tester program offers groups
across a vector reset in scan mode, 3.2 transfers no group into logic in
reset, and every group that it transfers after the reset gets its
decision. The groups in flight at the reset, those transferred at the
reset edge and at the 11 edges before it, get no decision; in functional
mode too the decisions of groups in flight are dropped (interface manual,
sections Clocks and resets and Test ports). Functional mode is unchanged.

The change lies in the top's metal and via layers alone, with a MUX2 and a
NAND2 of one spare cluster that 3.0 placed, around the 3.1 partition, which
does not change.

- Pins, the pin map and the budgets are 3.0's (``make handoff-pins-same``
  on the 3.2 hand-off). The partition's views are 3.1's.
- Views: ``build/handoff-3.2`` holds the 3.2 top's GDS, abstract, Liberty at
  slow, typical and fast, netlists, parasitics and SDC, and the 3.1
  partition's abstract and Liberty in ``partition/``. Read back against flat
  timing, the top's views are at most 0.030 ns optimistic and 0.092 ns
  pessimistic, with a least abstract slack of +0.129 ns.
- Timing and power are 3.1's: the top's setup +0.260 ns and hold +0.112
  ns, flat +0.250 and +0.096 ns, the least partition budget margin 0.330
  ns, 44.17 mW in all on the workload.
- Masks: the top changes on Metal2 to TopMetal1 and their vias, the
  partition as in 3.1; no base layer and no Metal1 shape changes (the mask
  change list, ``build/handoff-3.2/masks/``).
- Spares: the top's ``spare_27`` is no longer complete, and 44 of the top's
  logic cells, against 5 in 3.0, now lie beyond 150 um of a complete
  cluster (``checks/spare_records/``). The 3.2 spare list of the top marks
  the two used cells with their function.

Release 3.1
-----------

Release 3.1 adds bit 17 of each bank status word, DROPPED: 1 once a record
of that bank's lane was dropped because the bank was full, since its
pointer was last cleared (interface manual, section Address map). A bank
that took exactly 256 records reads FULL 1 and DROPPED 0. Software that
reads bank status should mask bit 17 where it compares the whole word with
a value of an earlier release.

The change lies in the partition's metal and via layers alone, with spare
cells that 3.0 placed, so one changed partition serves all four copies.

- Pins, the pin map and the budgets are 3.0's: the 3.1 hand-off's
  ``fmc_part_pins.csv``, ``fmc_top_ports.csv`` and budgets equal 3.0's row
  for row (``make handoff-pins-same``), and the top's own cells and wires
  are 3.0's byte for byte. The partition's abstract gives 3.0's pins and
  obstructions shape for shape; it writes the supply pins first, since the
  3.1 database is read from its DEF.
- Views: ``build/handoff-3.1`` holds the assembled top's GDS, abstract,
  Liberty at slow, typical and fast, netlists, parasitics and SDC as 3.0's
  does, and the 3.1 partition's abstract and Liberty in ``partition/``. Read
  back against flat timing, the top's views are at most 0.030 ns optimistic
  and 0.092 ns pessimistic, with a least abstract slack of +0.109 ns, as
  3.0's.
- Timing: the partition's worst setup falls from +0.490 to +0.347 ns (the
  any-fail nets of the banks now also feed DROPPED) and its hold stays at
  +0.096 ns; the top's +0.260 and +0.112 ns, flat +0.250 and +0.091 ns, and
  the least partition budget margin, 0.330 ns, are 3.0's. The Liberty views
  are characterized again from the 3.1 layout at the three corners.
- Power on the workload: 9.541 mW a partition (3.0: 9.504) and 44.17 mW
  in all (3.0: 44.03); over the compare stream 23.87 and 113.90 mW.
- Masks: the partition changes on Metal2 to Metal5 and Via1 to Via4, the
  top only inside the four partitions; no base layer and no Metal1 shape
  changes (the mask change list, ``build/handoff-3.1/masks/``).
- Spares: 22 cells of five partition clusters are used, four of them
  spare flops now on leaves of the free-running tree. The 3.1 spare list
  marks each used cell with its function, and its flops with their leaf
  and loads. 38 of the partition's 43 clusters remain complete, and 1,143
  of its logic cells now lie beyond 150 um of a complete cluster, around
  the banks and the access port (``checks/spare_records/``): a later fix
  there pays for the longer wire.

Taking a further partition spare into use now follows 3.1's edit
(``flow/fmc_part_v3_eco/``): choose the cluster by the wire it adds to the
nets it taps against their slack, join the flop to a leaf of the
free-running tree whose sinks are registers alone and whose arrival lies
within that of the registers it works with, time the new paths and every
register on the joined leaf before routing, route the touched nets with
every other wire held, and mark the used cells in the spare list. The
``[frozen]`` table of such a change excepts the used flops' clock moves,
and the quiet leaf buffers left with no sink.

Release 3.0
-----------

Release 3.0 has 2.1's function, ports, pin map, budgets, clocks and modes.
Its RTL differs from 2.1's only inside each channel of the partition, where
three registers moved to gated clocks without a change of function, and
both levels are laid out afresh.

Power on the testbench's workload at the typical corner (whole run, as the
goals take it; the compare stream, about a sixth of the run, beside it):

.. list-table::
   :header-rows: 1

   * - Level
     - 2.0 and 2.1
     - 3.0
     - 3.0, compare stream
   * - ``fmc_part``, each copy
     - 11.15 mW
     - 9.50 mW
     - 23.83 mW
   * - ``fmc_top``'s own cells
     - 6.63 mW
     - 6.01 mW
     - 18.42 mW
   * - ``fmc_top`` with its four partitions
     - 51.25 mW
     - 44.03 mW
     - 113.74 mW

By group, the partition's register clock pins fell from 3.24 to 2.12 mW
and its clock tree from 3.20 to 2.31 mW; its SRAMs are unchanged (1.40 mW
mask, 0.57 mW capture), and its logic rose from 1.18 to 1.49 mW with the
slew and setup repair. The tables by group are in ``runs/power-3.0.rst``.

What changes for the chip team:

- The clock trees are rebuilt and longer. At the slow corner the partition
  copies' registers are clocked at a mean of 2.76 to 2.81 ns from
  ``vec_clk`` (2.0: 2.33 to 2.37 ns), the top's at 2.97 ns (2.0: 2.49 ns),
  and the top's ``fab_clk`` registers at 0.60 ns (2.0: 0.53 ns), the latest
  0.388 ns at typical against the specification's bound of 0.400 ns.
  Budgets count from these means, so a chip timed against the 2.0 or 2.1
  views must take 3.0's. The tables of section Clocks and resets are 2.0's.
- The top's worst setup path is still the bound of ``fab_rst_n`` to its
  synchronizer, at +0.260 ns (2.0: +0.239 ns). Its first stage is now a
  ``sg13g2_sdfbbp_1`` with ``SET_B`` tied high, which needs less setup than
  the other scan flops, and the ``fab_clk`` tree is sized for the least
  mean arrival, from which the bus inputs count. Every sign-off figure
  meets 2.0's: partition setup +0.490 and hold +0.096 ns, top hold
  +0.112 ns, flat setup +0.250 and hold +0.090 ns, least partition budget
  margin 0.330 ns.
- The pin map and the budgets are 2.0's: the 3.0 hand-off's
  ``fmc_part_pins.csv``, ``fmc_top_ports.csv`` and the budgets of
  ``fmc_part_budgets.csv`` equal, row for row, those of the 2.1 hand-off,
  whose pins 2.1 kept frozen from 2.0. Only the margins differ (least 0.330
  ns at 3.0, 0.268 ns at 2.1).
- The spare cells keep 2.0's contents and reach, with 43 clusters in each
  partition and 54 in the top. The spare flops draw no clock power (section
  Spare cells), and taking one into use moves its clock pin (below).

Taking a spare flop into use is a metal-only change of three wires: cut the
flop's clock pin from its quiet branch, join it to the leaf that the spare
list names for it, and join its D and output to the new logic. The leaf is
a net of the free-running tree of the same clock with at most 7 loads
before the change, so it stays within Liberty's fanout limit of 8, and the
flop is clocked as the registers on that leaf are. The change's
``[frozen]`` table excepts that one connection from ``clock_tree``. Eight
spare flops (three a partition copy, five in the top) have their leaf
beyond 150 um, up to 358 um away (``checks/spare_records/``); a fix that
uses one of them pays for the longer wire in the clock's arrival.

Release 2.1
-----------

Release 2.1 adds bit 3 of STATUS, BRANCHED, which tells after DRAINED
whether the last test had a BRANCH decision (interface manual, section
Control registers). Nothing else of the function, the ports, the pin map,
the budgets, the clocks or the modes changes, and the partition is 2.0's,
with its views.

The bit is made in the top's metal and via layers alone, from eight spare
cells of release 2.0: the flop, O21AI, A21OI and buffer of ``spare_10``
and the NAND2, A21OI, one inverter and O21AI of ``spare_22``. No cell is
added, moved, resized or removed. The flop is scan-tested: it sits in
chain 17, which grows from 473 to 474 flops. ``make handoff`` writes
``build/handoff/mask_changes.txt``, the GDS layers of the top that differ
from 2.0's by a layer-by-layer XOR, and stops if a base layer is among
them. Every other mask of the 2.0 top, and every mask of the partition,
is reused.

The top's spare list of 2.1 holds the spares that remain and, after them,
the eight used cells marked ``used`` with their new function. 42 of the
top's 44 clusters stay complete. The two used clusters leave 217 logic
cells of the top beyond 150 um of a complete cluster, the farthest 203.1
um away (a record of release 2.1, at its commit). A later fix in that area can
still take gates of the used clusters that remain, or of a complete
cluster further away at more delay. The partitions' spares are untouched.

The timing figures in these notes were measured on 2.0. The 2.1 hand-off
reads back with the same bounds (at most 0.016 ns optimistic and 0.026 ns
pessimistic, least abstract slack +0.078 ns); the flat check gives the
least budget margin as 0.268 ns, not 0.269 ns, and the latest ``vec_clk``
insertion at slow as 2.558 ns, 1 ps later than 2.0's. Sign-off slack and
hold are 2.0's to the picosecond.

Spare cells
-----------

Each level holds clusters of spare cells (specification, sections Release
2.0 and Release 3.0): 43 in each partition and 54 in the top at 3.0. A
cluster ``spare_NN`` holds ``spare_NN_nand2_1``, ``_nor2_1``, ``_inv_1``
and ``_inv_1_2``, ``_a21oi_1``, ``_o21ai_1``, ``_mux2_1``, ``_xor2_1``,
``_buf_2``, the scan flop ``spare_NN_flop`` (``sg13g2_sdfrbpq_1``) and the
ties ``spare_NN_tielo`` and ``spare_NN_tiehi`` on the nets
``spare_NN_low`` and ``spare_NN_high``. Every logic cell of the block has
a complete cluster within 150 um, except the compare input buffers in the
top's 30 um margins, which drive the partitions' compare pins, and five
buffers of the top's timing repair, 150.2 to 169.2 um away
(``checks/spare_records/fmc_top_reach.txt``).

From 3.0 the spare flops of each clock stand on a quiet branch: the gate
``spare_clock_<clock>_gate``, whose enable is the output of the register
``spare_clock_<clock>_enable_flop`` with D tied low, never opens, so the
spare flops and the tree behind the gate draw no clock power, while a
timer still sees them clocked in both modes.

``make handoff-3.0`` writes ``build/handoff-3.0/spares/fmc_part_spares.txt``
and ``fmc_top_spares.txt`` (``make handoff``, 3.1's, into
``build/handoff-3.1/spares/``, with the used cells marked), one line for
each spare cell: instance, cell, lower
left corner in um in the level's own frame, orientation, and for a flop
its clock net and the leaf reserved for it with the leaf's driver. A
partition's instances are the same in all four copies; the copies'
placement and orientation (section Pin map) give their place in the block.

To use a spare gate in a metal-only change, cut its input from its tie net
and join it to the new source, and join its open output to the new load.
The gates and ties are dont_touch in the databases, so the project's
layout steps never change them. To use a spare flop, also move its clock
pin to its reserved leaf (section Release 3.0). Its D, SCD and SCE are
tied low and its RESET_B high. It is on no scan chain, so a flop that a
fix puts into use is not scan-tested unless the fix also threads it into a
chain.

Hand-off views
--------------

``make handoff-views`` builds the views from the routed 3.0 partition and
top (those of ``make routed``) and puts them in ``build/handoff/``. It
stops with a list of the missing files when a routed result is not there.
``make handoff-3.0`` builds them into ``build/handoff-3.0/`` and joins them
with the pin map, the flat timing reports, the layer densities and the
spare lists; ``make handoff`` does the same for 3.1 into
``build/handoff-3.1/`` (section Release 3.1), without the densities. The 2.0 partition's timing views
leave ``scan_en`` and ``scan_mode`` free, so the top's shift-mode Liberty
view holds the ``scan_en`` paths inside the partitions (run record Release
2.0: both levels laid out afresh with spare clusters). The read-back of
these views is given after the table of reference arrivals below.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents and origin
   * - GDS
     - ``fmc_top.gds``
     - The routed top with the partitions' and the kit's SRAM layouts
       merged in, as the layout flow writes it. One top cell,
       ``fmc_top``.
   * - LEF
     - ``fmc_top.lef``
     - Abstract of the block, 2636 x 2136 um: the signal pins with the
       shapes and layers of the routed top's ports (Metal2 for the
       compare ports, Metal3 for the rest), VDD and VSS as the block's
       TopMetal2 straps, and obstructions on Metal1 to TopMetal1 over the
       outline less the keep-out, which stays open for the chip's
       monitor. It is written by OpenROAD's abstract writer and then
       rewritten, because the writer also blocks TopMetal2 and the
       keep-out and repeats each strap.
   * - Liberty
     - ``fmc_top_slow.lib``, ``fmc_top_typ.lib``, ``fmc_top_fast.lib``
     - Timing model of the block at the slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, each written with
       its corner alone loaded, from the routed top with its SPEF and the
       partitions' views of the same corner. The constraints of the
       model hold scan mode at 0 and leave the scan enable free, so one
       model serves both modes. They set no drivers or loads. The resets'
       arcs are given under Clocks and resets.
   * - netlist
     - ``fmc_top.v``, ``fmc_part.v``
     - Hierarchical netlists of both levels after routing, scan chains
       included.
   * - SPEF
     - ``fmc_top_slow.spef``, ``fmc_top_typ.spef``, ``fmc_top_fast.spef``,
       ``fmc_part_slow.spef``, ``fmc_part_typ.spef``, ``fmc_part_fast.spef``
     - Extracted parasitics of each level, with maximum RC for the slow
       corner, nominal RC for the typical one and minimum RC for the fast
       one. Those of ``fmc_part`` are read once for each of the four
       instances.
   * - SDC
     - ``fmc_top_func.sdc``, ``fmc_top_shift.sdc``
     - The block's constraints in the functional and the shift mode, with
       every exception's written reason. They need no other file.

The port budgets count from the mean clock arrival at the block's own
registers. In the SDC each clock's budgets refer to the clock pin of the
register nearest that mean at the slow, typical and fast corners, and a
note beside it gives that pin's early and late clock arrival. On the 2.0
top the arrivals are as follows. The ``vec_clk`` reference is 0.46 to
0.51 ns earlier at slow than release 1.1's (2.821:3.118 ns), because the
2.0 top's tree is shorter, and the ``fab_clk`` reference 0.016 to 0.018 ns
earlier (0.517:0.572 ns at 1.1).

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, early:late (ns)
     - Typical, early:late (ns)
     - Fast, early:late (ns)
   * - ``vec_clk``
     - 2.364:2.613
     - 1.498:1.656
     - 1.019:1.127
   * - ``fab_clk``
     - 0.501:0.554
     - 0.315:0.348
     - 0.206:0.227

With the netlist, the SDC reads as it is. When the block is timed from its
Liberty view, the reference pin does not exist, so the late arrival is
added to the ``-max`` input delays and the early one to the ``-min``
ones, and both are taken from the output delays in the same way. The
resets' bounds are applied as described under Clocks and resets, and the
other commands on inner cells (the crossing exceptions) are left out.

The netlist with both levels' SPEF gives the reference timing.
``make handoff-readback`` reads every view back and compares the Liberty
view with it at all three corners, with the same SDC on both. Around a
wrapper with one ``fmc_top``, the Liberty view came within 0.016 ns
(optimistic) of flat timing in every port group of both modes, the resets
included, and was never more than 0.026 ns pessimistic, over 105 group
checks. Its least slack was +0.078 ns, the hold of the ``scan_*`` inputs
at fast (flat +0.081 ns with the hand-off SDC). The GDS, the abstract and
both SDC files read without warnings, and the keep-out holds no shape of
the block on Metal1 to TopMetal1 in the GDS. In release 1.1 the view came
within 0.027 ns optimistic and 0.080 ns pessimistic, least slack +0.090
ns. The read-back method is recorded in the run record Hand-off views and
their read-back.

Pins
----

The pin map and the partition budgets are generated from the routed
layouts by ``make handoff-pins``, which runs the flat timing check first
and reads its results. They are written to ``build/handoff/pins/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fmc_top_ports.csv``
     - Every signal port of the block. The supply straps are described
       under Power.
   * - ``fmc_part_pins.csv``
     - Every signal pin of ``fmc_part``, in the partition's own frame and
       in each of its four placed copies.
   * - ``fmc_part_budgets.csv``
     - The budget of each partition pin group and its least margin in
       each copy.
   * - ``pins.txt``
     - Pin counts by edge and group, the placement of the copies and the
       budget table, for reading.

The first line of each file names the generator and the DEF files and flat
timing results that it read. Positions are the centre of the pin shape in
um, from the lower left corner of the block or, in the partition's own
frame, of the partition. The columns are as follows.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``port``, ``pin``, ``direction``
     - Name and direction as in the hand-off netlist.
   * - ``group``
     - Budget group, as in the tables below.
   * - ``edge``, ``layer``, ``x_um``, ``y_um``
     - Die edge that the pin shape touches, its layer and its position.
   * - ``u_part_nw_edge``, ``u_part_nw_x_um``, ``u_part_nw_y_um`` and
       the same for NE, SW and SE
     - Edge and position of a partition pin in that copy, in the block's
       frame.
   * - ``budget_ns``
     - Latest arrival of an input group or departure of an output group,
       counted from the copy's mean clock arrival at its registers.
   * - ``u_part_nw_margin_ns`` to ``u_part_se_margin_ns``
     - Budget less the latest arrival or departure in that copy, the least
       over the func and shift modes at the slow and fast corners.
   * - ``least_margin_ns``, ``least_copy``, ``least_mode``,
       ``least_corner``, ``least_pin``
     - The least of the four margins and where it occurs.

NW and NE are placed as drawn (R0), SW and SE mirrored about the x axis
(MX, FS in DEF), so a pin on the partition's north edge faces south in the
south copies. The compare pins lie on the partition's north edge and so
face the die's outer edge in every copy. Each compare port sits at the same
x and on the same layer (Metal2) as the partition pin that it feeds, 29.86
um away across the 30 um margin. All other partition pins lie on the
partition's south edge and face the top band.

The top's ports are grouped by interface. Their budgets are those of the
block's constraints, against ``vec_clk`` unless stated otherwise and
counted from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Budget
   * - compare
     - ``cmp_nw_*``, ``cmp_ne_*`` (north), ``cmp_sw_*``, ``cmp_se_*``
       (south)
     - north and south
     - input 2.8 ns
   * - sequencer
     - ``seq_*``, ``dec_*``
     - west
     - input and output 2.5 ns
   * - reset
     - ``vec_rst_n``
     - west
     - asynchronous
   * - bus
     - ``ahb_*``, ``fab_rst_n``
     - east
     - input and output 5.0 ns against ``fab_clk``
   * - clock
     - ``vec_clk`` (west), ``fab_clk`` (east)
     - west and east
     - none
   * - scan
     - ``scan_*``
     - east
     - set by the tester's timing in the shift mode

The west and east ports lie in the top band, between y 922 and 1211 um.

The partition's pin groups and budgets are those of the specification
(section Partition port budgets). The generator takes them from the flat
timing check, which holds every copy to them, so they are set in one place.
The clock pin (``clk``) and the scan pins (``scan_en``, ``scan_mode``,
``scan_in*``, ``scan_out*``) form the groups clock and scan, which carry no
budget. Scan paths across the partition pins are timed with the rest of the
shift mode. The budgeted groups and the least margin of each copy are as
follows, all in ns.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Budget
     - NW
     - NE
     - SW
     - SE
   * - cmp-in
     - ``cmp_data*``, ``cmp_valid``
     - 3.400
     - 0.269
     - 0.299
     - 0.275
     - 0.312
   * - tag-in
     - ``tag_*``
     - 3.000
     - 1.722
     - 1.135
     - 1.729
     - 1.094
   * - acc-in
     - ``acc_req``, ``acc_we``, ``acc_addr*``, ``acc_wdata*``
     - 3.000
     - 1.191
     - 1.688
     - 1.340
     - 1.703
   * - clear-in
     - ``clear``
     - 3.000
     - 1.344
     - 1.948
     - 1.349
     - 1.952
   * - rst_n-in
     - ``rst_n``
     - 3.000
     - 2.140
     - 1.577
     - 2.145
     - 1.993
   * - sum-out
     - ``sum_valid``, ``sum_fails*``
     - 2.500
     - 0.681
     - 0.682
     - 0.682
     - 0.680
   * - acc-out
     - ``acc_rdata*``, ``acc_ack``
     - 2.500
     - 1.178
     - 1.177
     - 1.178
     - 1.178

The margins are those of ``make handoff-pins`` on the 2.0 top, which
first times it flat as ``make v2-flat`` does. Every least margin came from
the func mode at the slow corner. The least of all is 0.269 ns, at
``cmp_data[176]`` of the NW copy (0.204 ns at ``cmp_data[227]`` of the NW
copy in release 1.1). Against 1.1 the copies' least margins moved both
ways, by up to 0.55 ns: ``clear`` of the NW and SW copies fell from 1.891
ns and ``rst_n`` of the NE copy from 2.111 ns, and ``acc-in`` of the NW
copy rose from 0.785 ns.

``make handoff-timing`` puts the flat timing reports in
``build/handoff/timing/``, one folder for each mode and corner (such as
``func_slow``). Each holds the worst setup and hold paths of ``vec_clk`` and
``fab_clk`` (``vec_clk_setup.txt``, ``vec_clk_hold.txt`` and so on) and, for
each copy, the worst paths through each of its pin groups
(``u_part_nw_setup.txt``, ``u_part_nw_hold.txt`` and so on). Paths are
reported in full, with the clock network expanded, nets and input pins.

Power
-----

The block has no ring. Its supply pins (VDD and VSS) are TopMetal2 straps,
39 of each, that run over the whole die, partitions and keep-out included,
and form part of the chip grid. The chip connects its grid to them. Below
TopMetal2 the block uses all layers up to TopMetal1, so chip wires may
cross it only on TopMetal2.

The static IR-drop limit of 3% of each rail is counted from these straps.
Because the drops of the two levels add, it is shared out as 2.0% to the
partition's grid and 1.0% to the top's (specification, section Power). The
chip's own drop up to the straps is not part of these figures.

.. list-table:: Power and IR drop on the workload, typical corner (1.20 V, 25 C)
   :header-rows: 1

   * - Level
     - Power
     - Current per rail
     - IR drop
     - Share of the 3% limit
   * - ``fmc_part``, each copy
     - 11.15 mW
     - 9.3 mA
     - 0.041%
     - 2.0%
   * - ``fmc_top``, with its four partitions
     - 51.25 mW
     - 42.7 mA
     - 0.057%
     - 1.0%

The figures are those of the sign-off runs of the 2.0 partition and top
(run record Release 2.0). Release 1.1 drew 10.33 mW a partition and 47.19
mW in all. Nearly all of the rise is the clocking of the spare flops: in a
partition their clock pins take 0.25 mW and the tree that reaches them
has 144 more buffers (1,268 against 1,124) and 0.56 mW more, and in the top
0.29 mW and 134 more buffers with 0.45 mW more, while the spare gates,
whose inputs are tied, draw only leakage (instance figures of the
sign-off power runs of 1.1 and 2.0, compared by cell group). Power
comes from the sustained workload of the testbench without cell delays, so
glitch power is not included, and the current is the power over the
nominal 1.20 V. The IR drop takes the level's own
supply pins as ideal sources, because the plan places no bumps or pads.

Clocks and resets
-----------------

``vec_clk`` (160 MHz) and ``fab_clk`` (100 MHz) are asynchronous to each
other. In the shift mode both run at 50 MHz. The block allows a setup
uncertainty of 190 ps and a hold uncertainty of 50 ps on ``vec_clk``, and
300 ps on ``fab_clk``. The clock's jitter at the block's pins must stay
within these.

The table gives the arrival of the rising edge at the block's registers,
counted from its clock pin, without on-chip variation, as measured by the
clock check on the 2.0 layouts (``make v2-clock``), spare flops among the
registers. The check is described in the run record Clock trees of the
routed block. The sequencer, decision and AHB ports are registered in the
top, and the compare buses end at the compare registers of the
partitions. The west partitions (NW, SW) differ by at most 4 ps and the
east ones (NE, SE) by at most 11 ps; the table gives the later of each
pair. Every
``vec_clk`` tree of 2.0 is shorter than 1.1's: the top's mean arrival at
slow is 2.488 ns against 2.971, and the partitions' 2.326 to 2.366 ns
against 2.704 to 2.847.

.. list-table:: Clock insertion delay in ns, minimum / mean / maximum
   :header-rows: 1

   * - Clock, registers
     - Slow
     - Typical
     - Fast
   * - ``vec_clk``, top
     - 2.400 / 2.488 / 2.557
     - 1.518 / 1.577 / 1.615
     - 1.033 / 1.074 / 1.106
   * - ``vec_clk``, NW and SW partitions
     - 2.241 / 2.330 / 2.402
     - 1.434 / 1.486 / 1.531
     - 0.983 / 1.012 / 1.047
   * - ``vec_clk``, NE and SE partitions
     - 2.276 / 2.366 / 2.438
     - 1.482 / 1.534 / 1.579
     - 1.032 / 1.061 / 1.097
   * - ``fab_clk``, top (the partitions have none)
     - 0.515 / 0.528 / 0.556
     - 0.326 / 0.332 / 0.351
     - 0.212 / 0.218 / 0.233

The skew within a level, latest less earliest register, is at most 0.162
ns on ``vec_clk`` (a partition, slow corner; 0.230 ns in 1.1) and 0.041
ns on ``fab_clk`` (slow; 0.024 ns in 1.1) in the same check. The top's
``vec_clk`` skew at fast is 0.073 ns (0.066 ns in 1.1). The SRAMs are
clocked up to 0.85 ns ahead of the registers' mean and are not included.
The specification (section Clocking) gives the bounds that the trees are
held to. The least margin to them is that of the ``fab_clk`` tree's
latest register at typical, 0.351 ns against 0.400 (0.347 in 1.1).

``vec_rst_n`` may be asserted and released asynchronously.
``fab_rst_n`` is the bus HRESETn and must be asserted and released
synchronously to ``fab_clk``. Each reset must stay low for at least 16
``fab_clk`` cycles (160 ns), and both clocks must run while either reset is
low. The block takes no group while ``seq_ready`` is 0, and answers ERROR
to bus transfers while the vector domain is in reset.

Both resets are synchronized inside the block. Their requirements at the
block's pins, and the arcs that carry them in the Liberty view, are as
follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Requirement
     - Liberty view
   * - ``fab_rst_n``
     - The bus budget (5.0 ns input delay against ``fab_clk``) at the
       bus slave's registers. The same arrival must also reach the first
       stage of ``u_reset.u_fabric_sync`` within 6.25 ns, without clock
       latency.
     - Setup and hold against ``fab_clk``. No arc against ``vec_clk``.
   * - ``vec_rst_n``
     - At most 6.25 ns from the pin to the first stage of
       ``u_reset.u_vector_sync``, without clock latency, and no hold
       check.
     - Setup against ``vec_clk``. No hold arc.

The model writer cannot express a bound without clock latency, so both
6.25 ns bounds are given in the hand-off SDC, each with a note of the
first stage's clock arrival. The Liberty setup arc of ``vec_rst_n``
counts from the block's clock pin, so it already includes that stage's
clock arrival. When the block is timed from its Liberty view, the bound
becomes a maximum delay from the ``vec_rst_n`` pin to ``vec_clk``, without
clock latency, of 6.25 ns less the noted early arrival. The arrivals are
those of the 2.0 hand-off SDC; they are 0.47 ns (slow) to 0.17 ns (fast)
earlier than 1.1's (2.824, 1.764 and 1.171 ns), so the bounds at the pin
are looser.

.. list-table::
   :header-rows: 1

   * - Corner
     - First stage's early arrival (ns)
     - Bound at the pin (ns)
   * - slow
     - 2.354
     - 3.896
   * - typical
     - 1.481
     - 4.769
   * - fast
     - 1.001
     - 5.249

Timed so, the path is met by 4.757 ns at slow, which is 0.025 ns under flat
timing (in 1.1, 4.603 ns and 0.080 ns under, which was traced to the noted
arrival including the clock port's driving cell; the smaller gap of 2.0
was not traced).

The bound of ``fab_rst_n`` to its synchronizer has no arc in the Liberty
view, because the writer would only give it as an ordinary ``vec_clk``
check, which the block does not make. The chip must therefore hold
``fab_rst_n`` to the bus budget. Within that budget the synchronizer's
bound is met in flat timing by 0.229 ns at slow, 0.607 ns at typical and
0.833 ns at fast (0.205, 0.595 and 0.826 ns in 1.1). The ``fab_clk`` arcs
alone would accept a later ``fab_rst_n`` (+2.570 ns of slack at slow).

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
TopMetal2 straps cross it. The monitor and its wiring are the chip's. The
abstract leaves the keep-out open on Metal1 to TopMetal1 for them, while
over the rest of the block the chip routes on TopMetal2 alone.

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
50 MHz in both domains, with the clock on ``vec_clk`` or ``fab_clk`` as
the chain requires. The chains are stitched by location, so their order
is taken from the hand-off netlist.

.. list-table:: Chain lengths (``make sims``)
   :header-rows: 1

   * - Chains
     - Flip-flops each
     - Clock
   * - 0, 1, 2 of each partition (4 to 6, 8 to 10, 12 to 14 likewise)
     - 765
     - ``vec_clk``
   * - 3 of each partition (7, 11, 15 likewise)
     - 764
     - ``vec_clk``
   * - 16, 17
     - 473 each
     - ``vec_clk``
   * - 18
     - 90
     - ``fab_clk``

The 19 chains hold 13,272 flip-flops. Release 1.1 puts STOPPED into
chain 17, between ``u_decision.decision_action[0]`` and
``u_decision.failing``. The longest chain loads in 765
shift cycles, 15.3 us at 50 MHz.

SRAMs
-----

The 22 SRAMs are the kit's ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (five in
each partition) and ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (two in the top).
Their BIST inputs are tied inactive, so the BIST port cannot be reached
from the chip, and ``A_DLY`` is tied to 1. The SRAMs are not on the scan
chains. Their timing is that of the kit's Liberty, and DRC and LVS treat
them as the kit's black boxes.

Metal fill and density
----------------------

The block is delivered without metal fill. ``make handoff-density`` runs
the kit's density rules on the assembled GDS and writes the figures to
``build/handoff/density/density.txt``. On the 2.0 top every metal layer
and Activ is under its minimum, so the chip's fill must cover the block,
including over the partitions. Each figure is within 0.21 point of
release 1.1's (Metal1, 27.54% at 1.1), and the same windows fail.

.. list-table:: Density as delivered
   :header-rows: 1

   * - Layer
     - Density
     - Kit minimum
   * - Activ
     - 30.9%
     - 35%
   * - Metal1
     - 27.8%
     - 35%
   * - Metal2
     - 18.4%
     - 35%
   * - Metal3
     - 22.7%
     - 35%
   * - Metal4
     - 22.5%
     - 35%
   * - Metal5
     - 18.2%
     - 35%
   * - TopMetal1
     - 13.4%
     - 25%
   * - TopMetal2
     - 17.8%
     - 25%

The 800 x 800 um windows also fall under 25% in places on Metal1 to
Metal5 (8 to 29 windows a layer). Fill on Metal1 to TopMetal1 changes the
block's parasitics, so the chip's fill should keep its usual spacing from
signal wires, and the timing margins above (least 0.269 ns at a partition
pin, 0.056 ns of flat hold) are the room it has.

Not checked
-----------

- The abstract LEF has not been used in a chip place-and-route.
- The bound of ``fab_rst_n`` to its synchronizer is carried by the
  hand-off SDC alone (section Clocks and resets).
- IR drop with the chip's bumps or pads, electromigration, and timing
  with metal fill in place.
- DRC and LVS inside the SRAMs, which are the kit's black boxes.

