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

It stays a survivor. The mutant check's proof cuts the macro out and sees
its enable pin differ, and a proof of the partition with both copies of the
macro's contents was not written. A property check of the partition with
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
