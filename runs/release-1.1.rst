Release 1.1
===========

Release 1.1 of Readfield-FMC is commit e9b1d31. It is release 1.0
(commit 63965b4, RTL frozen at ff20eca) with STATUS bit 2, STOPPED, added
as a patch (``eco/stopped.patch``) and a scripted ECO on the routed 1.0 top
(``flow/fmc_top_eco/``), and with corrected reset arcs in the hand-off
Liberty views. This record gives what was run on it, where, for how long,
and what it found. The ECO itself is recorded in ``runs/eco-1.1.rst``.

Clean-clone ``make signoff``
----------------------------

``git clone`` of the repository at commit e9b1d31 into a new folder, with
an empty ``build/`` folder (a plain folder, not a link) and an empty home
folder (``HOME`` set to a new, empty folder), then ``make signoff``. It
started at 04:32 UTC and ended with exit status 0 after 4,170 s (69.5
minutes), at 8 threads for the layout flow:

- both 1.0 levels from the RTL to GDS, their DEF and netlists checked
  against the release 1.0 build (``eco/base.sha256``, four files OK), then
  the patched sources, their synthesis and the ECO stage (9 cells added,
  STOPPED stitched into chain 17);
- ``signoff run signoff/fmc_part.toml``: SIGNOFF PASS, 30 checks passed,
  ``lock`` comparing the locked limits and ``record`` passing;
- ``signoff run signoff/fmc_top.toml`` on the 1.0 top: SIGNOFF PASS, 31
  checks passed;
- ``signoff run signoff/fmc_top_eco.toml`` on the ECO top: SIGNOFF PASS, 32
  checks passed, ``frozen``, ``levels``, ``goals`` and ``record`` among
  them;
- the project's own checks on the 1.0 layouts, each with the cases it must
  fail on: floorplan placed and routed (12, 14, 11 and 13 items, 4 fault
  cases), scan shift and reset simulations of both levels (14, 59, 10 and 8
  items, 4 and 4 fault cases), flat timing (140 items) and the pin map's
  fault cases, clock trees (63 items, 3 fault cases), the mutant proof and
  its failing case, and equivalence of both levels with the broken-gate
  copies failing;
- the same checks on the ECO top (``make eco-checks``): floorplan 13
  items, scan shift 59 items, reset 8 items, flat timing 140 items, clock
  trees 63 items, and equivalence with the patched RTL;
- ``make handoff`` from the ECO top: the read-back passed with every view
  read and its 9 fault cases failing as they must, then the pin map and
  budgets (flat timing 140 items), the flat timing reports and the layer
  densities.

The final DEF and netlists of the 1.0 levels, the ECO top's DEF and
netlist and the resynthesized patched netlist in the clone equal, byte for
byte, those that ``make eco`` built in the main checkout from commit
defb2c7, whose sign-off runs are recorded in ``runs/signoff.csv``. The
lines that report these results are in
``runs/excerpts/release-1.1-make-signoff.txt``.

Release bars
------------

``signoff run signoff/fmc_part.toml --release`` and then ``signoff run
signoff/fmc_top_eco.toml --release``, in the same clone right after its
``make signoff``, on those layouts, with ``lock`` comparing the locked
limits:

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Time
   * - ``fmc_part``
     - SIGNOFF PASS, 30 checks passed (``frozen``, ``rebuilt``, ``levels``
       and ``faults`` not applicable)
     - 300 s
   * - ``fmc_top_eco``
     - SIGNOFF PASS, 32 checks passed (``rebuilt`` and ``faults`` not
       applicable)
     - 812 s

The console reports are ``runs/excerpts/fmc_part-release-1.1.txt`` and
``runs/excerpts/fmc_top_eco-release.txt``. ``signoff/pending`` lists
nothing, so no item was open for the release bars. At the partition, the
release run's DRC left out the kit's extra rules ("a release of over 10,000
cells"), as at release 1.0; the full runs of ``make signoff`` on the same
layouts ran them and passed.

In the same clone, ``make early layout-gate eco-layout-gate``, the parts
of ``make ci`` that ``make signoff`` does not hold, then passed in 367 s
(``--early`` on both placed levels, the layout checks on both routed 1.0
levels, and the layout checks with ``frozen`` on the ECO top).

What is signed off
------------------

The partition and the ECO top, by full sign-off and by the release bars:
timing at every mode and corner, flat timing across both levels with the
partition budgets in all four copies, power and IR drop within the level
shares, DRC, LVS and antennas, equivalence of the final netlists with the
patched RTL and with its resynthesis, the patched bench with coverage and
mutants, the die goals of the frozen outline, and what the ECO keeps of
1.0 (placement, pins, outline and clock tree, with the STOPPED flop the
one sink excepted) with its own goals: 9 cells added, 21 nets rerouted,
none moved, resized or removed. The 1.0 top's own configuration still
gives SIGNOFF PASS on the 1.0 layouts that ``make`` builds.

What stays open
---------------

- The partition's mutant survivor ``fmc_mask_unit.v:26``, for which no
  proof was written (``runs/bench.rst``).
- Metal fill: the block is delivered without it, under the kit's minimum
  density on every metal and Activ; sign-off does not check density.
- The bound of ``fab_rst_n`` to its synchronizer into the vector half
  stands only in the hand-off SDC and the integration notes, because the
  model writer drops exceptions given with ``-to`` (``runs/handoff.rst``).
- STOPPED's testbench checks: no read in ``test=reset_phases`` sees the
  bit set, and the per-read window check passes a set one edge late, which
  only the race check of ``test=bus_rules`` catches.
- The ECO's GDS was not run through the kit's stricter antenna deck.
- The clock trees' insertion-delay bounds are the measured trees plus 10%,
  IR drop is taken from the grid's own pins as ideal sources, and the die
  is 1.234:1.

Test command
------------

``.ci/run`` (which runs ``make ci``) on a clean clone of commit fdeda04,
whose sources and scripts are those of e9b1d31, with an empty build folder
and an empty home folder, passed in 1,608 s (26.8 minutes). It now also
runs the ECO bench with mutants, builds the ECO, judges the ECO top with
the layout checks and ``frozen``, and runs the own checks on it.

After the release
-----------------

A reading of the change after the release wrote three things once that
had been written twice, without changing a layout or a view:

- Commit c84220f: the ECO calls the top's own final step
  (``fmc_top-report``) instead of repeating its flow arguments, the ECO
  top's flat settings are given once for the flat check and the hand-off,
  and the edit session restores each 1.0 cell's and net's own dont_touch
  (none was set in 1.0) instead of clearing it. ``make eco`` then gave the
  ECO top's DEF and netlist byte for byte as before, and ``make eco-flat``
  passed its 140 items.
- Commit 78f5d37: the top's typical SPEF is made once, by the top's install
  step beside slow and fast, where the clock tree check and the hand-off
  views each made their own copy. The SPEF came out byte for byte as those
  copies at both tops, the hand-off Liberty views and SDC of the ECO top
  byte for byte as before, and the clock tree check passed 63 items on
  each top with its fault cases failing and the same figures.

The ECO session still repeats the top's routing layers, layer
adjustments, antenna margin and fill cells from the top's flow settings.
They are the frozen 1.0 settings, and the base record stops the ECO if the
1.0 layouts change, so they were left in place.

``.ci/run`` on a clean clone of commit 78f5d37, after both mends, with an
empty build folder and an empty home folder, passed in 1,486 s.
