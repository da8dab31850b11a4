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

Weaknesses reported when the bench was written: DRAINED = 0 is never checked
exactly, the vector reset run reads back a sample of the capture banks rather
than every word (the capture run reads every word of all 22 SRAMs), and the
length of the slave's ERROR period after a vector reset is bounded by the
bench at 5 vec_clk plus 4 fab_clk cycles, which the interface manual does not
state.
