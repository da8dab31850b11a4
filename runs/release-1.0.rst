Release 1.0
===========

Release 1.0 of Readfield-FMC is commit 63965b4. Its RTL is the frozen RTL
of commit ff20eca and its layouts are the frozen outline's. This record
gives what was run on it, where, for how long, and what it found.

Clean-clone ``make signoff``
----------------------------

``git clone`` of the repository at commit 63965b4 into a new folder, with
an empty ``build/`` folder (a plain folder, not a link) and an empty home
folder (``HOME`` set to a new, empty folder), then ``make signoff``. It
started at 22:37 UTC and ended with exit status 0 after 2,956 s (49.3
minutes), at 8 threads for the layout flow:

- both levels from the RTL to GDS (``make routed``, about 4 minutes);
- ``signoff run signoff/fmc_part.toml``: SIGNOFF PASS, 29 checks passed,
  ``record`` passing with every figure within 2% of ``runs/signoff.csv``;
- ``signoff run signoff/fmc_top.toml``: SIGNOFF PASS, 30 checks passed,
  ``levels`` passing on that partition run and ``record`` passing;
- the project's own checks, each with the cases it must fail on:
  floorplan placed and routed (12, 14, 11 and 13 items, 4 fault cases),
  scan shift and four-state reset simulations of both levels (14, 59, 10
  and 8 items; 4 and 4 fault cases), flat timing with budgets (140 items)
  and the pin map's fault cases, clock trees (63 items, 3 fault cases),
  the mutant proof and its failing case, equivalence of both levels with
  the broken-gate copies failing, and the hand-off read-back (every view
  read, 6 fault cases);
- ``make handoff``: the views, the pin map and budgets, the flat timing
  reports and the layer densities, all in ``build/handoff/``.

``lock`` was not applicable in the clone, because no copy of the locked
limits lies beside it to compare; the runs in the main checkout below
compared them.

The lines that report these results are in
``runs/excerpts/release-1.0-make-signoff.txt``. In the same clone,
``make early layout-gate``, the two parts of ``make ci`` that ``make
signoff`` does not hold, then passed in 231 s (``--early`` on both placed
levels and the layout checks on both routed ones).

The final DEF and netlists of both levels in the clone equal, byte for
byte, those that ``make routed`` built in the main checkout from commit
9414060 in an empty build folder. The figures of the clone's own checks
(flat timing, clock trees, the read-back table, the pin map's least
margins, the densities) are those already recorded in ``runs/``.

Release bars
------------

``signoff run signoff/fmc_part.toml --release`` and then ``signoff run
signoff/fmc_top.toml --release``, in the main checkout at commit 63965b4
on those same layouts, with ``lock`` comparing the locked limits:

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Time
   * - ``fmc_part``
     - SIGNOFF PASS, 30 checks passed (``frozen``, ``rebuilt``, ``levels``
       and ``faults`` not applicable)
     - 276 s
   * - ``fmc_top``
     - SIGNOFF PASS, 31 checks passed (``frozen``, ``rebuilt`` and
       ``faults`` not applicable)
     - 714 s

The console reports are ``runs/excerpts/fmc_part-release.txt`` and
``runs/excerpts/fmc_top-release.txt``. ``signoff/pending`` lists nothing,
so no item was open for the release bars. At the partition, the release
run's DRC left out the kit's extra rules ("a release of over 10,000
cells"); the full runs with ``--record`` on the same layouts ran them and
passed (``runs/signoff.rst``).

What is signed off
------------------

Both levels, by full sign-off and by the release bars, with the targets
of the README's table met: timing at every mode and corner, flat timing
across both levels with the partition budgets in all four copies, power
and IR drop within the level shares, DRC, LVS and antennas, equivalence
of the final netlists to the RTL, the bench with coverage and mutants,
and the die goals of the frozen outline.

What stays open
---------------

- The partition's mutant survivor ``fmc_mask_unit.v:26`` (mask SRAM
  enable in reset), which no port that the top drives can show and for
  which no proof was written (``runs/bench.rst``). The other survivor,
  ``fmc_clock_gate.v:8``, is proved to change no output.
- Metal fill: the block is delivered without it, under the kit's minimum
  density on every metal and Activ (``doc/integration.rst``, section
  Metal fill and density); sign-off does not check density.
- The Liberty view's spurious ``fab_rst_n`` arcs against ``vec_clk`` and
  missing ``vec_rst_n`` arc, and the typical Liberty view not timed back
  (``runs/handoff.rst``).
- The clock trees' insertion-delay bounds are the measured trees plus 10%.
- IR drop from the grid's own pins as ideal sources, not bumps or pads.
- The die is 1.234:1, 1.3% under the 1.25:1 asked for.

Test command
------------

``.ci/run`` (which runs ``make ci``) on a clean clone of commit e12dd89,
whose sources and layout settings are those of 63965b4, with an empty
build folder and an empty home folder, passed in 1,028 s.

After the release
-----------------

Commits 566dc13 and 60f01b5 write shared code once: one timing-view script
for both levels, and one loading of the flat block, one session runner and
one set of read-back status procedures for the flat timing check, the
clock tree check and the hand-off read-back. ``make routed`` and then
``make flat clock handoff-check`` on the main checkout's layouts after
them gave the partition's three Liberty views and the three hand-off
Liberty views byte for byte as before, the same 140 flat items (every
``items.txt`` unchanged), the same clock tree figures (63 items) and the
same read-back table, and every fault case failed as before. With a timer
that cannot start, both checks failed every session. The layouts do not
depend on these scripts, so the release figures hold for the later
commits.

``.ci/run`` on a clean clone of commit f6d18c0, after those commits, with
an empty build folder and an empty home folder, passed in 963 s.
