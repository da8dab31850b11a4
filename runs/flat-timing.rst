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
