seq_ready in scan mode as a metal-only ECO in the routed 3.0 top
================================================================

Release 3.2 mends ``seq_ready`` in scan mode. In 3.0 and 3.1 it was loaded
from the ``vec_rst_n`` synchronizer in both modes, while in scan mode the
registers took the reset from the pin: ``seq_ready`` stayed 1 for two edges
after the registers took the reset and 0 for two edges after they left it.
``make eco-3.2`` runs the edit (``flow/fmc_top_v3_eco2/edit.tcl``, once in
each mode) on the routed 3.0 top, checked against ``releases/3.0.sha256``,
the held route of 3.1's ECO, the flow's final report and GDS with the 3.1
partition, and the top's own install. The figures below come from the
layouts that ``make eco-3.2`` built with the edit script of commit 4e99eb2
and the sign-off runs named in each section.

The testbench
-------------

The testbench had been widened so that scan mode passed with groups lost: a
group counted as dropped when the reset edge lay up to three edges before
its transfer edge, and ``seq_ready`` was expected to change at the fourth
edge in both modes although the reset edge was put at the first in scan
mode. Both now follow the rule of function: a group is dropped only when
the reset takes effect at or after its transfer edge, and in scan mode
``seq_ready`` must change after the first edge that samples the pin, with
no edge of grace. The scan-mode vector reset case (a group offered every
cycle, RUN at 0, resets falling and rising half a period before an edge,
held 6 to 9 cycles or the manual's least length) ends the ``vector_reset``
run; sign-off allows 12 runs a design, which the list already had.

On 3.1's sources the case fails with ``seq_ready 1 after edge k`` at the
reset edge and the one after it, ``seq_ready 0`` for two edges after the
release, and no decision for the groups taken in between.
``run_changes`` in scan mode, which was in the list,
fails too, at the release after the power-on reset (``seq_ready 0 after
edge 35, expected 1``), and so the benches of 3.0's and 3.1's tops, and of
the partitions inside them, fail sign-off (``signoff/pending``).

The mend
--------

The mend first tried loaded ``seq_ready`` from ``vec_rst_n`` in scan mode
alone. On a copy of the sources the case still failed: at the edge that
first samples ``vec_rst_n`` 1 the input registers leave the reset while
``seq_ready`` was 0, and they took the group offered there without a
transfer, which left a decision with no group due (``dec_valid 1 after
edge 112 with no group due``, once per release). The input registers now
take ``seq_valid`` only with ``seq_ready``. In function ``seq_ready`` is 0
only while ``reset_hold`` holds them in reset, so function does not change,
and the patch (``eco/scan_ready.patch``) has those two lines.

The edit
--------

The edit reads, from the 3.0 netlist, ``seq_ready``'s register and its D
net from the synchronizer's second stage, and the one inverter below the
``seq_valid`` port buffer whose output (``_0351_``) reaches the input
registers' logic. It takes the cluster whose MUX2 stands nearest the
register and whose NAND2 stands nearest the inverted net's loads,
``spare_27`` (32 and 83 um). ``scan_mode`` reaches the top's logic only
near the reset control, so its tap (``net4220``, 6 loads) lies 823 um from
the MUX2; the path is constant in both modes and untimed.

.. code-block:: none

    eco: cluster spare_27, its MUX2 32.2 um from seq_ready's register, its NAND2 83.3 um from the nearest load of seq_valid's inverter
    eco: scan_mode taken from net4220, 823.0 um from spare_27_mux2_1
    eco: vec_rst_n taken from net2396, 73.5 um from spare_27_mux2_1
    eco: _1976_/Y cut from _0351_
    eco: seq_valid taken from net2395, 413.2 um from spare_27_nand2_1
    eco: 2 spares used, 1 nets added, 8 nets of 3.0 touched

Before routing the session times every path through the edit's pins and
the worst path of the top at slow and fast in both modes, from the global
routes (``runs/excerpts/fmc_top_v3_eco2-edit.txt``). The worst of the top
is 3.0's, +0.255 ns at ``u_reset.u_fabric_sync.stage[0]`` (the bound of
``fab_rst_n``); ``seq_valid`` through the NAND2 has +1.364 ns of setup and
+0.241 ns of hold. A fault case (``make test-fmc_top_v3_eco2-edit``) sets
the setup floor at 2 ns, and the session then stops before writing a
database.

The route, 3.1's held route, rerouted 9 nets, let go no held net and left
no violation and no antenna. The flow's final timing read func setup
+0.250 ns at slow and hold +0.112 ns at fast.

What is not timed
-----------------

The ``vec_rst_n`` and ``scan_mode`` inputs of the MUX2 are timed in neither
mode: func holds ``scan_mode`` at 0, and in shift mode the scan enable
takes the register's D input out of the path. The scan-mode bypass paths
of 3.0 into the registers' D inputs are untimed for the same reason; the
project times no capture mode.

Sign-off
--------

``fmc_part_v3_eco``, the 3.1 partition's layouts with the bench run inside
the 3.2 top (sources of commit 904af13), passed all 31 checks: setup
+0.347 ns, hold +0.096 ns, 9.541 mW, coverage 100% of lines and 97.5% of
branches, mutants 28 of 30 and 20 of 20, as in 3.1. A first run of it, with
the scan case as two runs of its own, failed the design check (14 bench
runs, at most 12); the case now ends ``vector_reset``.

``fmc_top_v3_eco2`` with ``--record`` passed all 31 checks
(``runs/excerpts/fmc_top_v3_eco2-signoff.txt``): ``frozen`` against the
3.0 top with 0 cells added, removed, moved or resized and 9 nets rerouted
(at most 20), setup +0.260 ns and hold +0.112 ns as in 3.0, 44.173 mW,
IR drop 0.056%, coverage 99.0% and 97.5%, mutants 30 of 30 and 20 of 20,
``equiv`` and ``rtl`` against the 3.2 RTL. A first run without
``--record`` failed only its record check, since ``runs/signoff.csv`` had
no row for the new configuration.

The project's own checks (``make checks-3.2``, 99 s) passed: flat timing
with the 3.1 partition in four places, setup +0.250 ns and hold +0.096 ns,
least budget margin 0.330 ns; clock trees; equivalence of the ECO netlist
with the 3.2 RTL, and its difference from 3.1's top RTL at ``seq_ready``;
floorplan, scan shift, reset simulation and spare checks with the used
cells marked, each with its fault cases. The hand-off (``make handoff``)
keeps 3.0's pin map and budgets row for row, and its views read back at
most 0.030 ns optimistic and 0.092 ns pessimistic, least abstract slack
+0.129 ns.

Sign-off 1.6d still refuses the ``frozen`` check of 3.1's top, whose DEF
is 3.0's (``frozen.start is the final layout itself``); that row of 3.1
stays a ``tool:`` row.
