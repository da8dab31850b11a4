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

``signoff run --only mutants`` on the same commit passed at both levels
(top 152 s, partition 133 s), with these survivors, which still need better
tests:

- ``fmc_control.v:28``, bit 2 of the drain counter's increment inverted: the
  bench checks DRAINED only once it is 1, so a drain that ends late by a few
  clocks is not seen.
- ``fmc_channel.v:48``, saturation of one channel's fail count stuck at 0:
  the capture run saturates other channels, not channel 31 of SE.
- ``fmc_channel.v:83`` and ``:70``, the clear and reset terms of a fail count
  and its clock gate enable: a CLEAR of a channel whose count is non-zero is
  not read back on every channel.
- ``fmc_channel.v:84`` and ``:82``, bit 15 of the cleared count and bit 9 of
  one channel's count stuck at 0: no read sees those bits set in those
  channels.
- ``fmc_mask_unit.v:26``, the mask SRAM's enable stuck at 1 in reset: it only
  wastes a read.
- ``fmc_clock_gate.v:8``, a gate's clock inverted: a first-fail capture on the
  falling edge gives the same value in the zero-delay simulation.
- ``fmc_part.v:61``, the reset pin's bypass in scan mode, which no functional
  run exercises.

Weaknesses reported when the bench was written: DRAINED = 0 is never checked
exactly, the vector reset run reads back a sample of the capture banks rather
than every word (the capture run reads every word of all 22 SRAMs), and the
length of the slave's ERROR period after a vector reset is bounded by the
bench at 5 vec_clk plus 4 fab_clk cycles, which the interface manual does not
state.
