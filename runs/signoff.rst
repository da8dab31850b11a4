Full sign-off of both levels
============================

First outline
-------------

``signoff run signoff/fmc_part.toml --record`` and then
``signoff run signoff/fmc_top.toml --record``, on the layouts built by
``make routed`` from the sources of commit 453b2cc. Both gave SIGNOFF PASS:
the partition 29 checks passed (frozen, rebuilt, levels and faults not
applicable), the top 30 (levels passed on the partition's run). The
partition run took 8 minutes, the top 10, most of it the DRC deck.
The console reports of these runs, with the items of power, IR drop and
slack, were committed in ``runs/excerpts`` at commit eb04364, and later
replaced by those of the frozen outline.

An earlier pair of full runs on the layouts of commit 8ca34ee failed only
``record`` (no ``runs/signoff.csv`` yet) and, at the top, ``levels`` (the
partition's run had failed ``record``); every other check passed there too.

What these runs rest on, and what they leave out:

- The top is timed through the partitions' Liberty views; flat timing across
  both levels is the project's own check (``runs/flat-timing.rst``).
- Power comes from the workload run without cell delays, so glitch power is
  left out; each partition counts with its own run's 10.44 mW.
- Static IR drop takes the grid's own supply pins as ideal sources (27
  TopMetal1 shapes a partition, 120 TopMetal2 shapes at the top). The plan
  places no bumps or pads, so no package sources were given; the drop with
  real sources would be higher.
- DRC and LVS treat the SRAMs as the kit's black boxes, and the top treats
  the partition as the black box that passed at its own level; DRC density
  was not checked by the command.

Frozen outline
--------------

After the outline was resized (``runs/fmc_part-outline.rst``), the same two
runs with ``--record`` on the layouts of commit ff20eca, made in a second
checkout of the repository, gave SIGNOFF PASS at both levels: the partition
28 checks passed and the top 29, with ``lock`` not applicable there because
that checkout has no copy of the locked limits beside it to compare. The
recorded figures replaced the first outline's in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - fmc_part
     - fmc_top
   * - setup slack, slow corner
     - +0.465 ns
     - +0.217 ns
   * - hold slack, fast corner
     - +0.083 ns
     - +0.090 ns
   * - power on the workload, typical corner
     - 10.33 mW
     - 47.18 mW
   * - static IR drop, worst net
     - 0.035%
     - 0.059%
   * - die
     - 1268 x 880 um
     - 2636 x 2136 um

The same runs without ``--record`` in the main checkout, on layouts rebuilt
there by ``make routed`` from commit c72069b (the same sources as ff20eca
for every level), gave SIGNOFF PASS at both levels: the partition 30 checks
passed and the top 31, with ``lock`` comparing the locked limits, ``record``
finding every figure within 2% of ``runs/signoff.csv`` and ``levels``
passing on the partition's run. ``make check-floorplan check-flat
test-checks`` passed on the same layouts. The console reports of these
confirming runs stood in ``runs/excerpts`` until the runs of the next
section replaced them.

``make signoff`` from a clean clone of commit fd7b1b3, with an empty home
folder, rebuilt both levels to GDS, ran both full sign-off runs and the
project's own checks (floorplan placed and routed with their fault cases,
scan shift and four-state reset simulations, flat timing, equivalence) and
ended with exit status 0 in 27.6 minutes: SIGNOFF PASS for ``fmc_part`` (29
checks passed) and ``fmc_top`` (30), with ``lock`` not applicable because
no copy of the locked limits lay beside that clone.

Locked limits with the die goals and the ``seq_ready`` budget
-------------------------------------------------------------

The locked limits were copied again. They add a ``die_area_um2`` goal at
each level that holds the frozen outline (``fmc_top`` 5,630,000 to
5,631,000 um2, ``fmc_part`` 1,115,500 to 1,116,200 um2) and an output
budget of 2.5 ns on ``seq_ready`` in ``func``. The constraints already
held ``seq_ready`` to that budget, so neither the layouts nor the SDC
changed for it.

``signoff run signoff/fmc_part.toml --record`` and then ``signoff run
signoff/fmc_top.toml --record``, in the main checkout, on the layouts that
``make routed`` rebuilt from commit 9414060 in a build folder that started
empty (4.4 minutes for both levels at 8 threads), gave SIGNOFF PASS at both
levels: the partition 29 checks passed in 10.8 minutes and the top 30 in
13.8 minutes, ``lock`` comparing the new limits, ``goals`` passing the die
goals (partition 1,115,840 um2, top 5,630,496 um2) and ``levels`` passing
on the partition's run. Every recorded figure equalled the one already in
``runs/signoff.csv``, which the runs rewrote unchanged, so the layouts
rebuilt on this machine time as those of ff20eca did. The console reports
are ``runs/excerpts/fmc_part-signoff.txt`` and
``runs/excerpts/fmc_top-signoff.txt``.

Mutants in these runs: partition 28 of 30 of all draws (93.3%) and 20 of
20 of the control draws, survivors ``fmc_clock_gate.v:8`` and
``fmc_mask_unit.v:26`` (``runs/bench.rst``); top 30 of 30 and 20 of 20, no
survivor. Coverage: partition 100% of lines and branches, top 99.0% and
98.2%.

Worst slack of each clock in each mode and corner, from these runs'
timing reports (``runs/excerpts/clock-slack.md``, written by
``runs/clock_slack.py``). The top's ``path delay`` group holds the paths
under ``set_max_delay``: the crossings between the clocks and the reset
inputs, with no hold check.

.. list-table:: Worst slack in ns, sign-off runs on the layouts of 9414060
   :header-rows: 1

   * - Level, clock
     - func slow setup
     - func slow hold
     - func fast setup
     - func fast hold
     - shift slow setup
     - shift slow hold
     - shift fast setup
     - shift fast hold
   * - ``fmc_part``, ``vec_clk``
     - +0.465
     - +0.254
     - +1.644
     - +0.083
     - +14.215
     - +0.254
     - +15.394
     - +0.083
   * - ``fmc_top``, ``vec_clk``
     - +0.564
     - +0.325
     - +2.571
     - +0.102
     - +11.344
     - +0.325
     - +13.406
     - +0.102
   * - ``fmc_top``, ``fab_clk``
     - +2.599
     - +0.664
     - +3.846
     - +0.090
     - +9.347
     - +0.664
     - +12.450
     - +0.090
   * - ``fmc_top``, path delay
     - +0.217
     -
     - +0.829
     -
     - +4.039
     -
     - +5.376
     -
