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
- ``signoff run --release`` at both 2.0 levels: see the lines added below
  when they have ended.

The 1.0 layouts
---------------

After the partition's config and the top's chain report changed for 2.0,
``make routed`` rebuilt both 1.0 levels and ``make fmc_top_eco-base``
found their DEF and netlists equal to ``eco/base.sha256`` (four files OK).

CI
--

``make ci`` now covers 2.0 in full and leaves the 1.0 rebuild and the 1.1
ECO to ``make signoff`` (design review, B3). ``.ci/run`` was started on a
clean clone of commit 415ba6a, whose files are those of f880ff2, with an
empty HOME; its time is added below when it has ended. It ran beside the
two ``--release`` runs, so it had fewer cores than CI has.
