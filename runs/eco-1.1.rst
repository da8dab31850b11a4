STOPPED as an ECO on the routed 1.0 top
=======================================

Release 1.1 adds STATUS bit 2, STOPPED, by an ECO on the routed top of
release 1.0. ``make eco`` builds both 1.0 layouts, checks that their DEF
and netlists equal the release build (``eco/base.sha256``, written by
``make eco-base-record`` from a build of commit 63965b4 in a folder that
started empty), and then runs two sessions on the 1.0 top database
(``flow/fmc_top_eco/edit.tcl`` and ``route.tcl``). The flow's final step and
the 1.0 top's own install steps then write the netlist, DEF, GDS,
parasitics, timing reports and picture in ``build/fmc_top_eco/``. The
figures below come from the layouts that ``make eco`` built from commit
defb2c7, the sign-off runs recorded in ``runs/signoff.csv`` and
``runs/excerpts/fmc_top_eco-signoff.txt``, and ``make eco-checks``.

The edit
--------

The first version of the edit found its 1.0 sources by register name and
by structure: the D inputs of ``u_decision.decision_action[1:0]``, RUN and
restart of the last group stage, the reset-or-CLEAR input of the OR gate
that enables the counters' clock gate, and the two inputs of the NAND that
reads DRAINED besides DRAINED itself (the control-read decode and address
bit 0). Equivalence with the resynthesized patched RTL passed on the first
routed result, 1,036 registers' next states proved.

The session reported the choices it made::

    eco: STOPPED stitched into chain 17 after u_decision.decision_action\[0\]$_SDFF_PP0_, before u_decision.failing$_DFF_P_
    eco: STOPPED clocked by clknet_leaf_33_vec_clk, 2 sinks before it, 34.848 um away
    eco: 9 cells added, 11 nets of 1.0 touched
    eco: added u_decision.stopped$_DFF_P_ sg13g2_sdfrbpq_1 1525.44 1016.82
    eco: added u_access.stopped_read_and sg13g2_and3_1 1882.08 1031.94

The nearest leaf of ``vec_clk`` had two sinks, so the flop hangs on it and
no leaf buffer is added. The other branch, a new leaf buffer where the
nearest leaf is full, ran once on a scratch copy of the edit session with
the leaf's limit lowered to two sinks: it hung a new buffer of the leaf's
kind on the leaf's parent net (``clknet_13_2__f_vec_clk``) and the flop on
that buffer, 10 cells in all. That copy was not routed or signed off. The reset-or-CLEAR net that the counters use
already had eight loads, so the new NOR takes the copy one buffer earlier
(four loads). The repair found nothing to do on the new nets, with every
1.0 cell and net held. The detailed route closed three Metal2 shorts in its
second pass, and ``check_antennas`` found no violation on the routed wires.

Antenna repair on the global routes
-----------------------------------

The first routed result changed the wires of 40 nets of 1.0, where 11 had
gained or lost a pin. The repair of antennas after the incremental global
route had judged the global routes of every net, found 28 violations and
put jumpers on 28 nets that meet the rule as routed, whose wires the router
then redrew. The repair now runs only when ``check_antennas`` finds a
violation where wires stand, and the routing session repeats repair and
routing while one remains. The next result changed 12 nets of 1.0: the 11
touched ones and one neighbour (``u_decision.decision_label[4]``) that the
router moved aside. Sign-off counts 21 nets rerouted, these 12 and the 9
new nets.

Stitching record
----------------

The first scan shift simulation of the ECO top compared the traced chains
with the 1.0 stitching record. The edit session now writes the record
again with STOPPED after ``decision_action[0]``, and chain 17 traced,
matched the record and shifted with 473 flops.

Results
-------

.. list-table:: Release 1.0 top and ECO top
   :header-rows: 1

   * - Figure
     - 1.0 top
     - ECO top
   * - Sign-off
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks (frozen and the ECO goals among them)
   * - Cells added, removed, resized, moved
     -
     - 9, 0, 0, 0 (targets at most 16, 0, 0, 0)
   * - Nets rerouted
     -
     - 21 (target at most 40)
   * - Registers, on chains 16 and 17
     - 1,035; 473 and 472
     - 1,036; 473 and 473
   * - ``vec_clk`` setup, func slow
     - +0.564 ns
     - +0.450 ns, the STOPPED set path
   * - Path delay group, func slow
     - +0.217 ns
     - +0.217 ns
   * - Hold, all modes and corners
     - +0.090 ns
     - +0.090 ns
   * - Flat timing, setup and hold
     - +0.207 / +0.044 ns
     - +0.207 / +0.044 ns
   * - Clock tree, top ``vec_clk`` at fast, max
     - 1.270 ns
     - 1.271 ns
   * - Power, typical, with the four partitions
     - 47.18 mW
     - 47.19 mW
   * - Wire length
     - 639,526 um
     - 640,495 um

The new worst ``vec_clk`` path of the top runs from the policy table's word
A register through the decision's threshold and continue compare to the D
input of ``decision_action[1]``, and then through the AND, AOI and NOR of
the set logic to STOPPED (8.285 ns arrival, +0.450 ns). The read path from
STOPPED through the buffer, AND3 and OR to the response register has over
4 ns of slack. Every other figure of the sign-off run equals that of the
1.0 top, or differs in the last digit.

Own checks on the ECO top (``make eco-checks``): floorplan and scan
targets 13 items, scan shift of all 19 chains 59 items, the reset
simulation 8 items, flat timing 140 items and clock trees 63 items, all
passed, and the equivalence checker proved the final netlist equal to the
patched RTL. The hand-off
read-back from the ECO top passed with its nine fault cases failing as
they must (``runs/handoff.rst``).

Not checked here: the ECO's GDS against the kit's stricter antenna deck
(the partition edges' diodes are those of 1.0), and metal fill, which the
block still lacks.
