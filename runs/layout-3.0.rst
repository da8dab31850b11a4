Layouts of release 3.0
======================

Release 3.0 lays out both levels afresh. The partition met every target on
the layout of commit c65ee7d (SIGNOFF PASS, 9.504 mW, setup +0.490 and hold
+0.096 ns). The top meets its power goal and hold, but its setup slack
stays below release 2.0's +0.239 ns on one path, the bound of the bus reset
to its synchronizer, after the attempts below. The power trials of the
partition are in the power record (runs/power-3.0.rst).

The top's setup path
--------------------

The worst setup path of the 3.0 top is the same as 2.0's::

    Startpoint: fab_rst_n (input port clocked by fab_clk)
    Endpoint: u_reset.u_fabric_sync.stage[0]$_DFF_P_
    Path Group: path delay

It is bounded by ``set_max_delay 6.25 -ignore_clock_latency``, and its
input delay of 5.0 ns counts from ``fab_clk``'s mean arrival at the top's
registers. What is left is 6.25 - 5.0 - 0.34 ns of setup, less the port
buffer and that arrival, so every 10 ps of ``fab_clk`` insertion is 10 ps of
slack. At 2.0 the reference register was clocked at 0.546 ns (slow corner).
The 3.0 trees came out between 0.54 and 0.79 ns:

.. list-table::
   :header-rows: 1

   * - Top layout
     - Change
     - fab_clk mean arrival (slow, flow)
     - Setup (flow)
     - Setup (sign-off)
   * - T1
     - first 3.0 top: quiet gates beside the ports, clusters over 60 um
     - 0.608 ns
     - +0.140 ns
     -
   * - T2
     - clusters over 100 um, hold margin 0.15 ns
     - 0.541 ns
     - +0.197 ns
     - +0.208 ns
   * - T3
     - bus reset's first synchronizer stage fixed beside its port, setup
       margin 0.3 ns
     - 0.542 ns
     - +0.198 ns
     - +0.208 ns
   * - T4
     - the kit's largest buffer forced at each tree's root
     - 0.634 ns
     - +0.127 ns
     -
   * - T5
     - quiet gates at the centre of their clock's sinks
     - 0.739 ns
     - +0.014 ns
     -
   * - T6
     - quiet gates beside the free-running sink nearest the port
     - 0.539 ns
     - +0.225 ns
     -
   * - T7
     - as T6, on the partition of c65ee7d, port buffers restored after
       the repair
     - 0.627 ns
     - +0.138 ns
     -
   * - T8
     - as T7, tree built without the smallest buffer
     - 0.647 ns
     - +0.113 ns
     -
   * - T9
     - as T7, quiet gates beside the ports
     - 0.788 ns
     - -0.035 ns
     -

Each attempt changed what the path report showed to cost time: T3 took the
0.009 ns of wire and the loaded port buffer out of the path; T4 answered an
``sg13g2_buf_4`` at ``fab_clk``'s root that took 0.28 ns; T6 to T9 answered
the port net's extra loads (the functional clock gates of the bus slave,
the quiet gate and its enable register stood on it). None held: the tree
builder's choices for ``fab_clk``'s 97 sinks moved the mean arrival by up
to 0.25 ns between layouts whose inputs barely differed, with one to three
buffer levels and root buffers from ``buf_1`` to ``buf_16``. The bound and
the input delay are the project's and the specification's, and are not
changed to win the slack back. The miss stays listed in signoff/pending
with the figure of the released layout; a hand-built ``fab_clk`` tree,
which the flow does not have, is what is left to try.

Spare flops' reserved leaves
----------------------------

Review row P2 asks that every spare flop reserve a free load on a leaf of
the free-running tree within the reach of 150 um. Three designs were run
on the partition:

.. list-table::
   :header-rows: 1

   * - Design
     - Flops beyond 150 um
     - Spare clock power
   * - The nearest free-running leaf of each cluster as placed for 2.0
     - 9 of 40 (nearest leaf 160 to 343 um)
     - 0.012 mW
   * - A quiet gate of its own at each cluster far from free-running sinks,
       whose clock pin draws a leaf there
     - 0 of 39
     - 0.4 mW (the free-running branches to 15 gates)
   * - Clusters placed near free-running sinks where a site that reaches
       their logic allows
     - 3 of 43 (165 to 227 um)
     - 0.012 mW

The third is taken. The logic that no site near a free-running sink
reaches lies in corners of the partition (beside the notch and along the
west edge) that hold no ungated register or clock gate, so a cluster there
has no free-running leaf nearby without a branch of its own. The flops
beyond reach are held to committed records
(``checks/spare_leaf_misses/``).
