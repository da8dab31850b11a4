Release 2.0
===========

Release 2.0 of Readfield-FMC is commit dec16c3. It is release 1.1's
function (the patched sources of ``eco/stopped.patch``), outline, pin map,
budgets, clocks, modes, limits and targets, laid out afresh at both levels
with clusters of spare cells (run record Release 2.0: both levels laid out
afresh with spare clusters). This record gives what was run on the release
commit, where, for how long, and what it found. Commits after dec16c3
change records and documents only.

Clean-clone ``make signoff``
----------------------------

``git clone`` of the repository at commit dec16c3 into a new folder, with
``build/`` a link to a new, empty cache folder and an empty home folder
(``HOME`` set to a new, empty folder), then ``make signoff``. It started at
16:08 UTC and ended with exit status 0 after 7,657 s (127.6 minutes), at 8
threads for the layout flow. The layout steps of all five layouts took
about 15 minutes; the five full sign-off runs (6 to 13 minutes each), the
own checks and the two hand-offs with their density runs took the rest.
In that run:

- both 1.0 levels from the RTL to GDS, their DEF and netlists checked
  against the release 1.0 build (``eco/base.sha256``, four files OK), then
  the patched sources, their synthesis and the 1.1 ECO (9 cells added,
  STOPPED stitched into chain 17);
- both 2.0 levels from the RTL (the top from the patched sources) to GDS,
  with 36 clusters (432 cells) in the partition and 44 (528 cells) in the
  top;
- ``signoff run`` in full at all five configurations, each SIGNOFF PASS:
  ``fmc_part`` 30 checks, ``fmc_top`` 31, ``fmc_top_eco`` 32,
  ``fmc_part_v2`` 30 and ``fmc_top_v2`` 31, ``lock`` comparing the locked
  limits and ``record`` passing in each;
- the project's own checks on the 1.0 layouts and the ECO top, as in
  release 1.1's record (floorplan, scan and reset simulations, flat timing,
  clock trees, the mutant proof, equivalence, each with its fault cases);
- the record of released chain lengths regenerated from the 1.0 and 1.1
  stitching records and found equal to the committed one
  (``check-scan-lengths-record``);
- ``--early`` on both placed 2.0 levels and every own check on them
  (``make v2-checks``): floorplan placed and routed (12, 14, 11 and 13
  items), the spare check placed and routed (7 items each level, each
  time) and its fault cases (one cluster removed, one input left open:
  both levels failed as they must), scan shift (16 and 61 items) and reset
  (10 and 8 items), flat timing (140 items), clock trees (63 items) and
  equivalence of both levels;
- ``make handoff`` (2.0): the read-back passed with every view read, at
  most 0.016 ns optimistic and 0.026 ns pessimistic over 105 group checks,
  least abstract slack +0.078 ns, its 9 fault cases failing as they must;
  then the pin map and budgets, the flat timing reports, the layer
  densities and the spare lists;
- ``make handoff-1.1``: the 1.1 views, their read-back (0.027 ns
  optimistic, 0.080 ns pessimistic, least slack +0.090 ns, as released)
  with its 9 fault cases, pin map, timing reports and densities.

The 2.0 DEF and netlists that the clone built equal, byte for byte, those
that make built in the main checkout from commit c7bb564, on which the
earlier sign-off runs of ``runs/signoff.csv`` were recorded; the GDS files
differ only in their library and structure dates (compared with
``flow/common/gds_same.py``'s rule: the dates of BGNLIB and BGNSTR left
out). The 2.0 hand-off's pin map, densities, SDC, read-back record and the
clock and flat timing figures equal those of the main checkout, run times
aside, and so do the five sign-off runs' slack and power figures. The
lines that report results are in
``runs/excerpts/release-2.0-make-signoff.txt``.

Release bars
------------

``signoff run signoff/fmc_part_v2.toml --release`` and then ``signoff run
signoff/fmc_top_v2.toml --release``, in the same clone right after its
``make signoff``, on those layouts, with ``lock`` comparing the locked
limits:

- ``fmc_part_v2``: SIGNOFF PASS, 30 checks passed, nothing open
  (``runs/excerpts/fmc_part_v2-release.txt``);
- ``fmc_top_v2``: SIGNOFF PASS, 31 checks passed, nothing open
  (``runs/excerpts/fmc_top_v2-release.txt``).

The same two runs had passed before, on the layouts of commit c7bb564 in
the main checkout.

CI
--

``make ci`` covers 2.0 in full and leaves the 1.0 rebuild and the 1.1 ECO
to ``make signoff`` (design review, B3). ``.ci/run`` on a clean clone of
commit 415ba6a with an empty HOME stopped after 968 s at the 2.0 scan
check, which read the chain lengths from the 1.0 build that CI no longer
makes; commit d40d8ea reads them from a committed record. ``.ci/run`` on a
clean clone of d40d8ea with an empty HOME passed in 1,367 s (22.8
minutes), beside the end of two ``--release`` runs for its first seven
minutes, and CI on the release commit dec16c3 passed in 1,408 s (23.5
minutes), within the 30-minute aim, against 1,486 to 1,608 s for release
1.1's CI, which built 1.0 and the ECO instead. After the release records
were written, ``.ci/run`` on a clean clone of commit 35904ab with an empty
HOME passed in 1,362 s.

Open at release
---------------

Release 2.0 meets every limit and target. The figures below 1.1's, with
what was traced of their causes, are listed in the run record Release
2.0: both levels laid out afresh with spare clusters and in the README,
with the items left open from earlier releases.
