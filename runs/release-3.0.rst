Release 3.0
===========

Release 3.0 has no release commit yet. This record holds what has been
run towards it; a release needs a clean-clone ``make signoff`` with empty
build and home folders that exits 0, and ``signoff run --release`` at
``fmc_part_v3`` and ``fmc_top_v3``. Neither has been run, and the top's
setup slack is open (``signoff/pending``), so ``--release``, where nothing
may be open, would fail at the top.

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
