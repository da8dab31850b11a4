Top routing and sign-off
========================

The top was routed with the partitions' views of commit 5269f20 and judged by
``signoff`` with every group but the testbench's.

First run (layout of commit 2d57637), lines from the report:

::

    FAIL  structure    fail unread_input: ahb_htrans[0]
    FAIL  crossings    fail synchroniser/fab_rst_n: fab_rst_n reaches u_slave.u_rdata_gate.u_cell.GATE, which is no flip-flop
    FAIL  slack        fail hold/shift/slow_1p08V_125C: -1.0891 ns, scan_en to u_access.wdata[29]$_DFF_P_/SCE
    FAIL  electrical   fail port_buffers: scan_out[17]
    FAIL  exceptions   fail reasons: 4 of 19 exceptions have no reason
    PASS  drc          3 of 3 items passed, 663 s
    PASS  lvs          11 of 11 items passed

Causes and fixes: HTRANS[0] carries nothing for a slave of single transfers
and is allowed with that reason; the bus reset is used directly in the fabric
domain and synchronized only into the vector half, so its crossing entry now
names that synchronizer; the scan enable had a fab_clk delay beside its
vec_clk one, so shift mode held a fab_clk launch against vec_clk registers,
and it is now timed against vec_clk alone outside the layout's own
constraints; the last flop of chain 17 drove its port bare, and both levels
now buffer every scan port after stitching; four hold exceptions had their
reason only on the line above the paired maximum delay.

Second run (layout of commit 51734dc), ``--only logic,layout,timing``:

::

    PASS  structure    7 of 7    PASS  crossings    8 of 8
    PASS  slack        36 of 36  PASS  electrical   19 of 19
    PASS  clocks       16 of 16  PASS  exceptions   3 of 3
    figures: setup_slack_ns=0.11668 hold_slack_ns=0.083318 wire_length_um=6.8429e+05

DRC and LVS were not run again on the second layout. Power and IR drop need
the bench, which landed after these runs.
