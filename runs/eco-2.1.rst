BRANCHED as a metal-only ECO on the routed 2.0 top
==================================================

Release 2.1 adds STATUS bit 3, BRANCHED, to the routed top of release 2.0
with 2.0's spare cells alone. ``make v2-eco`` builds both 2.0 levels,
checks that their DEF and netlists equal the release build
(``eco/base-2.0.sha256``, written by ``make eco-base-2.0-record`` from the
2.0 build of commit c7bb564, whose DEF and netlists the release clone of
dec16c3 reproduced byte for byte), and then runs two sessions on the 2.0
top database (``flow/fmc_top_v2_eco/edit.tcl`` and ``route.tcl``). The
flow's final step and the top's own install steps then write the netlist,
DEF, GDS, parasitics and timing reports in ``build/fmc_top_v2_eco/``, and
two more steps report the new paths and frame the used spares on a
close-up of the GDS. The figures below come from the layouts that
``make v2-eco`` built from commit 1c4927f and the sign-off run of
``fmc_top_v2_eco`` recorded in ``runs/signoff.csv``.

The edit
--------

The set path and the read path take their sources from nets of the 2.0
netlist, named in the script with what each carries: the NAND4 that is low
on a BRANCH decision (``_0640_``, which also feeds the decision action
register), the inverted RUN and restart of the last group stage and the
reset-or-CLEAR net that STOPPED's next state takes, and the two decode
terms and address bit 0 of STOPPED's read NAND4. Equivalence with the
resynthesized, doubly patched RTL passed on the first routed result.

The session reported its choices::

    eco: BRANCHED stitched into chain 17 after u_decision.decision_action\[1\]$_SDFF_PP0_, before u_east_station.summary_valid_south$_DFF_P_, 90.7 um more wire
    eco: spare_10_flop/SCE from spare_10_low to net5729
    eco: BRANCHED clocked by clknet_leaf_60_vec_clk
    eco: 8 spares used, 8 nets added, 14 nets of 2.0 touched

The clusters are the nearest ``vec_clk`` clusters to the decision action
registers (``spare_10``, 97 um) and to the response register of bit 3
(``spare_22``, 79 um), which the session checks. Of ``spare_10`` it uses
the flop, the O21AI, the A21OI and the buffer, of ``spare_22`` the NAND2,
the A21OI, one inverter and the O21AI. The AOI of ``spare_22`` keeps its
B1 input tied low, so that it works as a NAND of address bit 0 and
BRANCHED. The flop keeps its own leaf of ``vec_clk`` and its RESET_B tie.

Slacks of the new paths, from the edit session on the global routes and
from the extracted top:

.. list-table::
   :header-rows: 1

   * - Endpoint, func mode
     - Edit session, slow setup / fast hold
     - Extracted, slow setup / fast hold
   * - BRANCHED D pin
     - +0.771 / +0.326 ns
     - +1.207 / +0.284 ns
   * - Response register bit 3
     - +0.865 / +0.429 ns
     - +0.951 / +0.386 ns
   * - Scan into BRANCHED (SCD)
     -
     - +5.007 / +0.254 ns
   * - Scan out of BRANCHED (next flop's SCD)
     -
     - +5.217 / +0.210 ns

The worst setup path into BRANCHED starts at ``u_decision.fails[1]`` and
runs through the decision's threshold compare to the NAND4 and then the
spare A21OI, so the 0.6 ns a hop of the plan's estimate did not arise: the
gates stand 97 um from their sources. The worst setup path into bit 3 is
the old one from the access engine's state register, two gates longer.

The route changed the wires of the 22 nets that the edit touched, the 8
new ones and the 14 nets of 2.0 that gained or lost a pin (four of them
the tie nets of the two clusters). The detailed route left no violation,
and ``check_antennas`` found none, so no bridge was needed.

What failed on the way
----------------------

- The first edit stopped at ``ODB-0370``: the spare gates are dont_touch,
  as 2.0 made them. Each edit now lifts dont_touch from the spare and the
  nets it joins, and puts it back.
- The stitching record escapes the brackets of instance names and the
  database does not, so the first try did not find the flop before the
  stitch in the record. Names are compared without the escapes.
- The flow's final report of the top found a fault, the spare flop on
  chain 17 (``FLW-0942``). The top's scan-chain report now reads the used
  spare list and takes a marked spare flop as an ordinary scan flop.
- The first full sign-off run failed ``electrical``: the scan-enable net of
  the flop after BRANCHED had eight loads, and BRANCHED made nine
  (``rebuffer5734/X``, in shift mode at every corner). The edit now takes
  the scan enable one buffer up, at ``net5729``, where the net has room.
- The same run failed the bench, coverage, mutants, gatesim, power and IR,
  because the reference model did not yet know bit 3: every STATUS read
  with BRANCHED set read 8 more than the model allowed.

Results
-------

.. list-table:: Release 2.0 top and release 2.1 top
   :header-rows: 1

   * - Figure
     - 2.0 top
     - 2.1 top
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (targets 0)
   * - Nets rerouted
     -
     - 22 (target at most 40)
   * - Registers on chain 17
     - 473
     - 474
   * - Setup, worst, sign-off
     - +0.239 ns
     - +0.239 ns
   * - Hold, worst, sign-off
     - +0.082 ns
     - +0.082 ns
   * - Wire length
     - 654,811 um
     - 656,245 um
   * - Timed endpoints
     - 8,365
     - 8,370
