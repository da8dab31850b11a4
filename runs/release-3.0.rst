Release 3.0
===========

Release 3.0 of Readfield-FMC is commit 37c5e5a. It is release 2.1's
function laid out afresh at both levels (``fmc_part_v3``, ``fmc_top_v3``)
with 2.0's outline, pin map, budgets, clocks, modes, limits and spare
clusters, at 9.504 mW a partition and 44.025 mW in all on the held
workload. This record gives what was run towards it and on the release
commit. Commits after 37c5e5a change records and documents, the CI target
(the proofs run beside the rest, 574c711) and the two added benches (their
shared harness moved to one include file); the RTL, constraints, flow and
layouts are those of 37c5e5a.

Sources and records
-------------------

The 2.1 top's layout record, ``releases/2.1.sha256`` (its DEF, routed and
synthesized netlists, and GDS digested with its dates zeroed), was written
at commit 415d50a from ``main``'s 2.1 build, whose four files equal those of
the 2.1 release clone. 1.0's and 2.0's records moved from ``eco/`` beside
it. At commit 0ee562f the STOPPED and BRANCHED patches were folded into
``rtl/``, ``model/`` and ``tb/``: ``signoff run --only lock`` failed on 9 of
12 held files before it and passed after it, and the folded files equal the
sources that make built for 2.1.

Rebuild of 2.0 and 2.1
----------------------

``make release-rebuild RELEASE=2.1`` made a worktree of 36df11e and ran
its own ``make v2-eco`` there (on 8 threads, confined to 4 cores), in 353 s::

    commit 36df11e5888bc47e103abedcf60749ae8359f440
    target v2-eco
    make exit status 0
    record 2.0.sha256: fmc_part_v2 def/v OK, fmc_top_v2 def/v OK
    record 2.1.sha256: fmc_top_v2_eco final def, v, gds OK; synth v OK

``make test-release-record RELEASE=2.1`` then saw the comparison fail on a
copy of the record with one digest changed. 1.0, 1.1 and 2.0 have not been
rebuilt this way; their targets were only listed with ``make -n``.

Sign-off of the 3.0 levels
--------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Layout built at
     - Verdict
     - Figures
   * - ``fmc_part_v3``
     - c65ee7d (the same files again at e317ca6)
     - SIGNOFF PASS, 29 checks, ``--record``
     - 9.504 mW, setup +0.490, hold +0.096 ns
   * - ``fmc_top_v3``
     - e317ca6 (top layout T13 of the layout record)
     - SIGNOFF PASS, 30 checks, ``--record``
     - 44.025 mW, setup +0.260, hold +0.112 ns

The top's earlier layout, built at c48c4d3, had been SIGNOFF OPEN with the
setup goal listed (+0.151 ns); the layout record gives the four layouts
that closed it. Both runs above included the benches of 711779b, with the
added bench ``fmc_survivors_tb``.

Every own check passed on those layouts (``make checks``: floorplan, the
floorplan check's fault cases, scan shift through every chain and reset
from X with their fault cases, flat timing, clock trees, equivalence, the
spare check with its eight fault cases a level, its records of the top's
misses written again for the new layout), and so did ``make proofs`` on
the 3.0 RTL with the third proof. Flat timing over both levels, in both
modes at slow and fast with every copy placed (review row P4):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0
     - 3.0
   * - Flat setup, func, slow
     - +0.210 ns
     - +0.250 ns (``fab_rst_n`` to its synchronizer)
   * - Flat hold, func, fast
     - +0.056 ns
     - +0.090 ns
   * - Least partition budget margin, four copies
     - 0.269 ns
     - 0.330 ns (``cmp-in``, NW copy, func, slow)
   * - Copies' mean ``vec_clk`` arrival, slow
     - 2.33 to 2.37 ns
     - 2.76 to 2.81 ns, spread 0.049 ns

``make handoff`` built the views and read them back: at most 0.030 ns
optimistic and 0.092 ns pessimistic over 105 group checks, least abstract
slack +0.109 ns, every fault case failing.
Its pin map (``pins/fmc_part_pins.csv``, ``fmc_top_ports.csv``) and the
budgets of ``fmc_part_budgets.csv`` were compared with a copy of the 2.1
hand-off's, kept from its build: every row of the pin map is equal, and
every budget row but its margins (least 0.330 ns against 0.268 ns).

Clean-clone ``make signoff``
----------------------------

``git clone`` of the repository at commit 37c5e5a into a new folder, with
``build/`` a link to a new, empty cache folder and an empty home folder
(``HOME`` set to a new, empty folder), then ``make signoff``. It started at
09:33 UTC and ended with exit status 0 after 5,432 s (90.5 minutes), at 8
threads for the layout flow, beside the full ``--release`` runs of the main
checkout for its first 50 minutes and beside a CI run (below) from its 40th
to its 75th minute. In that run:

