Readfield-FMC design review
===========================

This table keeps every fault that the reviews of the plan showed with a
failing case (R1 to R10 from the first review, S1 to S4 from a second, E1
to E5 from the review of the release 1.1 change, B1 to B4 from the review
of the release 2.0 plan, M1 to M3 from the review of the release 2.1 plan,
P1 to P5 from the review of the release 3.0 plan, D1 to D4 from the review
of the release 3.1 plan), with its severity, the fix or the reason for none, and the testbench run
(by its ``test=`` plusarg) or run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - Each end of the bus handshake was reset by the other domain's reset,
       released on the other clock. A release inside the recovery window of
       a fabric flip-flop let the slave answer ERROR while the request
       rose. The vector side then did a write that the master was told had
       failed, and its late acknowledge ended the next transfer with the
       wrong response.
     - high
     - Each end of the handshake is held idle by either reset, each
       brought to that end's clock. The slave sees the state of the vector
       side only through a ``fab_clk`` synchronizer.
     - ``test=reset_phases``, ``test=vector_reset``, ``test=fabric_reset``
   * - R2
     - A ``vec_rst_n`` assertion 0.4 ns after a write edge cleared the
       address register inside the SRAM's address hold window (up to 0.85
       ns at the slow corner). A table or capture write could land in word
       0 or at a mixed address, and ``dec_*`` could change in mid-cycle.
     - medium
     - The registers on the SRAM pins and ``dec_*`` change only at a clock
       edge, now as part of the fix of S1.
     - ``test=vector_reset``
   * - R3
     - ``fab_rst_n`` passed a two-stage synchronizer, so a NONSEQ write in
       the first cycle after its release met a slave still in reset
       (HREADYOUT high, OKAY) and was lost.
     - medium
     - ``fab_rst_n`` is the bus HRESETn, released synchronously by the
       fabric, and is used without a synchronizer.
     - ``test=fabric_reset``, ``test=vector_reset``
   * - R4
     - RUN changes at a clock that the sequencer cannot see. A
       ``seq_start`` group one clock before RUN rose was dropped without a
       decision, and C = 65535 and K left from the last test turned the
       first fail of the next test into STOP.
     - medium
     - C and K are cleared by CLEAR, by a ``seq_start`` group and by the
       first group with RUN set after RUN rose. Each transferred group gets
       one decision, PASS while RUN is 0. Only a vector reset drops
       decisions.
     - ``test=run_changes``, ``test=decision_rules``
   * - R5
     - A capture read issued right after a write of RUN = 0 reached the
       vector side 10.4 to 17.2 clocks later, around the end of the
       16-clock drain, so it ended with ERROR or OKAY by clock phase.
     - medium
     - An SRAM access during the drain waits with HREADYOUT low until the
       drain ends. ERROR is given only while RUN is 1.
     - ``test=bus_rules``
   * - R6
     - With two tests in one run, a mode-2 channel that failed in the first
       test stayed masked through the second, so the same data gave PASS
       where it gives MASK or STOP after a CLEAR.
     - medium
     - Mode 2 uses a mask flag per channel, cleared by the start group of a
       test before that group's fails apply. Count, sticky flag, first fail
       and captures hold until CLEAR.
     - ``test=channel_modes``
   * - R7
     - With the stock 40 um macro halo, the column of five 256x64 SRAMs and
       three 60 um strips is over 1,090 um tall in a 940 um partition, and
       no utilization formula was given (at those halos the cells would sit
       at 109%).
     - high
     - Halos of 10 um on the pin side and 5 um elsewhere, strips of about
       60 um and a core margin of 5 um or less. Utilization is cell area
       over the core less the SRAMs with halos and the notch, starting at
       62%.
     - ``runs/fmc_part-placement.rst``, ``runs/fmc_part-outline.rst``
   * - R8
     - A 128-bit fail count in one cycle needs 8 to 9 adder levels (the kit
       has no full-adder cell, and a level takes about 0.45 ns at the slow
       corner), 5.9 to 6.4 ns against 6.25 ns.
     - medium
     - A 3-bit count per channel at edge 2 and the sum of the counts at
       edge 3.
     - ``runs/fmc_part-placement.rst``
   * - R9
     - Partition outputs were to leave by 1.5 ns, but clock-to-output (0.41
       to 0.47 ns) plus the insertion delay of a gated tree (1.1 to 1.4 ns)
       gives 1.55 to 1.9 ns from the partition's clock pin, in all four
       contexts.
     - medium
     - Outputs leave by 2.5 ns, counted from the mean clock arrival at the
       partition's registers, so the insertion delay drops out.
     - ``runs/flat-timing.rst``
   * - R10
     - The sizing rule can set ``CHANNELS`` below 32 for a small area gain,
       which gives up throughput and changes the compare port widths.
     - low
     - None. ``CHANNELS`` is the sizing parameter and 16 to 32 is accepted
       after trial synthesis. The throughput limit is per channel, and the
       ports scale as 8 x ``CHANNELS``.
     - ``runs/first-synthesis.rst``
   * - S1
     - Only the registers on the SRAM pins and ``dec_*`` had a synchronously
       asserted reset. An asynchronous assertion cleared the logic feeding
       them in mid-cycle, so an unrelated SRAM word could be written or a
       false decision sent.
     - high
     - Every vector register is reset synchronously from the synchronized
       reset (two stages and one register), so a reset takes effect only at
       a clock edge.
     - ``test=vector_reset``, ``test=reset_phases``
   * - S2
     - The sequencer port had no flow control. Groups offered while the
       vector domain was still in reset were accepted and lost without a
       decision.
     - high
     - A registered ``seq_ready``, 0 while the vector domain is in reset. A
       group is transferred only at an edge at which ``seq_valid`` and
       ``seq_ready`` are both 1.
     - ``test=vector_reset``
   * - S3
     - A count-only fail (mode 3) set the mask flag, so a channel that a
       later label puts in mode 2 was masked before its first real fail.
     - medium
     - Only a counted fail of a group whose mode for the channel is 2 sets
       the flag.
     - ``test=channel_modes``
   * - S4
     - The vector address of lanes 1 to 3 was not defined, so neither a
       capture record nor the first failing address could be checked.
     - medium
     - Lane ``i`` is ``seq_vaddr + i``. A capture record holds its lane's
       address, and the first fail takes the lowest counted failing lane.
     - ``test=capture``, ``test=channel_modes``
   * - E1
     - A change list taken from comparing the routed 1.0 netlist with a
       resynthesized one holds thousands of differences (scan swaps, the
       clock tree, repair buffers, renumbered gates and nets). Carrying
       them over removes 1.0 cells, so the frozen check fails.
     - high
     - The edits are written out in the ECO script, which finds its 1.0
       sources by register name and structure. Equivalence with the
       resynthesized patched RTL proves them.
     - ECO sign-off: ``frozen`` and ``equiv``, with cells added and nets
       rerouted recorded against the ECO's targets
   * - E2
     - Two tests in one RUN: test A stops, test B (started by
       ``seq_start``) passes, and STATUS still reads STOPPED = 1 for B. A
       clear only at the rise of RUN also relies on RUN rising later than
       the last STOP of the previous run.
     - medium
     - STOPPED is cleared as C and K are, by the group that starts a test
       (before its own decision), by CLEAR and by the vector reset.
     - ``test=decision_rules`` (both orders, STOPPED read after DRAINED),
       ``test=vector_reset``, ``test=fabric_reset``, ``test=bus_rules``
   * - E3
     - Bit 2 of the read word is constant 0 in 1.0, so its term was
       dropped, and replacing the driver of the read register's bit 2
       removes a 1.0 cell. Repair upsizes 1.0 drivers of touched nets, and
       a ninth sink exceeds the clock leaf's fanout of 8.
     - medium
     - Every edit adds cells. An OR gate stands ahead of the bit's D
       input, repair runs with the 1.0 cells and nets held, a new load on
       a full 1.0 net is taken from a buffered copy with room, and the
       flop goes on the nearest leaf of ``vec_clk`` only while that leaf
       has room, else on a new leaf buffer.
     - ECO sign-off: ``frozen`` (placement, pins, outline, clock tree),
       ``electrical``, ``clocks``
   * - E4
     - Repair after detailed routing leaves the buffers of the long set
       net without wires, so routing reports opens, and no antenna repair
       runs on the new wires.
     - medium
     - Incremental global route around the edits and repair, then antenna
       repair, detailed route, fillers and extraction.
     - ECO sign-off: ``routing``, ``antenna``, ``parasitics``
   * - E5
     - A flop stitched by location beside the access engine could land
       between the two stages of the request synchronizer, whose first
       stage then feeds a third flop, and the crossings check fails.
     - low
     - The new flop goes between two ordinary flops of a ``vec_clk``
       chain, and the stitching record follows.
     - Scan shift simulation on the ECO netlist; ECO sign-off:
       ``crossings``
   * - B1
     - Spare flops with tied clock pins are registers that no clock
       reaches: the clock tree check's sinks item fails in the top and in
       all four partition copies, sign-off's constrained check and the
       early run see unclocked register pins, and a later metal-only ECO
       cannot clock a spare flop without a new leaf buffer, a base-layer
       change, where a new sink also moves a leaf with 0.044 ns of flat
       hold.
     - high
     - Each spare flop is an ordinary sink of its nearest register's root
       clock, balanced by the tree builder and not dont_touch, with D, SCD
       and SCE tied low and RESET_B tied high.
     - Clock tree check (``sinks``) on both 2.0 levels (``make
       v2-clock``); sign-off ``constrained``, ``clocks`` and the early run
       at both 2.0 levels; spare check item ``clocked``
   * - B2
     - A 150 um reach cannot be met for the 1,028 compare input buffers in
       the 30 um margins, where clusters are barred, and a 316 um band
       needs two rows of clusters, about 38 in the top (3 to 5% of its
       cells), so a check held to the reach and to a 1 to 2% count at once
       cannot pass.
     - medium
     - The top's reach is held over the cells of rows outside the
       margins, and the margin buffers are excepted with their reason;
       each level's count is the one its reach gives, stated in the
       specification (36 and 44).
     - Spare check (``make v2-spares``) on the placed and routed 2.0
       layouts; ``make test-v2-spares``, where it fails with one cluster
       removed and with one spare input left open
   * - B3
     - Adding a full 2.0 partition and top to CI (then 25 to 27 minutes)
       takes it to about 37 to 40 minutes.
     - low
     - CI covers the 2.0 levels in full and runs builds side by side at
       pinned thread counts; the 1.0 rebuild and the 1.1 ECO move to
       ``make signoff`` where CI cannot hold its aim.
     - CI time in the release record of 2.0 (``runs/release-2.0.rst``)
   * - B4
     - Spares made after global placement but before the stitch in the
       same hook are taken into the partition's chains, and in the top the
       stitcher stops on a flop whose clock traces to no port.
     - low
     - Spares are made after the chains are stitched, at the end of the
       resize stage, before detailed placement and the clock tree.
     - Scan shift simulation on both 2.0 levels (``make v2-sims``), chain
       lengths equal to 1.0's (partition) and 1.1's (top), spare flops
       counted off the chains; floorplan check item ``scan-chains``
   * - M1
     - The BRANCHED register keeps its spare name, since a rename counts
       as a removed and an added cell, but the scan check counts every
       spare instance apart from the scan flops and the floorplan check
       stops at a spare flop on a chain, so both fail on the stitched 2.1
       chain, which a new record of lengths does not mend. A stitch beside
       a synchronizer stage fails the crossing check.
     - high
     - The 2.1 spare list marks the used flop, and both checks read it and
       take a marked spare flop as an ordinary scan flop. The flop goes
       between two ordinary flops, beside no synchronizer stage.
     - Scan shift simulation and floorplan check on the 2.1 top
       (``make v2-eco-checks``), with a fault case of an unmarked spare
       flop on a chain that fails both (``make test-v2-eco-scan``);
       ``crossings`` in the 2.1 sign-off
   * - M2
     - The set path hangs off the decision's combinational action (+0.45
       ns at slow in 1.1, its gates beside their sources). A spare flop
       anywhere within 150 um, with gates from neighbouring clusters, adds
       up to about 0.6 ns a hop and loads the action net, and a read OR
       from the same clusters sends bit 3 on a round trip of about 700 um
       through an x1 gate.
     - medium
     - The flop and set gates come from the cluster nearest the decision
       registers, the read gates from the one nearest the response
       register. The edit session stops on a negative slack before
       routing. Had none met setup, the bit would be set from the
       registered decision at edge ``t + 11``, stated in the interface
       manual.
     - Edit session slacks to the BRANCHED D pin and bit 3 of the
       response register at slow and fast (``runs/eco-2.1.rst``);
       ``slack`` in the 2.1 sign-off at both corners and modes
   * - M3
     - Adding a 2.1 stage of the size of 1.1's (460 to 580 s) to 2.0's CI
       (1,362 to 1,408 s) gives 1,820 to 1,990 s, over the 30-minute aim,
       and the plan names nothing to move.
     - low
     - The 1.1 bench and the 2.0 hand-off read-back move to ``make
       signoff``; 2.1's bench holds 1.1's function and its read-back
       replaces 2.0's.
     - ``.ci/run`` time on a clean clone, in the release record of 2.1
       (``runs/release-2.1.rst``)
   * - P1
     - Spare flops behind a clock gate whose enable is a tie cell: the
       timer takes the gated clock as constant, so in both modes the spare
       flops of the top and all four partition copies are unclocked, and
       ``constrained``, ``clocks`` and ``--early`` fail.
     - high
     - The quiet gate's enable is a register with D tied low and reset
       tied high, which the timer does not take as a constant.
     - The spare check's ``clock_arrival`` item, from the timer in both
       modes on both 3.0 levels, and its case with the enable on a tie
       cell, which fails it; ``constrained``, ``clocks`` and ``--early`` at
       both 3.0 levels
   * - P2
     - A quiet spare flop cannot be taken into use cleanly: waking the
       shared gate brings back the spares' clock power and leaves the flop
       on a branch balanced only within itself, and moving its clock pin
       to a leaf built at the fanout limit of 8 fails ``electrical``.
     - high
     - Each spare flop reserves the nearest free-running leaf of its clock
       with at most 7 loads and room after other reservations; clusters
       stand near free-running sinks where they can; the spare list names
       the leaf. Flops whose leaf lies beyond 150 um are a listed miss.
     - The spare check's ``reserved_leaves`` item on both 3.0 levels, with
       its cases of a leaf with 8 loads, a flop with no reserved leaf and
       a stale record of leaves beyond reach
   * - P3
     - The whole-run figure mostly measures idle time (the stream is a
       sixth of the run), and the SRAM enables are already qualified, so
       only the read enable is left as an SRAM lever.
     - medium
     - The whole-run goals stay; the stream's power is reported beside
       them for 2.0 and 3.0; the read enable was examined and not taken
       (specification, section Release 3.0).
     - Breakdown tables and stream figures of 2.0 and 3.0 in
       ``runs/power-3.0.rst``; the mask SRAM enable proof re-run on the
       3.0 partition
   * - P4
     - Holding each level's own slacks to 2.0's misses the boundary:
       rebuilt trees move each copy's clock against the top's.
     - medium
     - Flat setup and hold no smaller than 2.0's and the least budget
       margin no smaller than 0.269 ns, in all four copies.
     - ``make flat`` on the 3.0 levels, both modes at slow and fast,
       against 2.0's figures (``runs/release-3.0.rst``)
   * - P5
     - Only 2.0 has a committed layout record; once ``eco/`` leaves
       ``main``, nothing ties a rebuild of 2.1 to what was handed off.
     - medium
     - The 2.1 top's DEF, netlists and GDS are recorded in ``releases/``
       from main's 2.1 build, beside 1.0's and 2.0's.
     - ``make release-rebuild RELEASE=2.1`` from 36df11e, compared with
       the records (``runs/release-3.0.rst``)
   * - D1
     - CI on 3.0 took 1,880 s, 80 s over its aim, and 3.1 adds a patched
       bench at two configurations, the ECO, its views, its checks in four
       copies and a second read-back.
     - medium
     - CI runs 3.1's bench and read-back in place of 3.0's (3.1's bench
       holds 3.0's function); 3.0's move to ``make signoff``; the ECO's
       own checks run beside the proofs once the ECO is built.
     - ``.ci/run`` time on a clean clone, in the release record of 3.1
       (``runs/release-3.1.rst``)
   * - D2
     - 3.0's leaf reservations count SRAM and clock-gate clock pins as
       sinks, so a cluster beside a bank may hold a leaf clocked about
       0.85 ns early at slow: a flop joined to it fails hold in shift mode
       and loses setup on its set path.
     - medium
     - A used flop takes a leaf whose sinks are registers alone, with its
       arrival within its bank's pointer registers' arrivals at slow and
       fast, or another cluster's or the nearest such leaf with room,
       named in ``except``.
     - The edit session's choice and arrival report
       (``runs/excerpts/fmc_part_v3_eco-edit.txt``); the ``used_flops``
       item of the 3.1 spare check (``make check-spares-3.1``), with
       fault cases of a clock gate and an SRAM on the leaf; ``slack`` in
       the 3.1 sign-off at both corners and modes
   * - D3
     - Joining a flop and its wire delays every sink already on the leaf
       by some tens of picoseconds, against a hold floor 30 ps under 3.0's
       partition hold, and the plan times only the new paths.
     - medium
     - Before routing, the edit session times every endpoint clocked by a
       joined leaf, every new path and the worst path of the partition at
       slow and fast in both modes, and drops a choice whose own endpoints
       miss a floor.
     - The edit session's reports (``eco_edit_func.txt``,
       ``eco_edit_shift.txt``) and their fault case
       (``make test-fmc_part_v3_eco-edit``); ``hold_slack_ns`` in the 3.1
       sign-off and flat hold in all four copies (``make flat-3.1``)
   * - D4
     - The spare check counts every reservation of the leaf file on top of
       the loads now on the leaf, so a leaf that took its reserving flop
       and keeps another reservation reads one load too many.
     - low
     - A used flop's reservation leaves the count.
     - Fault cases of the 3.1 spare check (``make test-spares-3.1``): such
       a leaf passes, a leaf over 8 loads fails


