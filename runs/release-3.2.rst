Release 3.2
===========

Release 3.2 of Readfield-FMC is commit e2cd0f3. It is release 3.1 with
``seq_ready`` loaded from ``vec_rst_n`` in scan mode and the input registers
taking ``seq_valid`` only with ``seq_ready``, made in the 3.0 top's metal
and via layers with two spare cells, around the 3.1 partition
(``runs/eco-3.2.rst``). This record gives what was run on the release commit
in a clean clone. The commits after it change records, the added bench
``fmc_flags_tb`` (aefd818: every channel probed, counts read at 65532),
which catches four survivors of the top's second mutant draw, the proof of
the fifth (76f4922), and the order of CI's steps (531351f); the RTL
patches, constraints, flow and layouts are those of e2cd0f3.

Clean-clone make signoff
------------------------

A clone of e2cd0f3 with an empty build folder ran ``make signoff`` (15
cores, beside the CI run below for its first 43 minutes). It exited 0 in
6,672 s (1:51:12); an excerpt of its log is
``runs/excerpts/release-3.2-make-signoff.txt``. The 3.0 layouts equalled
``releases/3.0.sha256`` file by file.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``fmc_part_v3``, ``fmc_top_v3``
     - SIGNOFF OPEN, 25 checks passed each; bench, coverage, mutants and
       gatesim open, and the top's levels, as listed in ``signoff/pending``:
       3.0's top fails the testbench's restored scan-mode checks
   * - ``fmc_part_v3_eco``
     - SIGNOFF PASS, 30 checks (lock not applicable in a clone outside the
       project's folder; it passes in the project's own)
   * - ``fmc_top_v3_eco2``
     - SIGNOFF PASS, 31 checks, ``frozen`` against the 3.0 top among them
   * - ``fmc_top_v3_eco`` on its layout (``layout-gate-3.1``)
     - 9 checks passed, ``frozen`` open on its ``tool:`` row
   * - ``make checks-3.1``, ``make checks-3.2``
     - every check and fault case as expected, the bench's scan-mode case
       failing on 3.1's sources and passing on 3.2's among them
   * - ``make mutants-draw-3.2``
     - partition 30/30 and 17/20; top 26/30 and 18/20 (survivors below)
   * - ``make antenna-strict-3.2``
     - 0 markers in 31 rules of the kit's antenna deck on the 3.2 top
   * - ``make power-stream-3.2``, ``power-breakdown-3.2``
     - 23.87 mW a partition and 113.90 mW in all over the stream; on the
       workload 9.541 mW a partition (+0.037 against 3.0) and 44.173 mW in
       all (+0.148)
   * - ``make handoff-3.2``
     - mask change list PASS (partition: metal and vias, 8 layers; top:
       metal and vias, 10 layers, Metal2 to TopMetal1), read-back PASS, pin
       map and budgets equal to 3.0's row for row

The clone's 3.2 top (DEF, routed and synthesized netlists, parasitics, GDS
apart from its dates) and 3.1 partition equal ``main``'s byte for byte.

Release runs
------------

``signoff run --release`` in the clone, each into a folder of its own
(``runs/excerpts/fmc_part_v3_eco-release-3.2.txt``,
``fmc_top_v3_eco2-release-3.2.txt``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``fmc_part_v3_eco``
     - SIGNOFF PASS, 30 checks (coverage 100% of lines and 97.5% of
       branches, mutants 93.3% and 100%, by the design's own bench alone)
   * - ``fmc_top_v3_eco2``
     - SIGNOFF PASS, 31 checks (coverage 99.0% and 97.5%, mutants 100% and
       100%)

The lock check is not applicable in the clone, which lies outside the
project's folder; run in the project's own folder on main, it passed for
both configurations. Release 3.2 is signed off at both levels.

Second mutant draws
-------------------

The partition's draw (seed 1) left survivor 101 in the control logic
(``fmc_capture_bank.v:23``, ``access_select`` stuck at 1), a mutant of 3.0
whose proof that it changes no output runs in ``make proofs``. Its control
figure, 17 of 20, lies above the bar of 14; 3.1's draw had 19 of 20, with
the same RTL and the earlier bench.

The top's draw (seed 1), run for the first time since the top's RTL
changed, left five survivors: four in the partitions' channel logic, each in
one channel instance (a mask flag's reset and CLEAR terms, bit 6 of the
upper count in the saturation test, and bit 42 of the lanes' addresses in
the first-fail address), and one in the slave (survivor 93,
``state == STATE_WAIT`` stuck at 1 in ``answered``). The added bench of
aefd818 catches the four; the draw run again with it reports survivor 93
alone. That mutant reloads ``ahb_hrdata`` with the response while the
acknowledge is still seen high after a transfer. Commit 76f4922 proves
(``make proofs``, ``checks/mutant_proofs/slave_miter.sv``) that it
changes no output of the slave where a master takes it, with the vector
side held to the four-phase handshake; compared at every cycle, the read
data does differ after a transfer that a vector reset ended with ERROR,
when an acknowledge is seen late. A fault case (``answered`` without the
acknowledge) fails that proof, as it must.

At commit 2069a18 the mask and capture proofs were moved onto the run and
verdict functions that the channel and slave proofs share
(``checks/mutant_proofs/verdict.sh``), with no check changed. ``make
proofs`` passed there in 7 min 15 s: the four proofs, and the six fault
cases, each failing on its assertion, the mask and capture cases with
their bus read and pin replay. Given a wrong assertion text, the slave
and mask cases exit 1.

CI
--

``.ci/run`` on clean clones with an empty home folder passed each time:

.. list-table::
   :header-rows: 1

   * - Commit
     - Time
     - Beside it
   * - e2cd0f3 (release)
     - 2,593 s
     - the release run's layouts and sign-off runs
   * - aefd818
     - 2,683 s
     - nothing; 3.2's hand-off read-back took the last 16 minutes alone
   * - 1b3f34a (read-back beside the layout gates)
     - 2,092 s
     - nothing; the 3.2 bench and mutants took the first eight minutes alone
   * - 0f93a0e (bench beside the layouts)
     - 1,573 s
     - nothing
   * - b2a66a5 (documents)
     - 1,423 s
     - nothing
   * - c48aa96 (proofs on the shared verdict functions)
     - 1,459 s
     - nothing

The last is under the 30-minute aim (review row D1). A run on 531351f was
stopped, since proofs run by hand on main shared the machine with it.