- both 3.0 levels from the RTL to GDS, the top with its first synchronizer
  stage of ``fab_rst_n`` made ``sg13g2_sdfbbp_1`` and its ``fab_clk`` tree
  sized (mean arrival 0.610 to 0.589 ns at placement, five resizes);
- ``signoff run`` in full at both levels: ``fmc_part_v3`` SIGNOFF PASS, 30
  checks, and ``fmc_top_v3`` SIGNOFF PASS, 31 checks, ``lock`` comparing
  the locked limits and ``record`` passing in each, which compares every
  figure with ``runs/signoff.csv``;
- the benches with their mutant draws at both levels, and the seed-1 draw
  of the partition (``make mutants-draw``) with the added benches, which
  left survivor 101 (``fmc_capture_bank.v:22``) alone;
- ``--early`` on both placed levels;
- every own check with its fault cases (``make checks``): floorplan, scan
  shift and reset from X, flat timing (140 items, setup +0.250 and hold
  +0.090 ns), clock trees (63 items, the least margin 0.012 ns at
  ``fab_clk``'s typical insertion), equivalence, and the spare check (10
  items a level, its eight fault cases failing as they must);
- ``make proofs``: the channel gate, mask SRAM enable and capture bank
  enable proofs passed, and each of their five fault cases failed as it
  must;
- ``make antenna-strict``: 0 markers in 31 rules of the kit's antenna deck
  on the top's GDS, its fault cases failing;
- ``make power-breakdown power-stream test-power-breakdown``: own cells
  6.008 mW plus four partitions of 9.504 mW, 44.025 mW as sign-off gives,
  and 18.416 mW of own cells over the stream; the script failed on every
  fault case;
- ``make handoff``: the read-back passed with every view read, at most
  0.030 ns optimistic and 0.092 ns pessimistic over 105 group checks,
  least abstract slack +0.109 ns, its fault cases failing; then the pin
  map and budgets, the flat timing reports, the layer densities and the
  spare lists.

The DEF and netlists of both 3.0 levels that the clone built equal, byte
for byte, those that the main checkout built and signed off with
``--record``, and the GDS files differ only in their library and structure
dates (``flow/common/gds_same.py``). The lines that report results are in
``runs/excerpts/release-3.0-make-signoff.txt``.

Release bars
------------

``signoff run signoff/fmc_part_v3.toml --release`` and then ``signoff run
signoff/fmc_top_v3.toml --release``, in the same clone right after its
``make signoff``, took 1,048 s together:

- ``fmc_part_v3``: SIGNOFF PASS, 30 checks passed, nothing open
  (``runs/excerpts/fmc_part_v3-release.txt``);
- ``fmc_top_v3``: SIGNOFF PASS, 31 checks passed, nothing open
  (``runs/excerpts/fmc_top_v3-release.txt``).

The same two runs had been made before in the main checkout on the same
layouts. The partition's passed. The top's first run failed in
``mutants`` alone, on the sign-off's own runner: ``the bench did not
start: prlimit: failed to execute .../bench0/test=reset_phases.sh: Text
file busy``, under the load of the clone's layout runs; run again
unchanged, it passed with every check.

CI
--

``.ci/run`` (``make ci``) on a clean clone of 54bde98, with an empty build
folder and home folder, passed in 1,640 s, run beside the hand-off's
density run in the main checkout. The clone's routed DEF and netlists of
both 3.0 levels equal, byte for byte, those of the main checkout that the
sign-off runs above judged.

After the review's mends (``make power-stream``, the breakdown's line of
quiet gates, ``.ci/run`` without ``patch``), ``.ci/run`` on a clean clone of
68b791b with empty build and home folders passed again, in 1,456 s.

On the release commit, ``.ci/run`` on a clean clone of 37c5e5a with empty
build and home folders passed in 2,086 s, over the 30-minute aim. It ran
beside the release clone's ``make signoff`` (its own checks, proofs,
antenna deck and hand-off) and the top's ``--release`` run in the main
checkout. Its layouts equal the
release clone's byte for byte. The third proof and its two fault cases
add about two minutes to ``make proofs``, which took 6 minutes in the
release clone. Run again alone on a clean clone of 37c5e5a, ``.ci/run``
passed in 2,249 s, of which the proofs took 8 minutes on one core and the
benches with their mutant runs 6 minutes. From commit 574c711 ``make ci``
runs the proofs beside the benches, the layouts and the checks, with which
they share no file, and prints their log at the end; ``.ci/run`` on a
clean clone of 574c711 with empty build and home folders then passed in
1,880 s, 80 s over the 30-minute aim.
