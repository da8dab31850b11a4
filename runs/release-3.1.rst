Release 3.1
===========

Release 3.1 of Readfield-FMC is commit 3e4b9e0. It is release 3.0 (commit
37c5e5a) with bank status bit 17, DROPPED, added in the partition's metal
and via layers alone, with 22 of 3.0's partition spares
(``runs/eco-3.1.rst``). This record gives what was run on the release
commit in a clean clone. Commits after 3e4b9e0 change records and
documents, and the 3.1 hand-off, which gains the 3.1 partition's abstract
and Liberty beside the top's views; the RTL patch, constraints, flow and
layouts are those of 3e4b9e0.

Sources and records
-------------------

The 3.0 layout record, ``releases/3.0.sha256`` (both levels' DEF,
synthesized and routed netlists, and GDS with their dates zeroed), was
written at commit dab76af from ``main``'s 3.0 build, which the 3.0 release
record shows equal to the 3.0 release clone. ``make release-rebuild
RELEASE=3.0`` names it. The 3.1 sources are ``eco/dropped.patch``, which
make applies to a copy of ``rtl/``, ``model/`` and ``tb/``; those folders
are 3.0's.

Clean-clone make signoff
------------------------

A clone of 3e4b9e0 with an empty build folder and an empty home folder ran
``make signoff`` (15 cores, beside the CI run below for its first 39
minutes). It exited 0 in 6,025 s; an excerpt of its log is
``runs/excerpts/release-3.1-make-signoff.txt``:

.. code-block:: none

    release-3.0-record: every file of releases/3.0.sha256 OK
    signoff: 3.0 exit status 0, 3.1 0

The 3.0 side gave SIGNOFF PASS at ``fmc_part_v3`` (30 checks) and
``fmc_top_v3`` (31), with every own check of 3.0, the proofs, the antenna
deck and 3.0's hand-off. The 3.1 side gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``fmc_part_v3_eco``
     - SIGNOFF PASS, 31 checks
   * - ``fmc_top_v3_eco``
     - SIGNOFF OPEN, 30 checks passed; ``frozen`` and its goals open, as
       listed (``tool:`` row of ``signoff/pending``)
   * - ``make checks-3.1``
     - every check and fault case as expected: the abstract against 3.0's,
       the top against 3.0's, the edit's floors, floorplan and scan,
       scan and reset simulations, spares with review row D4, flat timing,
       clock trees, equivalence
   * - ``make mutants-draw-3.1``
     - 30/30 and 19/20 caught, one mutant of the patch among them, caught
   * - ``make antenna-strict-3.1``
     - 0 markers in 31 rules of the kit's antenna deck on the 3.1 top
   * - ``make power-stream-3.1``, ``power-breakdown-3.1``
     - 23.87 mW a partition and 113.90 mW in all over the stream; +0.037
       mW a partition on the workload against 3.0
   * - ``make handoff-3.1``
     - mask change list PASS (partition: Metal2 to Metal5 and Via1 to Via4;
       top: inside the partitions alone), read-back PASS, pin map equal to
       3.0's row for row

The clone's 3.1 partition and top equal ``main``'s byte for byte: DEF,
routed and synthesized netlists, parasitics, abstract and the three
Liberty views, and both GDS apart from their dates.

Release runs
------------

``signoff run --release`` in the clone, each into a folder of its own
(``runs/excerpts/fmc_part_v3_eco-release.txt``,
``fmc_top_v3_eco-release.txt``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``fmc_part_v3_eco``
     - SIGNOFF PASS, 31 checks (coverage and mutants by the design's own
       bench alone: 100% lines, 97.5% branches, mutants 93.3% and 100%)
   * - ``fmc_top_v3_eco``
     - SIGNOFF FAIL, 30 checks passed; ``frozen`` and the goals on cells
       and rerouted nets failed, since a release takes no open item

The top's ``frozen`` check stops at ``frozen.start is the final layout
itself``: release 3.1 leaves the top's DEF exactly 3.0's, and sign-off
refuses a start equal to the final layout, a byte-equal copy of the 3.0 DEF
included. Its goals on cells and rerouted nets read their figures from that
check. The item stays open with a ``tool:`` row, and ``make
fmc_top_v3_eco-frozen-check`` stands in: the 3.1 top's DEF, routed netlist
and parasitics equal 3.0's byte for byte, and a copy of the DEF with one
cell moved by a site fails it. Every other check of the top passed at the
release bars, so 3.1 is signed off at the partition and not at the top.

The refusal was tried again with sign-off 1.6d on 2026-12-26, on the 3.1
top that ``make eco-3.2`` built with the edit script of commit 4e99eb2
(``signoff run signoff/fmc_top_v3_eco.toml --only frozen``, 2 s twice
that day): the check stops at the same line, and the ``tool:`` row stands.

CI
--

``.ci/run`` on a clean clone of 3e4b9e0 with an empty home folder passed
in 2,307 s, beside the release run's layouts and sign-off runs, and on a
clean clone of cef8a0f, whose CI is the same, in 1,706 s, beside a
``make handoff`` of 12 minutes on ``main`` (review row D1), and on a
clean clone of 961fb14 (the pin-map fault cases sharing one define) in
1,652 s with nothing else running: under the
30-minute aim, which 3.0 had missed by 80 s alone. It
ran 3.1's bench at both levels, both 3.0 levels to GDS with their layout
gates and early runs, the ECO with the layout gates of both 3.1
configurations, the own checks of 3.0, 3.1's hand-off read-back, and the
proofs and the own checks of 3.1 beside the rest.
