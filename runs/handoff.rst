Hand-off views and their read-back
==================================

``make handoff-views`` writes the block's views for chip integration into
``build/handoff/``, and ``make handoff-readback`` reads every view back in
a timer or in KLayout and compares the port timing of the abstract with
flat timing of both levels at the slow, typical and fast corners. The
figures below are those of release 1.1. They come from ``make
handoff-views handoff-readback test-handoff-readback`` on the ECO top of
commit defb2c7, with the hand-off scripts of commit 26a180e, which are
unchanged at e9b1d31. ``HANDOFF_TOP_FINAL`` named
``build/fmc_top_eco/final``, as ``make handoff-check`` now sets it, and
the partition's routed results and views were those of 1.0 (its netlist
and SPEF in the views are byte for byte those of 1.0). Figures given for
1.0 are those of the hand-off of the 1.0 database, run with the scripts of
commit bd0a8b8.

Most timing figures moved by 1 or 2 ps from 1.0. The ECO's STOPPED
register brings the top's ``vec_clk`` registers to 946 (945 in 1.0), so
the register nearest their mean arrival, from which the port budgets
count, is now another pin with a slightly later arrival.

Views
-----

The routed top's GDS already is the assembled layout, so it is installed
as it is. Its content equals that of ``build/fmc_top_eco/final/fmc_top.gds``
apart from the dates in the header, and differs from the 1.0 hand-off.
KLayout found one top cell, ``fmc_top``, holding four placements of
``fmc_part`` (a cell of 224,968 shapes and 78 child cells of its own) and
the two ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros, with five
``RM_IHPSG13_1P_256x64_c2_bm_bist`` in ``fmc_part``. Each SRAM cell holds
the kit's layout (677 and 1,285 shapes), not an empty frame. The file has
38 layer and datatype pairs, Metal1 (8/0) to TopMetal2 (134/0) among them,
and the keep-out holds no shape on the 24 pairs of Metal1 to TopMetal1 and
their vias. These figures equal those of 1.0. The check does not count the
top cell's own shapes, so the nine cells of the ECO do not show in them.

The abstract starts from OpenROAD's ``write_abstract_lef`` with
``-bloat_occupied_layers``. That writes each supply strap three times (the
strap and a 2 um stub at each end) and covers every layer, TopMetal2
included, with one obstruction over the whole outline. The post-processing
keeps each strap once, writes the obstructions afresh on Metal1 to
TopMetal1 as the outline less the keep-out (four rectangles a layer), and
drops the TopMetal2 obstruction. The abstract has 1,233 signal pins, 1,028
on Metal2 (compare ports) and 205 on Metal3, each with the shape and layer
of its port in the routed top, and VDD and VSS as 39 TopMetal2 straps each.
The ECO changed no port, strap or outline, and the abstract is byte for
byte that of 1.0.

The Liberty models come from ``write_timing_model``, one corner loaded at a
time, with ``constraints/fmc_top_views.sdc``. Scan mode is held at 0 and
the scan enable stays free, so that one model carries the functional
paths and the shift paths from ``scan_in`` and ``scan_en``. The model
writer warned at every corner that it leaves out path exceptions given
with ``-to`` or ``-through``. It takes ``set_false_path -from`` and
``set_disable_timing``, but neither ``set_clock_groups`` nor the resets'
bounds to their synchronizers, which name the first stage with ``-to``.
Left to itself it would write ``fab_rst_n`` setup and hold arcs against
``vec_clk`` (the bus reset's crossing into the vector half's synchronizer,
timed as an ordinary ``fab_clk`` to ``vec_clk`` path) and a ``vec_rst_n``
hold arc. The views' constraints therefore disable the check of the first
stage of ``u_reset.u_fabric_sync`` and make ``vec_rst_n`` false for hold.
The reset pins carry these arcs at all three corners:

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

