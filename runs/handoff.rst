Hand-off views and their read-back
==================================

``make handoff-views`` writes the block's views for chip integration into
``build/handoff/``, and ``make handoff-readback`` reads every view back in
a timer or in KLayout and compares the port timing of the abstract with
flat timing of both levels. Both ran, with ``make
test-handoff-readback``, as ``make handoff-check`` at commit 9414060 on
the routed results that ``make routed`` rebuilt there in a build folder
that started empty (the final databases, netlists and SPEF of both levels
and the partition's views), and every figure below equals that of their
first runs on the routed results of commit 27d0d8c, made before the
targets landed (commits 2226673 to 9801996).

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
with ``-to`` or ``-through``. The typical corner's top SPEF is the
extraction with ``C_UNIT`` scaled by 1, in ``build/handoff-work/``.

The hand-off SDC is the mode's SDC with every sourced file copied in
place, comments included, so each exception keeps its written reason (the
writer fails on an exception without one). The sign-off command's budget
reference is resolved on the routed top, with the slow and fast corners
loaded, to one register clock pin of the top. Each reference carries a
note of its clock arrival:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin
     - Slow, early:late (ns)
     - Fast, early:late (ns)
   * - ``vec_clk``
     - ``u_decision.line[8].u_stage.out_vaddr[20]$_DFF_P_/CLK``
     - 2.821:3.118
     - 1.185:1.310
   * - ``fab_clk``
     - ``u_slave.request_wdata[5]$_DFF_P_/CLK``
     - 0.517:0.572
     - 0.213:0.235

The arrivals include the delay of the ``sg13g2_buf_4`` that the boundary
constraints put on every input, the clock ports included. The pin is
chosen with the slow and fast corners loaded, which the read-back times.

Read-back
---------

Every view read:

- the GDS as above;
- the abstract in OpenROAD with the kit's LEF, checked for its size, its
  obstructions on the six layers clear of the keep-out, and supplies on
  TopMetal2 alone;
- each corner's Liberty model, linked in a wrapper with one ``fmc_top``
  whose 35 ports (buses whole) carry the block's names, every one of the
  1,233 pins connected;
- both hand-off SDC files in plain ``sta`` on the two netlists with both
  levels' SPEF, without a warning, at slow and fast;
- both hand-off SDC files on the wrapper, without a warning. The budget
  references are inner pins, so each gives way to its noted arrival (late
  for ``-max``, early for ``-min``), and the 14 commands on inner cells in
  func (12 in shift, all of them crossing exceptions) are left out.

Lines of the record (``build/handoff-work/readback/readback.txt``)::

    .../build/handoff/fmc_top.gds: 1 top cells (fmc_top)
    gds: PASS, 0 faults
    abstract_func_slow: ok abstract: 1233 signal pins on Metal2 Metal3, supplies on TopMetal2, obstructions on 6 layers clear of the keep-out
    abstract_func_slow: ok fmc_top_slow.lib linked in a wrapper of 35 ports
    abstract_func_slow: ok fmc_top_func.sdc read on the wrapper, 14 commands on inner cells left out
    handoff_func_slow: ok fmc_top_func.sdc read without warnings
    flat timing, hand-off SDC against the project's: largest difference 0.396 ns over 70 group checks, 0 checks timed by one alone
    readback: PASS, 0 views or timing runs missed

Slack of each port group in the three timings, in ns. "Flat, project" is
both netlists with both levels' SPEF and the project's SDC as sign-off reads
it, "flat, hand-off" the same netlists with the hand-off SDC, and
"abstract" the wrapper:

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Check
     - Slow, flat, project
     - Slow, flat, hand-off
     - Slow, abstract
     - Fast, flat, project
     - Fast, flat, hand-off
     - Fast, abstract
   * - func
     - ``cmp_*`` in
     - setup
     - +1.596
     - +1.418
     - +1.433
     - +2.618
     - +2.556
     - +2.565
   * - func
     - ``cmp_*`` in
     - hold
     - +0.363
     - +0.535
     - +0.504
     - +0.119
     - +0.178
     - +0.164
   * - func
     - ``seq_*`` in
     - setup
     - +2.371
     - +2.181
     - +2.189
     - +3.082
     - +3.017
     - +3.024
   * - func
     - ``seq_*`` in
     - hold
     - +0.196
     - +0.368
     - +0.359
     - +0.044
     - +0.103
     - +0.095
   * - func
     - ``seq_*`` out
     - setup
     - +2.050
     - +2.446
     - +2.434
     - +3.010
     - +3.163
     - +3.155
   * - func
     - ``seq_*`` out
     - hold
     - +0.911
     - +0.945
     - +0.953
     - +0.276
     - +0.305
     - +0.311
   * - func
     - ``dec_*`` out
     - setup
     - +2.469
     - +2.865
     - +2.852
     - +3.125
     - +3.278
     - +3.271
   * - func
     - ``dec_*`` out
     - hold
     - +0.334
     - +0.368
     - +0.375
     - +0.088
     - +0.117
     - +0.122
   * - func
     - ``ahb_*`` in
     - setup
     - +2.570
     - +2.568
     - +2.570
     - +3.837
     - +3.837
     - +3.839
   * - func
     - ``ahb_*`` in
     - hold
     - +0.665
     - +0.667
     - +0.664
     - +0.104
     - +0.104
     - +0.102
   * - func
     - ``ahb_*`` out
     - setup
     - +3.275
     - +3.331
     - +3.325
     - +4.132
     - +4.155
     - +4.151
   * - func
     - ``ahb_*`` out
     - hold
     - +0.674
     - +0.726
     - +0.730
     - +0.109
     - +0.132
     - +0.134
   * - func
     - ``fab_rst_n`` in
     - setup
     - +0.207
     - +0.205
     - -2.160
     - +0.826
     - +0.826
     - -3.192
   * - func
     - ``fab_rst_n`` in
     - hold
     - +0.888
     - +0.890
     - -2.302
     - +0.182
     - +0.182
     - -0.986
   * - func
     - ``vec_rst_n`` in
     - setup
     - +4.683
     - +4.683
     - -
     - +5.694
     - +5.694
     - -
   * - func
     - ``vec_rst_n`` in
     - hold
     - -
     - -
     - -
     - -
     - -
     - -
   * - func
     - ``scan_*`` in
     - setup
     - +2.971
     - +2.781
     - +2.808
     - +4.601
     - +4.536
     - +4.547
   * - func
     - ``scan_*`` in
     - hold
     - +0.401
     - +0.570
     - +0.542
     - +0.094
     - +0.094
     - +0.090
   * - func
     - ``scan_*`` out
     - setup
     - +2.848
     - +3.182
     - +3.146
     - +4.599
     - +4.724
     - +4.710
   * - func
     - ``scan_*`` out
     - hold
     - +0.781
     - +0.833
     - +0.838
     - +0.141
     - +0.164
     - +0.166
   * - shift
     - ``scan_*`` in
     - setup
     - +9.463
     - +9.273
     - +9.274
     - +12.488
     - +12.423
     - +12.424
   * - shift
     - ``scan_*`` in
     - hold
     - +0.369
     - +0.541
     - +0.534
     - +0.094
     - +0.094
     - +0.090
   * - shift
     - ``scan_*`` out
     - setup
     - +12.098
     - +12.432
     - +12.396
     - +13.849
     - +13.974
     - +13.960
   * - shift
     - ``scan_*`` out
     - hold
     - +0.781
     - +0.833
     - +0.838
     - +0.141
     - +0.164
     - +0.166

The shift rows of the other groups differ from func only by the 20 ns
period and are in ``build/handoff-work/readback/readback.txt``.

Against flat timing with the same constraints, the abstract is within
0.036 ns in every group but the resets. It is at most 0.027 ns optimistic
(``scan_*`` in, setup, func at slow) and at most 0.036 ns pessimistic
(``scan_*`` out, setup, func at slow).

``fab_rst_n`` is 2.37 ns (setup) and 3.19 ns (hold) pessimistic at slow,
and 4.02 and 1.17 ns at fast, with negative slack in the abstract. The
bus reset reaches the vector half's synchronizer under a 6.25 ns maximum
delay without clock latency and no hold check. The model writer leaves out
exceptions with ``-to``, so the model carries setup and hold arcs of
``fab_rst_n`` against ``vec_clk`` and times them as an ordinary
``fab_clk`` to ``vec_clk`` path. ``vec_rst_n`` is constrained only by its
maximum delay to its synchronizer, an inner cell, so the abstract times no
path from it (flat: +4.683 ns at slow).

Flat timing with the project's SDC differs from that with the hand-off SDC
by up to 0.396 ns (``dec_*`` out, setup, func at slow). The sign-off
command's budget procedure, read on the flat netlist, takes the mean clock arrival over every
register, the partitions' included. It gave a mean of 2.788 ns at slow and
a partition register as reference
(``u_part_nw/capture[2].u_bank.sram_wdata[30]$_DFF_P_/CLK``, 2.65:2.93
ns), against the top's own registers that sign-off of the block and the
hand-off SDC count from. So the project SDC read flat takes the inputs
about 0.18 ns early and the outputs' required time earlier still.

Fault cases
-----------

``make test-handoff-readback`` breaks one view at a time
(``tests/cases/handoff_faults.tsv``) and runs the read-back in func at slow.
It failed on each, with the expected line: an obstruction reaching into
the keep-out, VDD on TopMetal1, a Liberty pin renamed (the wrapper no
longer links), a misspelt port in the hand-off SDC (warning in plain
``sta``), a reference note removed from the SDC, and a Metal2 box inside
the keep-out in the GDS (``6 passed, 0 failed``).

Not checked
-----------

The typical Liberty model is written but not timed back, since the flat
reference is made at slow and fast only, and the SDC notes no typical
clock arrival. The abstract has not been placed
or routed in a chip. The SDC's notes serve the read-back as the budgets'
clock arrival, so a chip team that times the block from its Liberty view
relies on them in the same way.