The first review also worked through the die, keep-out, notch and channel
geometry, the pin counts of each edge, the eight-cycle latency, the SRAM
read path with its register at the pins, the one-cycle loops of the mask
flag and of the decision counters, the IR-drop split and the size limits of
the sign-off machine, and found no fault in them.

The review of the release 1.1 change found no fault in these: STOPPED is
final before DRAINED (the decision at edges 11 to 12 after RUN falls,
against 16), the bit survives ``fab_rst_n`` alone, the read adds no
crossing, the read path has ample slack at the slow corner, and the
partitions and the 1.0 rebuild are untouched.

The review of the release 3.1 plan found no fault in these: the drop term
(record valid, any fail and full), a bank at exactly 256 records, the
pointer never passing 256, records never meeting a bus access of a bank,
set, hold and clear within one cluster, bit 17 of ``held_word`` already
carrying the mask flag, the 4-to-1 read, the count, FULL and DROPPED read
from one edge, the synchronous vector reset in test mode, CLEAR through its
pipeline, the bus reset never reaching the partition, the drain covering
the set edge, equivalence with ``scan_en`` at 0, the ``[frozen]`` keeps and
exceptions, the chain walk accepting marked spares, the ceiling on
rerouted nets, the power added and the port budgets with ``acc_rdata``
registered.
