Release 2.0: what has been run so far
=====================================

Release 2.0 is not released: no release commit is named, and ``make
signoff`` has not been run from a clean clone. This record says what was
run on the way, where and for how long.

Sign-off
--------

- ``signoff run signoff/fmc_part_v2.toml --record``: SIGNOFF PASS, 29
  checks; ``signoff run signoff/fmc_top_v2.toml --record``: SIGNOFF PASS,
  30 checks, ``levels`` reading the partition's run. Both on the layouts
  that make built from commit c7bb564, in the working build folder. Runs
  before them on earlier 2.0 layouts failed only ``record``, which has no
  row until a run is recorded.
- ``signoff run --release`` at both 2.0 levels, on the same layouts, one
  after the other at 3 cores each beside the CI run below: SIGNOFF PASS at
  ``fmc_part_v2`` (30 checks) and at ``fmc_top_v2`` (31 checks), nothing
  open (``runs/excerpts/fmc_part_v2-release.txt``,
  ``runs/excerpts/fmc_top_v2-release.txt``).

The 1.0 layouts
---------------

After the partition's config and the top's chain report changed for 2.0,
``make routed`` rebuilt both 1.0 levels and ``make fmc_top_eco-base``
found their DEF and netlists equal to ``eco/base.sha256`` (four files OK).

CI
--

``make ci`` now covers 2.0 in full and leaves the 1.0 rebuild and the 1.1
ECO to ``make signoff`` (design review, B3). ``.ci/run`` on a clean clone
of commit 415ba6a with an empty HOME stopped after 968 s at the 2.0 scan
check, which read the chain lengths from the 1.0 build that CI no longer
makes; commit d40d8ea reads them from a committed record. ``.ci/run`` was
then started on a clean clone of d40d8ea with an empty HOME, beside the
end of the ``--release`` runs for its first seven minutes, and passed:
exit 0 in 1,367 s (22.8 minutes), within the 30-minute aim, against 1,486
to 1,608 s for release 1.1's CI, which built 1.0 and the ECO instead.
