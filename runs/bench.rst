Testbench, throughput and mutants
=================================

The testbench (``tb/``, with the reference model in ``model/``) was run by
``signoff run --only lock,design,bench`` at both levels on commit 69b1bf4.
The partition is tested where it stands, as ``dut.u_part_nw`` in the top's
bench. Every one of the twelve runs ended with BENCH PASS, in 23 s together.

::

    PASS  bench        15 of 15 items passed, 23 s
    figures: bench_channel_vectors_per_clock=512 bench_channels=128 bench_cycles=23973

The workload run transfers a group on every clock on all four partitions and
counts the channel-vectors whose decisions left the design: 512 a clock over
128 channels, which is 4.0 channel-vectors per channel and clock against the
goal of 4.0.

Mutants
-------

``signoff run --only mutants`` on commit 69b1bf4 passed at both levels
(top 152 s, partition 133 s) with eleven survivors. The bench then got
tests aimed at them:

- the capture run counts every channel of every partition to saturation
  (16,400 groups of four fails after the first 400) and reads every count,
  so each bit of each count is seen set and the saturation of every channel
  is used;
- it then writes CLEAR with RUN 0 and reads every history back as 0, which
  needs each count's clock gate to open for the clear;
- the vector reset run makes every channel count a fail, reads the
  histories, resets the vector domain and reads them back as 0;
- the second ``run_changes`` run (``+seed=2``) runs in test mode
  (``+scan_mode``, scan enable low), in which the reset pins reach the
  registers without their synchronizers.

The reference model was wrong for a CLEAR written with RUN 0: it cleared
the histories only when the next group arrived, where the interface manual
clears them once the write has ended. The new readback showed it, and the
model now settles a pending CLEAR before it answers a partition read.

Run again with ``--only bench,coverage,mutants`` (partition) and
``--only coverage,mutants`` (top), both PASS, with these survivors left:

- ``fmc_clock_gate.v:8`` (partition), a gate's clock inverted: the first
  fail's register then takes its value half a cycle early, and it is read
  over the bus many cycles later, so a zero-delay simulation cannot tell.
- ``fmc_mask_unit.v:26`` (partition), the mask SRAM's enable stuck at 1 in
  reset: it only adds a read whose data nothing uses.
- ``fmc_control.v:28`` (top), bit 2 of the drain counter's increment
  inverted: DRAINED rises 12 clocks after RUN falls instead of 16. The bus
  sees DRAINED only through the crossing, whose latency the interface
  manual bounds but does not fix, so the bench knows the rise only within
  that window, and the four clocks fall inside it.

Coverage (same runs): partition 100% of lines and 100% of branches after the
test-mode run (before it the scan bypass at ``fmc_part.v:61`` was the one
branch missed); top 99.0% of lines and 98.2% of branches, the misses listed
in the sign-off report's ``coverage/uncovered.txt``.

Survivors answered
------------------

The bench and the interface manual were then changed, and a proof written,
for the three survivors (commits f7f4456, 2f71012 and 932c574 on main).
``signoff run --only design,bench,coverage,mutants`` was run at both
levels on these changes before they landed, one level after the other,
twice with the same figures (top 127 s, partition 103 s), and the full
sign-off runs at commit 9414060 (``runs/signoff.rst``) gave them again:

::

    fmc_top
      mutants all: pass, 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
      mutants control: pass, 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 2 set aside)
    fmc_part
      mutants all: pass, 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
      mutants control: pass, 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
      note: survivor 4 (all): rtl/fmc_clock_gate.v:8: capture[0].u_bank.u_data_gate.clk inverted at pin CLK
        of slice[4].u_channel.u_first_gate.u_cell
      note: survivor 7 (all): rtl/fmc_mask_unit.v:26: 'access_select | tag_valid' stuck at 1 in
        'if (reset) begin', in the logic of u_mask.sram_enable

