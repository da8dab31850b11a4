Flat timing across both levels
==============================

``make check-flat`` links the top's final netlist with each partition copy's
own netlist, reads each copy's parasitics by instance path and the top's own,
and times the whole in func and shift at the slow (max RC) and fast (min RC)
corners, one session each. It then checks each partition copy's port budgets
against that copy's mean clock arrival. This answers review finding R9, whose
output budget of 1.5 ns became 2.5 ns.

Layouts of commit 8ca34ee:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.109
     - +0.151
   * - func
     - fast
     - +0.793
     - +0.063
   * - shift
     - slow
     - +3.402
     - +0.151
   * - shift
     - fast
     - +5.138
     - +0.063

TNS is 0 everywhere. The partitions' outputs leave by 1.6 ns at the slow
corner at the latest (``sum_fails[7]``), against 2.5 ns, in all four copies,
the mirrored pair included; compare inputs arrive by 3.05 ns against 3.4.

One budget is missed: ``tag_vaddr[1]`` from the east tag station arrives at
the NE and SE partitions 0.155 and 0.176 ns after 3.0 ns. The top meets
timing into the partitions through their Liberty views, which hold the
partition's own margin behind the pin, so its repair never sees the budget.
The path is met flat. The fix is a budget constraint on the partition pins in
the top's layout constraints; the four items are listed in
``signoff/pending``.

The first run failed its parasitics items: the final netlists had been
written without the 1,595 antenna diodes that the parasitics connect. They
are now written from the final databases with only fill removed, and the
equivalence proofs still hold on them.

Second run: the east tag budget
-------------------------------

The path behind the miss, read in the top's own timing at the slow corner:
``u_east_station.tag_vaddr[1]`` drove a fork to both east partitions through
an ``inv_1`` and an ``inv_2`` (0.31 pF, a 1.0 ns edge at the pins), 2.97 ns
from the register's clock pin, with the station clocked 0.16 ns after the
partitions' mean. The top's check at that pin had 1.83 ns of slack through
the view, so no repair touched it. A ``set_max_delay`` to the partition
pins was tried in a scratch session first: it is judged against the view's
setup arc at each pin (between -1.6 and +0.6 ns), so no single value states
the budget. The layout now applies a slew limit of 0.5 ns to the top's own
nets once the tree is built (``constraints/fmc_top_layout.sdc``, sourced
by the post-tree step and repaired before timing); sign-off keeps the kit's
limits.

Layouts of the commit that lands this record, ``make check-flat``: 140
items passed, none open.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.113
     - +0.156
   * - func
     - fast
     - +0.794
     - +0.031
   * - shift
     - slow
     - +3.764
     - +0.156
   * - shift
     - fast
     - +5.270
     - +0.031

``tag_vaddr[1]`` now reaches NE and SE at 2.232 and 2.264 ns against
3.0 ns (margins 0.768 and 0.736 ns). The worst hold, +0.031 ns at the fast
corner, is the top's ``scan_in[18]`` into the scan input of a synchronizer's
first stage in fab_clk, not a partition path.

Third run: the frozen outline
-----------------------------

``make check-flat`` on the layouts of commit ff20eca, with the resized
outline (``runs/fmc_part-outline.rst``): 140 items passed, none open.
``runs/excerpts/flat-timing.txt`` holds the summary, the worst slacks of
each session and the budget table of the four copies.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - +0.207
     - +0.196
   * - func
     - fast
     - +0.826
     - +0.044
   * - shift
     - slow
     - +4.033
     - +0.196
   * - shift
     - fast
     - +5.374
     - +0.044

TNS is 0 everywhere. The least budget margin is 0.204 ns, ``cmp_data[227]``
into NW, against 3.4 ns.
