Layouts of release 3.0
======================

Release 3.0 lays out both levels afresh. The partition met every target on
the layout of commit c65ee7d (SIGNOFF PASS, 9.504 mW, setup +0.490 and hold
+0.096 ns). The top's setup slack stayed below release 2.0's +0.239 ns on
one path, the bound of the bus reset to its synchronizer, through nine
layouts, and met it on the thirteenth, built at commit e317ca6 (SIGNOFF
PASS, 44.025 mW, setup +0.260 and hold +0.112 ns). The power trials of the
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
the input delay are the project's and the specification's, and were not
changed to win the slack back.

Closing the bound
~~~~~~~~~~~~~~~~~

The path of T7 was then read term by term at the slow corner: 5.0 ns of
input delay, a reference register at 0.645 ns, 0.011 ns of port, 0.110 ns
in the port buffer and 0.333 ns of setup, against 6.25 ns. Eighty of
``fab_clk``'s 99 sinks are behind the bus slave's clock gates
(``sg13g2_slgcp_1``, the kit's only size), each with a root buffer and
leaves of four or five registers, and the tree builder balances the free
branches to them. In a session of the T7 placement with the tree's cells
changed by hand, the mean arrival at placement rose when the gates drove
their leaves without a root buffer (0.593 to 0.614 ns, the gate being too
weak for the load), when every tree buffer became ``buf_8`` (0.597 ns) and
when the free root and the quiet gate moved beside the port (0.598 ns). A
buffer's intrinsic delay at the slow corner is 0.10 ns at any size, so the
port buffer cannot be made faster. What the cells' tables do offer is the
first stage's setup: ``sg13g2_sdfbbp_1``, the kit's scan flop with set and
reset, has the footprint of ``sg13g2_sdfrbpq_1`` and needs 0.245 ns of
setup on a falling D at the path's slews against 0.327 ns.

.. list-table::
   :header-rows: 1

   * - Top layout
     - Change, after the tree (``flow/fmc_top/post_cts.tcl``)
     - Setup (flow)
     - Setup (sign-off)
   * - T10
     - the first stage's D on the port net, the port buffer kept for the
       reset's other loads
     - +0.248 ns
     - +0.261 ns, but sign-off's ``electrical`` fails: ``fab_rst_n``
       meets logic with no buffer
   * - T11
     - the first stage made ``sg13g2_sdfbbp_1`` (``SET_B`` tied high)
     - +0.223 ns
     -
   * - T12
     - T11, and each buffer of ``fab_clk``'s tree sized for the least mean
       arrival (``fab_clk_sizes.tcl``), the buffer before the address
       gate taken out
     - +0.253 ns
     - +0.273 ns; three more spare flops reserve a leaf beyond 150 um
   * - T13
     - T12 without taking any buffer out
     - +0.250 ns
     - +0.260 ns, SIGNOFF PASS

T10 was dropped because sign-off wants a buffer between every input port
and its logic. In T13 the sizing moved the mean arrival at placement from
0.610 to 0.589 ns with five resizes (the bus slave's read-data root from
``buf_4`` to ``buf_8`` among them), and the first stage's setup fell from
0.333 to 0.252 ns. T13 is the 3.0 top. Flat timing over both levels
gives the same path +0.250 ns (2.0: +0.210), and the clock-tree bound of
``fab_clk`` at typical kept a margin of 0.012 ns, against 0.002 ns before.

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