The draw is the same as before, by number and place, since the RTL has not
changed. The top's ``mutants/mutants.csv`` now gives::

    16,all,caught,test=bus_rules,"rtl/fmc_control.v:28: bit 2 of 'drain_count + 4'd1' inverted, in the logic
      of u_control.drain_count (Yosys's $add, pin Y, bit 2 of 4)"

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - ``fmc_control.v:28`` (top, mutant 16)
     - survived
     - caught by ``test=bus_rules``
   * - ``fmc_clock_gate.v:8`` (partition, mutant 4)
     - survived
     - survives the bench, proved to change no output of the partition
       (``make proof-mutants``)
   * - ``fmc_mask_unit.v:26`` (partition, mutant 7)
     - survived
     - survives, kept with its reason below
   * - Survivors counted by the mutant check
     - partition 2, top 1
     - partition 2, top 0

Coverage stays at partition 100% of lines and branches and top 99.0% of
lines and 98.2% of branches (497 of 502 and 222 of 226). Both benches pass
with ``--only design,bench`` at both levels, and the twelve runs of the top
took 24 s of simulation together (``test=bus_rules`` 1.1 s).

Drain counter (``fmc_control.v:28``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface manual now gives where STATUS.DRAINED can first be read as 1
after a write that clears RUN, counted by the ``fab_clk`` edge at which the
read's address phase ends: 0 at edges 0 and 1, either value at edge 2, and
1 from edge 3. It is derived there from the 16-clock drain, the two
synchronizers and the request and acknowledge of the handshake. With the
drain 12 clocks long, DRAINED is sampled 81.25 to 93.75 ns after RUN falls
on a read at edge 0 or 1, after its rise at 75 ns, so such a read returns 1
at every phase of the clocks.

The bench judges every STATUS read after such a write by that rule, so
DRAINED = 0 is now checked exactly. ``test=bus_rules`` polls STATUS back to
back after 32 writes that clear RUN, with 0 to 3 idle cycles between the
write and the first read, and fails when the poll does not start at the
intended edge or ends with DRAINED still 0. In that run all eight reads at
edge 2 returned 0. A monitor on a copy of the bench outside the repository
printed, over the 32 polls, the time from RUN's fall to the edge that sampled
DRAINED for the first read: 81.25, 87.5 or 93.75 ns at edges 0 and 1,
93.75 ns at edge 2 and 100 to 112.5 ns at edge 3, all within the manual's
bounds. A back-to-back poll from edge 0 ended its first read (0) 90 ns and
its second (1) 180 ns after the write.

The same mutant applied by hand to a copy of the RTL outside the repository
(``drain_count <= (drain_count + 4'd1) ^ 4'd4;``), with the bench built as
the sign-off builds it, fails ``test=bus_rules`` on the first read at edge 0:

::

    BENCH FAIL at 141929.970 ns:  read 0x10004 size 2 read 0x00000002, expected OKAY 0x00000000

The bench of commit 27d0d8c passes ``test=bus_rules`` and ``test=run_changes``
on that copy.

First-fail clock gate (``fmc_clock_gate.v:8``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With its clock inverted, the gate of channel 4's first-fail registers opens
on the falling edge, with the enable that the rising edge would have used,
so ``first_vaddr`` and ``first_label`` take the same value half a cycle
early. The sticky flag rises at the next rising edge, as before, and the
access port reads both fields only under it (``fmc_access_port.v``, lines
111 and 112, the only readers in the partition), so no port can show the
change, in the bench or elsewhere, while ``scan_en`` is 0.

``make proofs`` (at commit 9414060, with its failing case) proves
it. The channel as built and a copy with that gate fed the inverted clock
run side by side from a start of zeros, with the clock gate cell as its
Liberty statetable gives it and a global clock that sees both edges.
Every channel input but the reset is registered, as it is in the partition,
and the reset may change at any time. Every output is compared at every
tick, the first-fail fields through the sticky flag. The prover proves it
in 5 s. ``test-proof-mutants`` runs the case of
``tests/cases/mutant_proofs.tsv``, the count gate fed the inverted clock,
and passes because the proof fails on the fail count at step 2. Compared
without the sticky flag, the first-fail gate's change fails the proof too.

The equivalence tool was tried first on the whole partition, its synthesized
netlist against the RTL, and gave no answer in either mode (``tools/README.rst``),
so this proof stands in for it. The mutant check's own proof of this
mutant is not changed by any of this, and it stays a survivor there.

Mask SRAM enable (``fmc_mask_unit.v:26``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the stuck enable the mask SRAM is read in every clock out of reset.
The address register loads only in the clock before an access, so an extra
read returns the word of the last access, which the macro's output already
holds, because the macro writes through (``A_REN`` is tied to 1). An
address loaded during reset, with no access after it, is the exception,
and every mode load in the partition follows an access by one clock as
long as no request comes before the previous acknowledge, which the top
keeps. The bench reaches the partition only through the top, so no port
that it drives can show the mutant.

It stayed a survivor until release 2.1. The mutant check's proof cuts the
macro out and sees its enable pin differ, and a proof of the partition with
both copies of the macro's contents was not written then (see section
Release 2.1: proof of the mask SRAM enable survivor). A property check of the partition with
the macros as black boxes (every mode load follows an enabled clock) fails
on free pins, through two requests in consecutive clocks, which is outside
what the top drives.

Weaknesses reported when the bench was written: the vector reset run reads
back a sample of the capture banks rather than every word (the capture run
reads every word of all 22 SRAMs), and the length of the slave's ERROR
period after a vector reset is bounded by the bench at 5 vec_clk plus 4
fab_clk cycles, which the interface manual does not state. DRAINED = 0,
once unchecked, is now checked exactly (above).

Release 1.1: mutant draws on the patched top
--------------------------------------------

``signoff run signoff/fmc_top_eco.toml`` draws its mutants with the
default seed, and that draw holds none in the lines that the STOPPED patch
changes (``fmc_decision.v`` 26 and 188 to 196, ``fmc_access_engine.v`` 14
and 93, ``fmc_top.v`` 365, 392 and 431 of the patched copy). A second draw
was wanted that takes one there.

How its seed was found. For release 1.1 the seed (68) was chosen by reading
the sign-off command's draw routine. That is not how a seed is chosen in
this project: it is found by trying draws. The draws were therefore tried
again, seed by seed from 1, each with
``signoff run signoff/fmc_top_eco.toml --only design,mutants --seed N``
on the patched sources of release 1.1 (unchanged since e9b1d31), until one
held a mutant in those lines:

.. list-table::
   :header-rows: 1

   * - Seed
     - Mutants in the changed lines
     - Result
   * - 1, 2, 3, 5
     - none
     - PASS, 202 to 289 s each
   * - 4
     - no draw judged
     - the check stopped before any mutant: with no mutant on,
       ``test=fabric_reset`` fails on the RTL as the mutant check builds it
       (below)
   * - 6
     - ``fmc_decision.v:190``, the reset stuck at 0 in ``reset | clear``
       ahead of STOPPED
     - PASS: 30 of 30 and 20 of 20 caught; that mutant caught by
       ``test=run_changes,seed=2`` in test mode

Seed 6 is the second draw of release 1.1 from now on, in place of 68.

A weakness that the seed-4 draw showed and that is not mended (the
testbench is release 1.1's and does not change in release 2.0): built as
that draw builds the RTL, with every mutant off, ``test=fabric_reset``
fails at 6,664 ns with ``slave in bus reset shows hreadyout 0 hresp 0``,
whatever Verilator's seed. That draw puts a mutant gate on ``fab_rst_n``
(``fab_rst_n & ~on[102]``) and one on ``vec_clk``, so that the slave's
reset arrives one simulation delta after the pin. The bench drives the bus
reset in ``reset_both`` with a blocking assignment, not after a clock edge
as ``fabric_reset_fall`` does, and its monitor samples the pin itself at
``posedge fab_clk``. The most likely cause, read from the bench and the
mutated netlist and not confirmed by a trace, is that this assignment
meets a ``fab_clk`` edge: the monitor then sees the reset at that edge and
the slave's registers do not. The design's slave resets synchronously from
the pin, so a zero-delay race of this kind says nothing of the silicon,
but the check cannot judge that draw until the bench drives the reset off
the clock edge.

Release 2.1: BRANCHED
---------------------

The BRANCHED patch carries the reference model and the testbench of release
2.1 beside its RTL. The model holds BRANCHED next to STOPPED. A BRANCH
decision of a group with RUN set sets it, and the group that starts a test
clears it before its own decision, as CLEAR and the vector reset do. The
testbench keeps the value of each flag over time, changed at edge ``t + 10``
of every group, at the end of a CLEAR and at the release of a vector reset,
and judges bits 2 and 3 of every STATUS read against it. Either value is
allowed only while a change lies between the earliest edge that can sample
the read and the latest one that the end of the transfer allows.

The bench already has the twelve runs that the sign-off allows, so the new
checks are placed in existing runs and the plusargs of the 2.1 design are
those of 1.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks of STOPPED and BRANCHED
   * - ``test=decision_rules``
     - For each flag, in one RUN, a test that sets it followed by one that
       passes, and a test that passes followed by one that sets it. Then
       RUN set again before any group, a test started by the rise of RUN
       that passes and one that sets the flag, a start group that sets it,
       and CLEAR with RUN 0 and with RUN 1. Last, a test that stops and
       branches followed by one that passes.
   * - ``test=vector_reset``
     - A test that stops and branches, then the vector reset alone, after
       which both bits read 0.
   * - ``test=fabric_reset``
     - A test that stops and branches, then the bus reset alone, with RUN
       clear and again with RUN set. Both bits read 1 after each.
   * - ``test=bus_rules``
     - For each flag, 36 STATUS reads from before to after the edge that
       sets it, each checked against its sampling edge as worked out from
       the clocks.
   * - ``test=reset_phases``, both seeds
     - A STATUS read after each of the 48 resets (see below).

The full bench run, ``signoff run signoff/fmc_top_v2_eco.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff/fmc_top_v2_eco.bench``,
gave SIGNOFF PARTIAL with all five checks passed:

::

    PASS  bench        16 of 16 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  mutants      2 of 2 items passed, 280 s
    test=bus_rules
      STATUS racing a STOP: 9 reads sampled before the edge, 15 at it, 12 after it, 2 that the judge left open
      STATUS racing a BRANCH: 11 reads sampled before the edge, 8 at it, 17 after it, 4 that the judge left open
      STATUS reads: 105 with BRANCHED 0, 29 with 1, 4 with either, after 50 BRANCH decisions
    test=decision_rules
      STATUS reads: 26 with BRANCHED 0, 8 with 1, 0 with either, after 13 BRANCH decisions

The twelve runs took 21.5 s of simulation together. Coverage is 99.0% of
lines (511 of 516) and 98.3% of branches (230 of 234). The lines of
BRANCHED are all covered, and the four branches missed are the access
engine's default state and three branches of the slave (``fmc_ahb_slave.v``
70, 76 and 90). The default draw of mutants has none in the lines of the
BRANCHED patch and gave 30 of 30 caught (1 set aside) and 20 of 20 (2 set
aside).

Each check of BRANCHED was seen to fail. Copies of the 2.1 RTL with one
fault each, built outside the repository as the sign-off builds the bench,
fail these runs and pass the rest:

.. list-table::
   :header-rows: 1

   * - BRANCHED in the copy
     - Runs that fail
   * - set one edge late, with the race check's own comparison taken out
     - ``test=bus_rules``
   * - not cleared by the group that starts a test
     - ``test=decision_rules``, ``test=bus_rules``, ``test=workload``
   * - not cleared by CLEAR
     - ``test=decision_rules``
   * - not cleared by the vector reset
     - ``test=vector_reset``, ``test=compare_valid``, both
       ``test=reset_phases`` and both ``test=run_changes`` runs
   * - cleared by the bus reset as well (the access engine's reset)
     - ``test=fabric_reset``

STOPPED unseen in ``test=reset_phases``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No STATUS read of the 1.1 bench's ``test=reset_phases`` saw STOPPED set.
The run's eight labels take random policies, and seed 1 draws one label
that stops on fail, with a threshold of 994 and a continue count of 12,
which no test reached (0 STOP decisions in the run). STATUS was read only
in rounds that left RUN set. Label 6 now stops and label 7 branches at
their first failing group, STATUS is read after every reset, and the run
fails when no read saw STOPPED or BRANCHED set.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.1 bench
     - 2.1 bench
   * - ``test=reset_phases``
     - 11 reads, none with STOPPED 1
     - 52 reads, 8 with STOPPED 1 and 8 with BRANCHED 1
   * - ``test=reset_phases,seed=2``
     - 7 reads, 1 with STOPPED 1
     - 53 reads, 4 with STOPPED 1 and 6 with BRANCHED 1

Without the two policies, ``test=reset_phases`` fails with ``no STATUS read
around the resets saw STOPPED set``. The run with seed 2 then passes,
because its draw holds labels that stop.

Window check and a flag set one edge late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 window put the earliest sampling edge two ``fab_clk`` and two
``vec_clk`` periods after the read's address phase. The sampling edge, the
third ``vec_clk`` edge after the request rises, lies up to one ``vec_clk``
period later than that bound, so a read sampled at the setting edge itself
was allowed either value, and a flag set one edge late read 0 only where 0
was allowed. Only the race check of ``test=bus_rules``, which works out the
sampling edge from the clocks, could fail it. The window now takes the
sampling edge from the clocks as well. A read is left open only when its
request rises within 0.1 ns of a ``vec_clk`` edge, or when a change lies
between the sampling edge and the bound that the end of the transfer
gives.

The late copies below were made outside the repository, each with the
flag's register followed by one more register. Where the table says so,
the race check's own comparison was taken out, so that the window alone
judged.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Result
   * - 1.1, STOPPED one edge late
     - 1.1, race comparison taken out
     - all 12 runs pass
   * - 1.1, STOPPED one edge late
     - 1.1
     - ``test=bus_rules`` fails in the race check, 11 runs pass
   * - 2.1, STOPPED one edge late
     - 2.1, race comparison taken out
     - ``test=bus_rules`` and both ``test=reset_phases`` runs fail
   * - 2.1, BRANCHED one edge late
     - 2.1, race comparison taken out
     - ``test=bus_rules`` fails
   * - 2.1 as patched
     - 2.1
     - all 12 runs pass (the full bench run above)

::

    STOPPED late:   BENCH FAIL at 158060.913 ns:  read 0x10004 size 2 read 0x00000001, expected OKAY 0x00000005
    BRANCHED late:  BENCH FAIL at 168524.498 ns:  read 0x10004 size 2 read 0x00000001, expected OKAY 0x00000009

The judge now leaves 2 of the 36 race reads open for STOPPED, against 9 in
1.1.

Bus reset at the ``fab_clk`` edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cause was traced in a copy of the 1.1 bench with a monitor of both
clocks and the bus reset, built with the command of the seed-4 mutant
build. The reset that fails is the second bus reset of
``test=fabric_reset``, during a read. ``fabric_reset_fall`` assigned the
pin non-blocking right after the rising edge at 6,659.347 ns, and Verilator
runs a non-blocking assignment in an initial block as a blocking one (it
warns with INITIALDLY on both lines). The reset monitor read the pin low at
that edge, while the slave, whose reset passes the mutant gate
``fab_rst_n & ~on[102]``, still answered ``hreadyout`` 0 at the falling
edge at 6,664.353 ns and so had not taken the reset at that edge. The
blocking assignment in ``reset_both`` runs only at power-on, before the
first ``fab_clk`` edge, and took no part. The record above was right that a blocking assignment
met a clock edge, but not about which one.

Every change of the bus reset is now made a quarter of the ``fab_clk``
period after a rising edge. The master sees it at the falling edge, and the
slave and the monitor at the next rising edge. ``reset_both`` no longer
drives the pin, which ``bench_idle`` holds low from time 0. The runs below
use the mutant builds' own command with every mutant off:

.. list-table::
   :header-rows: 1

   * - Mutant build
     - Bench
     - Runs that fail
   * - 1.1, seed 4
     - 1.1
     - ``test=fabric_reset`` (at 6,664.353 ns) and both
       ``test=reset_phases`` runs, each with ``slave in bus reset shows
       hreadyout 0 hresp 0``
   * - 1.1, seed 4
     - 1.1 with this change alone
     - none
   * - 2.1, seed 4
     - 2.1 without this change
     - the same three, ``test=fabric_reset`` at 6,664.353 ns
   * - 2.1, seed 4
     - 2.1
     - none

The seed-4 draw of the 2.1 top is now judged, and it passes (below). The
1.1 bench in the repository does not change, so 1.1's own seed-4 draw is
still not judged.

Mutant draws on the 2.1 top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Draws were tried from seed 1 up, one at a time, each with
``signoff run signoff/fmc_top_v2_eco.toml -j 4 --only design,mutants --seed
N --out build/signoff/fmc_top_v2_eco.seedN``, until one held a mutant in the
lines that the BRANCHED patch adds (``fmc_decision.v`` 26, 27 and 199 to
208, ``fmc_access_engine.v`` 15 and 94, ``fmc_top.v`` 366, 393, 394 and
434 of the patched copy). Every draw passed both bars.

.. list-table::
   :header-rows: 1

   * - Seed
     - All
     - Control
     - Mutants in the BRANCHED lines
     - Time
   * - 1
     - 26 of 30
     - 19 of 20
     - none
     - 362 s
   * - 2
     - 30 of 30
     - 19 of 20
     - none
     - 254 s
   * - 3
     - 28 of 30
     - 20 of 20
     - none
     - 290 s
   * - 4
     - 26 of 30
     - 19 of 20
     - none
     - 340 s
   * - 5
     - 29 of 30
     - 19 of 20
     - none
     - 283 s
   * - 6
     - 30 of 30
     - 20 of 20
     - none (``fmc_decision.v:191``, a STOPPED line, caught)
     - 253 s
   * - 7
     - 28 of 30
     - 18 of 20
     - none
     - 289 s
   * - 8
     - 28 of 30
     - 19 of 20
     - none
     - 298 s
   * - 9
     - 29 of 30
     - 20 of 20
     - none
     - 207 s
   * - 10
     - 30 of 30
     - 18 of 20
     - ``fmc_decision.v:206``, caught by
       ``test=run_changes,seed=2,scan_mode``
     - 284 s

Seed 10 is the first draw that takes a mutant in the BRANCHED lines. The
mutant sets the flag at the start of every test in place of clearing it:

::

    2,all,caught,"test=run_changes,seed=2,scan_mode","../../var/cache/readfield-fmc/build/branched/src/
      rtl/fmc_decision.v:206: bit 0 of a constant inverted in 'branched <= 1'b0;', in the logic of
      u_decision.branched"

Release 1.1 unchanged
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/fmc_top_eco.toml -j 4 --only lock,design,bench --out
build/signoff/fmc_top_eco.bench`` on the 1.1 sources gave SIGNOFF PARTIAL
with lock, design and bench passed (16 of 16 items), before and after these
changes, with the same figures (``bench_cycles=23989``) and, in every run,
the same printed notes.

Open
~~~~

- Seeds 3, 4, 8, 9 and 10 leave survivors on the path of the bus reset
  into the vector half of the crossing (``u_reset.u_fabric_sync`` and
  ``fabric_in_reset`` in ``fmc_reset_control.v``). No run shows whether
  the bus reset alone resets that half. Mutant 17 of seed 9 and mutants
  105 and 110 of seed 10 survive the bench without the bus reset change
  as well, so the change did not cost them.
- The latest sampling edge of the window is still bounded from the end of
  the transfer, so a flag set one edge early is found by the race check
  of ``test=bus_rules`` alone. That check leaves 2 and 4 of its 36 reads
  to the judge.
- The netlist simulations of the sign-off (gatesim) were not run with
  this bench.

Release 2.1: proof of the mask SRAM enable survivor
---------------------------------------------------
Mutant 7 of the partition's draw puts 1 in place of
``access_select | tag_valid`` in the load of ``u_mask.sram_enable``, so
the mask SRAM is enabled in every clock out of reset. In the mutant check's
mutated netlist the select bit is ORed into that load alone, and the
address gate's enable is a separate term that the mutant leaves as built.

The mode register is the only reader of the macro's output, and it loads
one clock after an enabled edge. A group's load (``stage0_valid``) follows
the edge that its tag enabled. A bus read's load (``mask_capture``)
follows the edge that ``mask_select`` enabled, as long as the access
port's held registers (``fmc_access_port.v``, lines 137 to 161) still hold
that read, which only a request in the next clock can spoil. At that edge
both designs make the same read or write, at the same address, on the same
contents, because ``sram_write`` implies the enable in both. The extra
reads of the mutant therefore change the macro's output only between mode
loads. Where the address was loaded during reset, the mutant's output
differs from the built one's until the next access, and no mode load can
fall in that time.

Proof
~~~~~

``make proof-mutants`` now also runs ``checks/mutant_proofs/mask_prove.sh``
into ``build/proofs/mask_enable/proof``. The partition as built
(``fmc_part`` from ``rtl/``, unchanged) runs in a miter with a mutated copy
of the mask unit, which is fed from the nets of ``u_mask`` by hierarchical
references. The two units' ``modes`` are asserted equal at every tick.
Since ``modes`` is the unit's only output, a partition built on the mutant
differs from the built one at no pin as long as that holds. The design is
read with ``read_slang`` and proved by ABC's PDR through SymbiYosys, with a
global clock that sees both edges and the clock gate cell of the
clock-gate proof.

The macro is modelled from the PDK's functional model
(``sram_macro.v``). A write with ``A_REN`` high drives ``A_DOUT`` with the
merged word, a read drives the stored word, and nothing changes without
``A_MEN``. The mutated unit's macro keeps no array of its own and reads the
built macro's array at its own address (``mask_sram_mirror.sv``), so both
copies have the same contents by construction. That is sound only while
both macros write the same words at the same ticks, and the mirror asserts
this at every tick. The array starts with any contents, and every register
of both units starts at zero.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Kept by
     - Justification
   * - ``scan_en`` is 0
     - the miter, which ties it
     - The interface manual (section Test ports) requires both scan pins
       at 0 in functional mode. ``scan_mode`` is left free.
   * - ``acc_req`` is never 1 in two consecutive clocks
     - an assumption in ``top_pins.sv``
     - The access engine's ``partition_request`` is ``serve`` of
       ``STATE_DRAIN`` (``fmc_access_engine.v``, lines 100 and 196 to
       199), and with a partition address that state always leaves for
       ``STATE_PARTITION``, or for ``STATE_IDLE`` under reset, at the next
       edge (lines 163 to 172). The station registers the pulse once
       (``fmc_station.v``, line 59). The interface manual, section
       Partition pins, gives the stronger rule that no request comes
       before the previous acknowledge.
   * - Every pin changes only at a rising edge of ``clk``
     - registers in ``top_pins.sv``
     - All pins but ``cmp_*`` and ``scan_mode`` leave registers of the
       top. The partition samples every pin only at rising edges, by its
       flip-flops and by clock-gate latches that are closed while ``clk``
       is high.

The proof needs neither the drain nor the rule that no request comes while
a group is in the partition.

::

    mask_enable, proof: SBY 23:37:29 [mask_miter_proof] DONE (PASS, rc=0) in 42 s
    engine_0: Proved output 0 in frame 3.
    engine_0: Proved output 4 in frame 9.
    engine_0: Property proved.  Time =    33.11 sec

Outputs 0 to 3 are the mirror's write checks and output 4 is ``modes``.
Eight runs of the proof took 42 to 64 s, with other jobs on the machine.

Failing cases
~~~~~~~~~~~~~

``make test-proof-mutants`` runs two more rows of
``tests/cases/mutant_proofs.tsv``. Each must fail the proof on the
``modes`` assertion. A counterexample of the proof need not reach a pin.
In one run it ended with the two ``modes`` apart just as a reset cleared
the acknowledge that would have carried them, and its replay found no
differing pin in 40 steps. The script therefore searches with Yices for the
shortest run in which the access port loads a differing mask word into
``acc_rdata``. That run's inputs and initial array words are replayed on
the built partition beside the partition built on the changed unit
(``mask_outputs.sv``, every output pin compared), which must fail on a pin.
Each case works in ``build/proofs/mask_enable/`` under its own name.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Proof
     - Bus read, then pins
   * - ``back_to_back_requests``
     - the request rule dropped
     - fails on ``modes`` at step 15 in 15 s (15 to 227 s over seven runs)
     - step 9 in 1 s, ``acc_rdata`` at step 11 in 14 s
   * - ``tag_valid_stuck_at_0``
     - ``access_select`` as the enable, so no group read is enabled
     - fails on ``modes`` at step 9 in 10 s
     - step 9 in 1 s, ``acc_rdata`` at step 11 in 14 s

In the first case a bank write and a mask read come in consecutive
clocks, so the capture made for the write loads the macro's output before
the read's own access. The built unit then still holds its start value,
while the mutant has already read the array at the address it starts
with. In the second a group's mode load, which the changed unit does not
enable, comes just before the acknowledge of a bank read. A mask read two
clocks after the bank read has overwritten the held registers, so that
acknowledge returns ``modes``. The top never issues that request before
the acknowledge nor mixes a group with bus reads, but the proof assumes
neither, so the case stands.

``make proof-mutants test-proof-mutants`` passed in 1 min 50 s with the
channel proof and its case. Two runs before it took 2 min 42 s and
4 min 38 s, the difference being mostly PDR's time on the first case. Run by hand on
two other inputs, the script failed as it should. With ``enable=1'b1`` the
proof passed, and the case was reported as a miss. With
``enable=tag_valid`` bus writes no longer enable the macro, and the proof
failed on the mirror's check of the write enables
(``mask_sram_mirror.sv:31``), not on ``modes``.

Tried first
~~~~~~~~~~~

A miter of two whole partitions, every array in both, came to 340,000
flip-flops after the global-clock conversion, and its AIGER model could
not be written because of undefined bits in the history read mux. The
mask units side by side with an array each left PDR at frame 8 with about
20,000 clauses after 10 minutes, stopped there, because it has to learn
that the two arrays agree word by word. Signal correspondence (``scorr``)
ahead of PDR proved that version in 1,001 s, which is too long for CI. The
mirror takes the equality of the arrays out of the prover's work.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Before
     - After
   * - ``fmc_mask_unit.v:26`` (partition, mutant 7)
     - survives, kept with its reason
     - survives the bench, proved to change no output of the partition
       (``make proof-mutants``)

Not covered
~~~~~~~~~~~

The tool proves ``modes`` equal. That the pins are then equal follows from
``modes`` being the unit's only output, and no tool checks it for the
survivor. Registers without a reset (``sram_addr``, ``modes``, the macro's
output) start at zero in both units rather than at any equal value. The
macro model holds no timing, ``A_DLY`` or BIST behaviour. Scan shift
(``scan_en`` 1) opens every gate and is outside the proof. The mutant
check's own proof cuts the macro out, so mutant 7 stays a survivor in the
sign-off report. PDR's run time and its counterexamples vary from run to
run, so the failing cases judge the failure of the proof only by its
assertion and take the pin evidence from the deterministic search.

Tools: Yosys 0.69+post with ``read_slang``, SymbiYosys 0.68, ABC from
``yosys-abc``, Yices 2.7.0. Run on commit 36df11e, whose ``rtl/`` is that
of 602a4e1.

Release 3.0: mask flags after CLEAR and reset
---------------------------------------------

Release 3.0 clocks each channel's ``sticky`` on the count gate and its
``mask_flag`` and ``eligible_count`` on a new gate, ``u_group_gate``, whose
enable is ``reset | clear | group_valid`` (``fmc_channel.v``, line 86). The
partition's mutant draw with seed 1 left this survivor:

::

    95,control,survived,,"rtl/fmc_channel.v:86: 'reset | clear' inverted, in the logic of
      slice[6].u_channel.u_group_gate.enable"

With the enable inverted, a CLEAR or a vector reset with no valid group in
the same cycle leaves the gate shut, and a mask flag set before it stays
set. The next test's start group clears the flag before its own fails, so
the stale flag changes no decision, and it shows only in bit 17 of the
channel's status word. The testbench reads every history after a CLEAR and
after a vector reset, but the mutant survived those reads, so channel 6 of
partition NW cannot have held a set flag when they were made.

Flags bench
~~~~~~~~~~~

``tests/benches/fmc_flags_tb.sv`` (top ``fmc_flags_tb``) is a second bench
of ``fmc_top``. It uses the bus, sequencer, reset and table tasks of the
testbench and the reference model, so the model also judges every transfer
and decision, and it adds checks of its own with the values of the
interface manual (sections Channel modes and Address map). Label 9 puts
five local channels of every partition in the modes below, all others in
mode 0, and a policy that never stops or branches. A test is a start group
and one more group, with RUN set before them and cleared after them.

.. list-table::
   :header-rows: 1

   * - Local channel
     - Mode
     - Start group fails (lanes)
     - Second group fails (lanes)
     - Count, sticky, mask flag
     - First failing vector
   * - 6
     - 2
     - 1, 2
     - 0 to 3 (masked)
     - 2, 1, 1
     - start group, lane 1
   * - 25
     - 2
     - 3
     - 0 to 3 (masked)
     - 1, 1, 1
     - start group, lane 3
   * - 17
     - 2
     - none
     - 0, 2
     - 2, 1, 1
     - second group, lane 0
   * - 12
     - 3
     - 0, 1
     - 2
     - 3, 1, 0
     - start group, lane 0
   * - 30
     - 0
     - 0
     - 0
     - 2, 1, 0
     - start group, lane 0

The run is:

1. a test, then fields 0, 1 and 2 of the 20 histories read against the
   table;
2. CLEAR written with RUN 0 (CTRL = 2), with no group offered, then every
   field read as 0;
3. a second test and the same reads against the table;
4. ``vec_rst_n`` alone (``fab_rst_n`` stays high) for 16 ``fab_clk``
   cycles, the minimum of the specification (160.2 ns with seed 1), then
   CTRL read back to back until OKAY and every field read as 0. The
   history reads are not held back further, since a partition access waits
   for the drain by itself (interface manual, Where requests meet).

Each read is an immediate assertion that calls ``$error`` on a wrong value
or response. The bench prints the number of checks (240 a run) and fails
when it made none. With the call of the four steps taken out of a copy of
the bench it printed ``BENCH FAIL at 360.938 ns: no history word was
checked``. Both runs, ``+seed=1`` and ``+seed=2``, differ in the phase and
drift of ``fab_clk``. Each simulates about 38 us (6,100 ``vec_clk``
cycles) and took 0.24 to 0.51 s in Verilator.

The bench stands as an ``[[extra_bench]]`` in ``signoff/fmc_part_v3.toml``,
with the top's RTL among its files as the design's own bench has it, and in
``signoff/fmc_top_v3.toml``. ``signoff validate`` accepted both.

Results
~~~~~~~

``signoff run signoff/fmc_part_v3.toml -j 4 --only lock,design,bench,mutants
--seed 1 --out build/signoff/xbench.seed1`` gave SIGNOFF PARTIAL with all
four checks passed in 5 min 23 s:

::

    PASS  bench        15 of 15 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 322 s
          note: all: 100.0% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release
    95,control,caught,fmc_flags_tb.seed=1,"rtl/fmc_channel.v:86: 'reset | clear' inverted, in the
      logic of slice[6].u_channel.u_group_gate.enable"

.. list-table::
   :header-rows: 1

   * - Seed 1 draw of the partition
     - Without the flags bench
     - With it
   * - All mutants
     - 30 of 30 caught (1 set aside)
     - 30 of 30 caught (1 set aside)
   * - Control mutants
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - Mutant 95 (``fmc_channel.v:86``)
     - survived
     - caught by ``fmc_flags_tb.seed=1``

The first column is from the report of the earlier run of the same draw in
``build/signoff/fmc_part_v3.seed1``. The bench check runs the design's own
bench alone (its twelve ``fmc_tb`` runs, all BENCH PASS). The flags bench
ran with no mutant on inside the mutant check, twice for each seed, and
ended with BENCH PASS each time. ``signoff run signoff/fmc_top_v3.toml -j 4
--only lock,design,bench,mutants --out build/signoff/xbench.top`` also
passed (bench 16 of 16, mutants 30 of 30 and 20 of 20), with the flags bench
passing with no mutant on. Its default draw holds no mutant that only the
flags bench catches.

The mutant was also made by hand in a copy of ``rtl/`` outside the
repository, in every channel (``.enable(~(reset | clear) | group_valid)``),
and the bench was run on it and on ``rtl/`` in the simulator
(``SIM_RUN`` of ``tools/tools.mk``, with the kit's cell and SRAM models):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+seed=1``
     - ``+seed=2``
   * - ``rtl/``
     - BENCH PASS, 240 checks
     - BENCH PASS, 240 checks
   * - copy with the inverted enable
     - BENCH FAIL, 48 mismatches
     - BENCH FAIL, 48 mismatches

The 48 are 24 of the bench's own checks (bit 17 still set on the 12 flagged
channels after CLEAR and again after the vector reset) and the model's 24
on the same reads. Count, sticky and first-fail fields read 0 in both:

::

    BENCH FAIL at 11190.229 ns: after CLEAR: channel 6 field 0 OKAY 0x00020000, expected 0x00000000
    BENCH FAIL at 29534.045 ns: after the vector reset: channel 6 field 0 OKAY 0x00020000, expected 0x00000000

Open
~~~~

- At a release the mutant bars bind on the design's own bench alone, which is
  the testbench in ``tb/``, unchanged in release 3.0, so mutant 95 still counts as a survivor
  there (control 85%, above the bar of 70%).
- Survivors 101 (``fmc_capture_bank.v:22``) and 106 (``fmc_part.v:61``) of
  the same draw are not answered by this bench.
- The flags bench was not run in test mode (``scan_mode``), in the netlist
  simulations of the sign-off (gatesim) or for coverage.
