Hand-off views and their read-back
==================================

``make handoff-views`` writes the block's views for chip integration into
``build/handoff/``, and ``make handoff-readback`` reads every view back in
a timer or in KLayout and compares the port timing of the abstract with
flat timing of both levels at the slow, typical and fast corners. The
figures below come from the scripts of commit bd0a8b8, run with ``make
handoff-views handoff-readback test-handoff-readback`` on the routed
results of release 1.0 (the final databases, netlists and SPEF of both
levels and the partition's views, named through ``HANDOFF_TOP_FINAL``,
``HANDOFF_PART_FINAL`` and ``HANDOFF_PART_VIEWS``). They are figures of the
1.0 database and will be regenerated on the release 1.1 database. The GDS,
abstract and scan figures equal those of the 1.0 record.

Views
-----

The routed top's GDS already is the assembled layout, so it is installed
as it is. KLayout found one top cell, ``fmc_top``, holding four placements of
``fmc_part`` (a cell of 224,968 shapes and 78 child cells of its own) and
the two ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros, with five
``RM_IHPSG13_1P_256x64_c2_bm_bist`` in ``fmc_part``. Each SRAM cell holds
the kit's layout, not an empty frame. The file has 38 layer and datatype
pairs, Metal1 (8/0) to TopMetal2 (134/0) among them, and the keep-out
holds no shape on the 24 pairs of Metal1 to TopMetal1 and their vias.

The abstract starts from OpenROAD's ``write_abstract_lef`` with
``-bloat_occupied_layers``. That writes each supply strap three times (the
strap and a 2 um stub at each end) and covers every layer, TopMetal2
included, with one obstruction over the whole outline. The post-processing
keeps each strap once, writes the obstructions afresh on Metal1 to
TopMetal1 as the outline less the keep-out (four rectangles a layer), and
drops the TopMetal2 obstruction. The abstract has 1,233 signal pins, 1,028
on Metal2 (compare ports) and 205 on Metal3, each with the shape and layer
of its port in the routed top, and VDD and VSS as 39 TopMetal2 straps each.

The Liberty models come from ``write_timing_model``, one corner loaded at a
time, with ``constraints/fmc_top_views.sdc``. Scan mode is held at 0 and
the scan enable stays free, so that one model carries the functional
paths and the shift paths from ``scan_in`` and ``scan_en``. The model
writer warned at every corner that it leaves out path exceptions given
with ``-to`` or ``-through``. Tried on the slow corner, it took
``set_false_path -from`` and ``set_disable_timing`` but neither the
resets' bounds to their synchronizers, which name the first stage with
``-to``, nor ``set_clock_groups``. Left to itself it therefore wrote
``fab_rst_n`` setup and hold arcs against ``vec_clk`` (the bus reset's
crossing into the vector half's synchronizer, timed as an ordinary
``fab_clk`` to ``vec_clk`` path) and a ``vec_rst_n`` hold arc. The views'
constraints now disable the check of the first stage of
``u_reset.u_fabric_sync`` and make ``vec_rst_n`` false for hold, and the
reset pins carry these arcs at all three corners:

.. list-table::
   :header-rows: 1

   * - Pin
     - Arcs in the view
     - Timed by the block as
   * - ``fab_rst_n``
     - setup and hold against ``fab_clk``
     - the bus slave's synchronous reset, with the 5.0 ns bus budget
   * - ``vec_rst_n``
     - setup against ``vec_clk``
     - at most 6.25 ns to the first stage of ``u_reset.u_vector_sync``,
       without clock latency, and no hold check