At every corner the models have the same 1,233 signal pins, the two
supply pins and the same arcs (related pin and timing type) as the 1.0
views, and only the values differ. The writer can give ``vec_rst_n`` only an ordinary setup arc,
which counts from the block's clock pin and so includes the clock arrival
at the first stage. A setup arc without that latency (zero latency on the
stage's clock pin) changed the ``vec_clk`` insertion delay of the model
and the ``scan_en`` arcs when it was tried on 1.0, and was dropped. The
bus reset's bound to its synchronizer has no arc in the view. Both bounds
stay in the hand-off SDC.

The top's SPEF is the ECO top's extraction. The typical corner's file is
the extraction with ``C_UNIT`` scaled by 1, in ``build/handoff-work/``,
and the slow and fast ones carry 1.12 and 0.88. They are installed with
the partition's SPEF of all three corners.

The hand-off SDC is the mode's SDC with every sourced file copied in
place, comments included, so each exception keeps its written reason (the
writer fails on an exception without one). The sign-off command's budget
reference is resolved on the routed top, with the slow, typical and fast
corners loaded, to one register clock pin of the top. For ``vec_clk`` that
pin moved from ``u_west_station.acc_wdata[3]$_DFF_P_/CLK`` in 1.0 to
``acc_wdata[5]`` of the same station, whose arrival is 1 ps later at slow
and typical and 2 ps later at fast. The ``fab_clk`` reference did not
move. Each reference carries a note of its clock arrival:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - Slow, early:late (ns)
     - Typical, early:late (ns)
     - Fast, early:late (ns)
   * - ``vec_clk``
     - ``u_west_station.acc_wdata[5]$_DFF_P_/CLK``
     - 2.821:3.118
     - 1.776:1.963
     - 1.186:1.311
   * - ``fab_clk``
     - ``u_slave.request_wdata[5]$_DFF_P_/CLK``
     - 0.517:0.572
     - 0.324:0.358
     - 0.213:0.235

Each bound from a reset port to the first stage of its synchronizer
carries a note of that stage's clock arrival in the same form, so that
the bound can be applied at the block's pin when the block is timed from
its Liberty view. Against 1.0, only the slow arrivals of ``vec_rst_n``'s
stage (2.823:3.120 in 1.0) and the early slow arrival of ``fab_rst_n``'s
(2.817) moved, each by 1 ps:

.. list-table::
   :header-rows: 1

   * - Port
     - First stage (clock pin ``CLK``)
     - Slow, early:late (ns)
     - Typical, early:late (ns)
     - Fast, early:late (ns)
   * - ``vec_rst_n``
     - ``u_reset.u_vector_sync.stage[0]$_DFF_P_``
     - 2.824:3.121
     - 1.764:1.950
     - 1.171:1.294
   * - ``fab_rst_n``
     - ``u_reset.u_fabric_sync.stage[0]$_DFF_P_``
     - 2.818:3.114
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
  arrival (6.25 ns becomes 3.426 ns for ``vec_rst_n`` at slow, 3.427 ns in
  1.0), with its hold exception. That moves 4 commands in func and 2 in
  shift, and the other 10 commands on inner cells (crossing exceptions)
  are left out.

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
    flat timing, hand-off SDC against the project's: largest difference 0.396 ns over 108 group checks, 0 checks timed by one alone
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
     - +1.418
     - +1.433
     - +2.153
     - +2.165
     - +2.556
     - +2.564
   * - func
     - ``cmp_*`` in
     - hold
     - +0.535
     - +0.504
     - +0.294
     - +0.274
     - +0.178
     - +0.165
   * - func
     - ``seq_*`` in
     - setup
     - +2.181
     - +2.189
     - +2.713
     - +2.720
     - +3.017
     - +3.023
   * - func
     - ``seq_*`` in
     - hold
     - +0.368
     - +0.359
     - +0.203
     - +0.195
     - +0.103
     - +0.096
   * - func
     - ``seq_*`` out
     - setup
     - +2.440
     - +2.428
     - +2.907
     - +2.897
     - +3.161
     - +3.153
   * - func
     - ``seq_*`` out
     - hold
     - +0.951
     - +0.959
     - +0.533
     - +0.540
     - +0.306
     - +0.312
   * - func
     - ``dec_*`` out
     - setup
     - +2.865
     - +2.852
     - +3.129
     - +3.118
     - +3.279
     - +3.272
   * - func
     - ``dec_*`` out
     - hold
     - +0.368
     - +0.375
     - +0.204
     - +0.210
     - +0.116
     - +0.121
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
     - +5.670
   * - func
     - ``scan_*`` in
     - setup
     - +2.781
     - +2.808
     - +3.910
     - +3.927
     - +4.535
     - +4.546
   * - func
     - ``scan_*`` in
     - hold
     - +0.570
     - +0.542
     - +0.318
     - +0.300
     - +0.094
     - +0.090
   * - func
     - ``scan_*`` out
     - setup
     - +3.182
     - +3.146
     - +4.161
     - +4.138
     - +4.725
     - +4.711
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
     - +9.273
     - +9.274
     - +11.266
     - +11.267
     - +12.423
     - +12.423
   * - shift
     - ``scan_*`` in
     - hold
     - +0.542
     - +0.535
     - +0.318
     - +0.300
     - +0.094
     - +0.090
   * - shift
     - ``scan_*`` out
     - setup
     - +12.432
     - +12.396
     - +13.411
     - +13.388
     - +13.975
     - +13.961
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

Against 1.0, the groups counted from the ``vec_clk`` reference moved by 1
or 2 ps, inputs toward less setup slack and outputs toward more, as the
later reference gives. ``seq_*`` out, which is ``seq_ready`` alone, moved
further. Its flat setup slack fell by 5 ps at slow (from +2.445 ns), 3 ps
at typical and 1 ps at fast, and its hold slack rose by 5 ps at slow, 2 ps
at typical and not at fast. That path was not traced. The abstract moved
with flat timing in every group, so each group's difference between the
two is that of 1.0 to within 1 ps, and the ``fab_clk`` groups are
unchanged.

Against flat timing with the same constraints, the abstract is at most
0.027 ns optimistic (``scan_*`` in, setup, func at slow) and at most 0.080
ns pessimistic, in every group, mode and corner. Its least slack is
+0.090 ns (``scan_*`` in, hold, fast). ``fab_rst_n`` against ``fab_clk``
is within 0.004 ns. ``vec_rst_n`` is 0.080, 0.045 and 0.024 ns pessimistic
at slow, typical and fast (0.025 ns at fast in 1.0), about the delay of
the clock port's driving cell that the noted arrival includes and the
model does not. The bus reset's bound to its synchronizer is met in flat
timing by 0.205 ns at slow, 0.595 ns at typical and 0.826 ns at fast, and
has no path in the abstract. ``vec_rst_n`` has no hold path in either.

Flat timing with the project's SDC differs from that with the hand-off SDC
by up to 0.396 ns (``seq_*`` and ``dec_*`` out, setup, func at slow),
against 0.395 ns in 1.0. The sign-off command's budget procedure, read on
the flat netlist, takes the mean clock arrival over every register, the
partitions' included, and picks a partition register as reference,
against the top's own registers that sign-off of the block and the
hand-off SDC count from. So the project SDC read flat takes the inputs
about 0.18 ns early and the outputs' required time earlier still. That
comparison is recorded and not judged.

Fault cases
-----------

``make test-handoff-readback`` breaks one view at a time
(``tests/cases/handoff_faults.tsv``) and runs the read-back in func at
slow. A case passes when the read-back fails and its record holds a line
that matches the case's pattern. ``make test-handoff-readback``, run
again on the ECO top's views after a dry run of ``make ci`` had emptied
the case folders, passed all nine cases with these lines (cut at the
first finding)::

    case keepout_obstructed PASS: the read-back failed, MISS abstract_func_slow: FAIL abstract: an obstruction on Metal1 reaches into the keep-out, ...
    case supply_on_topmetal1 PASS: the read-back failed, MISS abstract_func_slow: FAIL abstract: POWER pins not on TopMetal2 alone
    case liberty_pin_renamed PASS: the read-back failed, MISS abstract_func_slow: FAIL 4 warnings or errors linking the wrapper, ...
    case sdc_port_misspelled PASS: the read-back failed, MISS handoff_func_slow: FAIL 2 warnings or errors reading fmc_top_func.sdc, ...
    case sdc_reference_note_dropped PASS: the read-back failed, MISS abstract_func_slow: FAIL no reference arrival of vec_clk at slow in fmc_top_func.sdc
    case gds_keepout_shape PASS: the read-back failed, MISS GDS: gds: FAIL, 1 faults
    case fab_rst_n_against_vec_clk PASS: the read-back failed, MISS liberty slow: fab_rst_n has vec_clk hold_rising, vec_clk setup_rising lacks fab_clk hold_rising, fab_clk setup_rising
    case vec_rst_n_setup_lost PASS: the read-back failed, MISS liberty slow: vec_rst_n has vec_clk hold_rising lacks vec_clk setup_rising
    case vec_rst_n_bound_dropped PASS: the read-back failed, MISS func slow vec_rst_n/vec_clk in setup: no path, the requirement is missing
    9 passed, 0 failed

Not checked
-----------

The abstract has not been placed or routed in a chip. The SDC's notes
serve the read-back as the budgets' clock arrival and as the reset
stages' clock arrival, so a chip team that times the block from its
Liberty view relies on them in the same way. The fault cases run at the
slow corner and in func only. The 5 ps shift of ``seq_ready`` was not traced to its cause.