The other pins' arcs are the same as those of the 1.0 views. The writer
can give ``vec_rst_n`` only an ordinary setup arc, which counts from the
block's clock pin and so includes the clock arrival at the first stage.
A setup arc without that latency was also tried (zero latency on the
stage's clock pin), but it changed the ``vec_clk`` insertion delay of the
model and the ``scan_en`` arcs, and was dropped. The bus reset's bound to
its synchronizer has no arc in the view. Both bounds stay in the hand-off
SDC. The typical corner's top SPEF is the extraction with ``C_UNIT``
scaled by 1, in ``build/handoff-work/``, and is installed with the slow
and fast ones and the partition's typical SPEF.

The hand-off SDC is the mode's SDC with every sourced file copied in
place, comments included, so each exception keeps its written reason (the
writer fails on an exception without one). The sign-off command's budget
reference is resolved on the routed top, with the slow, typical and fast
corners loaded, to one register clock pin of the top. With the typical
corner loaded the ``vec_clk`` reference moved from
``u_decision.line[8].u_stage.out_vaddr[20]$_DFF_P_/CLK`` to a pin 1 ps
off it. Each reference carries a note of its clock arrival:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - Slow, early:late (ns)
     - Typical, early:late (ns)
     - Fast, early:late (ns)
   * - ``vec_clk``
     - ``u_west_station.acc_wdata[3]$_DFF_P_/CLK``
     - 2.820:3.117
     - 1.775:1.962
     - 1.184:1.309
   * - ``fab_clk``
     - ``u_slave.request_wdata[5]$_DFF_P_/CLK``
     - 0.517:0.572
     - 0.324:0.358
     - 0.213:0.235

Each bound from a reset port to the first stage of its synchronizer
carries a note of that stage's clock arrival in the same form, so that
the bound can be applied at the block's pin when the block is timed from
its Liberty view:

.. list-table::
   :header-rows: 1

   * - Port
     - First stage (clock pin ``CLK``)
     - Slow, early:late (ns)
     - Typical, early:late (ns)
     - Fast, early:late (ns)
   * - ``vec_rst_n``
     - ``u_reset.u_vector_sync.stage[0]$_DFF_P_``
     - 2.823:3.120
     - 1.764:1.950
     - 1.171:1.294
   * - ``fab_rst_n``
     - ``u_reset.u_fabric_sync.stage[0]$_DFF_P_``
     - 2.817:3.114
     - 1.761:1.946
     - 1.166:1.289

The arrivals include the delay of the ``sg13g2_buf_4`` that the boundary
constraints put on every input, the clock ports included.

Read-back
---------

Every view read:

- the GDS as above;
- the abstract in OpenROAD with the kit's LEF, checked for its size, its
  obstructions on the six layers clear of the keep-out, and supplies on
  TopMetal2 alone;
- each corner's Liberty model, its reset pins checked for exactly the arcs
  above, and linked in a wrapper with one ``fmc_top`` whose 35 ports
  (buses whole) carry the block's names, every one of the 1,233 pins
  connected;
- both hand-off SDC files in plain ``sta`` on the two netlists with both
  levels' SPEF, without a warning, at every corner;
- both hand-off SDC files on the wrapper, without a warning. The budget
  references are inner pins, so each gives way to its noted arrival (late
  for ``-max``, early for ``-min``). Each reset bound goes to the block's
  pin against the stage's clock, its value less the stage's noted early
  arrival (6.25 ns becomes 3.427 ns for ``vec_rst_n`` at slow), with its
  hold exception. That moves 4 commands in func and 2 in shift, and the
  other 10 commands on inner cells (crossing exceptions) are left out.

Lines of the record (``build/handoff-work/readback/readback.txt``)::

    .../build/handoff/fmc_top.gds: 1 top cells (fmc_top)
    gds: PASS, 0 faults
    liberty slow: fab_rst_n arcs fab_clk hold_rising, fab_clk setup_rising
    liberty slow: vec_rst_n arcs vec_clk setup_rising
    abstract_func_slow: ok abstract: 1233 signal pins on Metal2 Metal3, supplies on TopMetal2, obstructions on 6 layers clear of the keep-out
    abstract_func_slow: ok fmc_top_slow.lib linked in a wrapper of 35 ports
    abstract_func_slow: ok fmc_top_func.sdc read on the wrapper, 4 reset commands moved to the block's pins, 10 commands on inner cells left out
    handoff_func_typ: ok fmc_top_func.sdc read without warnings
    abstract against flat timing with the hand-off SDC: at most 0.027 ns optimistic and 0.080 ns pessimistic over 105 group checks, least abstract slack 0.090 ns
    flat timing, hand-off SDC against the project's: largest difference 0.395 ns over 108 group checks, 0 checks timed by one alone
    readback: PASS, 0 views or timing runs missed

Each port group is judged against flat timing with the same SDC, both
netlists with both levels' SPEF and the hand-off SDC. The read-back fails
when the abstract is more than 0.05 ns optimistic, when either timing has
negative slack, when one of them times a path that the other does not,
and when a reset requirement has no path in func. The resets are split by
the clock that captures them. The bus reset's bound to its synchronizer is
the one path that the abstract must not time, and the wrapper's SDC must
hold its bound. Slack of each group in ns, "flat" with the hand-off SDC
and "abstract" the wrapper:

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Check
     - Slow, flat
     - Slow, abstract
     - Typical, flat
     - Typical, abstract
     - Fast, flat
     - Fast, abstract
   * - func
     - ``cmp_*`` in
     - setup
     - +1.419
     - +1.434
     - +2.155
     - +2.166
     - +2.558
     - +2.566
   * - func
     - ``cmp_*`` in
     - hold
     - +0.534
     - +0.503
     - +0.293
     - +0.273
     - +0.177
     - +0.163
   * - func
     - ``seq_*`` in
     - setup
     - +2.182
     - +2.190
     - +2.715
     - +2.721
     - +3.018
     - +3.025
   * - func
     - ``seq_*`` in
     - hold
     - +0.367
     - +0.358
     - +0.201
     - +0.194
     - +0.102
     - +0.094
   * - func
     - ``seq_*`` out
     - setup
     - +2.445
     - +2.433
     - +2.910
     - +2.900
     - +3.162
     - +3.154
   * - func
     - ``seq_*`` out
     - hold
     - +0.946
     - +0.954
     - +0.531
     - +0.537
     - +0.306
     - +0.312
   * - func
     - ``dec_*`` out
     - setup
     - +2.864
     - +2.851
     - +3.127
     - +3.117
     - +3.277
     - +3.270
   * - func
     - ``dec_*`` out
     - hold
     - +0.369
     - +0.376
     - +0.205
     - +0.211
     - +0.118
     - +0.123
   * - func
     - ``ahb_*`` in
     - setup
     - +2.568
     - +2.570
     - +3.384
     - +3.386
     - +3.837
     - +3.839
   * - func
     - ``ahb_*`` in
     - hold
     - +0.667
     - +0.664
     - +0.300
     - +0.298
     - +0.104
     - +0.102
   * - func
     - ``ahb_*`` out
     - setup
     - +3.331
     - +3.325
     - +3.863
     - +3.859
     - +4.155
     - +4.151
   * - func
     - ``ahb_*`` out
     - hold
     - +0.726
     - +0.730
     - +0.341
     - +0.343
     - +0.132
     - +0.134
   * - func
     - ``fab_rst_n`` to ``fab_clk`` in
     - setup
     - +2.692
     - +2.694
     - +3.460
     - +3.461
     - +3.894
     - +3.896
   * - func
     - ``fab_rst_n`` to ``fab_clk`` in
     - hold
     - +0.890
     - +0.886
     - +0.440
     - +0.436
     - +0.182
     - +0.179
   * - func
     - ``fab_rst_n`` to ``vec_clk`` in
     - setup
     - +0.205
     - -
     - +0.595
     - -
     - +0.826
     - -
   * - func
     - ``vec_rst_n`` to ``vec_clk`` in
     - setup
     - +4.683
     - +4.603
     - +5.333
     - +5.288
     - +5.694
     - +5.669
   * - func
     - ``scan_*`` in
     - setup
     - +2.782
     - +2.809
     - +3.912
     - +3.928
     - +4.537
     - +4.548
   * - func
     - ``scan_*`` in
     - hold
     - +0.569
     - +0.541
     - +0.317
     - +0.299
     - +0.094
     - +0.090
   * - func
     - ``scan_*`` out
     - setup
     - +3.181
     - +3.145
     - +4.159
     - +4.137
     - +4.723
     - +4.709
   * - func
     - ``scan_*`` out
     - hold
     - +0.833
     - +0.838
     - +0.401
     - +0.405
     - +0.164
     - +0.166
   * - shift
     - ``scan_*`` in
     - setup
     - +9.274
     - +9.275
     - +11.267
     - +11.268
     - +12.424
     - +12.425
   * - shift
     - ``scan_*`` in
     - hold
     - +0.540
     - +0.533
     - +0.317
     - +0.299
     - +0.094
     - +0.090
   * - shift
     - ``scan_*`` out
     - setup
     - +12.431
     - +12.395
     - +13.409
     - +13.387
     - +13.973
     - +13.959
   * - shift
     - ``scan_*`` out
     - hold
     - +0.833
     - +0.838
     - +0.401
     - +0.405
     - +0.164
     - +0.166

The shift rows of the other groups differ from func only by the 20 ns
period, and the resets are held inactive in shift, so they have no path
there. Every row is in ``build/handoff-work/readback/readback.txt``, with
the slack of the project's SDC read flat beside it.

Against flat timing with the same constraints, the abstract is at most
0.027 ns optimistic (``scan_*`` in, setup, func at slow) and at most 0.080
ns pessimistic, in every group, mode and corner. Its least slack is
+0.090 ns (``scan_*`` in, hold, fast). ``fab_rst_n`` against ``fab_clk``
is within 0.004 ns. ``vec_rst_n`` is 0.080, 0.045 and 0.025 ns pessimistic
at slow, typical and fast, about the delay of the clock port's
driving cell that the noted arrival includes and the model does not. The
bus reset's bound to its synchronizer is met in flat timing by 0.205 ns at
slow, 0.595 ns at typical and 0.826 ns at fast, and has no path in the
abstract. ``vec_rst_n`` has no hold path in either.

Flat timing with the project's SDC differs from that with the hand-off SDC
by up to 0.395 ns (``dec_*`` out, setup, func at slow). The sign-off
command's budget procedure, read on the flat netlist, takes the mean clock
arrival over every register, the partitions' included, and picks a
partition register as reference, against the top's own registers that
sign-off of the block and the hand-off SDC count from. So the project SDC
read flat takes the inputs about 0.18 ns early and the outputs' required
time earlier still. That comparison is recorded and not judged.

Fault cases
-----------

``make test-handoff-readback`` breaks one view at a time
(``tests/cases/handoff_faults.tsv``) and runs the read-back in func at slow.
It failed on each, with the expected line (``9 passed, 0 failed``):

.. list-table::
   :header-rows: 1

   * - Case
     - Line of the record
   * - an obstruction reaching into the keep-out
     - ``MISS abstract_func_slow: FAIL abstract: an obstruction on Metal1 reaches into the keep-out``
   * - VDD on TopMetal1
     - ``MISS abstract_func_slow: FAIL abstract: POWER pins not on TopMetal2 alone``
   * - a Liberty pin renamed
     - ``MISS abstract_func_slow: FAIL 4 warnings or errors linking the wrapper``
   * - a misspelt port in the hand-off SDC
     - ``MISS handoff_func_slow: FAIL 2 warnings or errors reading fmc_top_func.sdc``
   * - a reference note removed from the SDC
     - ``MISS abstract_func_slow: FAIL no reference arrival of vec_clk at slow``
   * - a Metal2 box inside the keep-out in the GDS
     - ``MISS GDS: gds: FAIL, 1 faults``
   * - ``fab_rst_n``'s arcs related to ``vec_clk`` in the slow view
     - ``MISS liberty slow: fab_rst_n has vec_clk hold_rising, vec_clk setup_rising``,
       and ``MISS func slow fab_rst_n/vec_clk in setup: the abstract times
       fab_rst_n/vec_clk setup, which the view must not carry``
   * - ``vec_rst_n``'s setup arc turned into a hold arc in the slow view
     - ``MISS liberty slow: vec_rst_n has vec_clk hold_rising lacks vec_clk setup_rising``
   * - ``vec_rst_n``'s bound removed from the func SDC
     - ``MISS func slow vec_rst_n/vec_clk in setup: no path, the requirement is missing``

Not checked
-----------

The abstract has not been placed or routed in a chip. The SDC's notes
serve the read-back as the budgets' clock arrival and as the reset
stages' clock arrival, so a chip team that times the block from its
Liberty view relies on them in the same way. The fault cases run at the
slow corner and in func only.
