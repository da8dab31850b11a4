Power of release 3.0
====================

Release 3.0 is release 2.1's function laid out again for lower power. Its
power is the figure of sign-off's power check at the typical corner
(typ_1p20V_25C) on the testbench's default workload run, 23,989 vec_clk
clocks in 149,927 ns. The targets are 9.8 mW for the partition and 45.0 mW
for the top with its four partitions, against 11.15 and 51.25 mW at
release 2.0.

Baseline
--------

The baseline is commit 0ee562f. Two power-only sign-off runs on the held
testbench had been made before this record and were only read here:
``build/signoff/fmc_part_v2`` (release 2.0 partition, 11.152 mW) and
``build/signoff/fmc_top_v2_eco`` (release 2.1 top, 51.245 mW).

The testbench prints the compare stream as ``FIGURE stream_start_ns 45930``
and ``FIGURE stream_end_ns 69680``. ``signoff/fmc_part_v2_stream.toml`` and
``signoff/fmc_top_v2_eco_stream.toml`` include the level's configuration and
set ``[power] from_ns`` and ``to_ns`` to these figures. Both pass
``signoff validate``, and were run one after the other, the partition first:

.. code-block:: sh

   signoff run signoff/fmc_part_v2_stream.toml --only power --out build/signoff/fmc_part_v2.stream -j 4
   signoff run signoff/fmc_top_v2_eco_stream.toml --only power --out build/signoff/fmc_top_v2_eco.stream -j 4

Both passed the power check (3 of 3 and 4 of 4 items, SIGNOFF PARTIAL as
``--only`` gives) over 23,750 ns, at 24.471 and 63.762 mW. The 3.0
configurations ``signoff/fmc_part_v3_stream.toml`` and
``signoff/fmc_top_v3_stream.toml`` are the same over the 3.0 configurations.
They pass ``signoff validate`` and have not been run.

The four runs were broken down with ``make power-breakdown``, whose script
is ``checks/power/breakdown.py``:

.. code-block:: sh

   make power-breakdown POWER_PART_RUN=build/signoff/fmc_part_v2 POWER_TOP_RUN=build/signoff/fmc_top_v2_eco \
     POWER_COUNTED=build/signoff/fmc_part_v2.record-2.0
   make power-breakdown POWER_PART_RUN=build/signoff/fmc_part_v2.stream POWER_TOP_RUN=build/signoff/fmc_top_v2_eco.stream \
     POWER_COUNTED=build/signoff/fmc_part_v2.record-2.0 \
     POWER_AGAINST_PART=build/power/fmc_part_v2/fmc_part_v2.csv \
     POWER_AGAINST_TOP=build/power/fmc_top_v2_eco/fmc_top_v2_eco.csv
   make test-power-breakdown

Each exited 0. The tables and CSV files are in ``build/power``, one folder
for each run.

How the groups are made
~~~~~~~~~~~~~~~~~~~~~~~

The script reads the run's ``power/instances.tsv``, ``report.json``,
``activity/activity.tcl`` and Liberty copies, and starts a timer session of
its own (``checks/power/session.tcl``) on the run's database, typical SPEF,
``power/ports.sdc`` and activity. The session is in the open timer, because
the router's batch mode cannot read the database that sign-off writes. In
all four runs it gives every instance exactly the power of
``instances.tsv``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Group
     - What it holds
   * - SRAM, by role
     - Mask SRAM (``u_mask``), capture SRAMs (``capture[*]``) and policy
       SRAMs (``u_decision.u_policy``). Each access type is the ``A_CLK``
       energy of its ``A_MEN``, ``A_WEN``, ``A_REN`` state (mean of rise and
       fall) times the product of the pins' duties times the clock density.
       Other pins are the instance's power with its clocks stopped, less
       leakage, and the SRAM's leakage stays in its group.
   * - clock-tree buffers
     - Buffers and inverters reached from the clock sources through buffers,
       inverters and clock gates.
   * - clock gates
     - ``sg13g2_*lgcp*`` cells, dynamic power.
   * - register clock pins
     - Each sequential cell's power with the density of its other pins set
       to zero and their duties kept, less leakage.
   * - registers
     - The rest of the sequential cells' dynamic power.
   * - combinational
     - Every other cell's dynamic power, fill, tie and antenna cells
       included.
   * - leakage
     - Leakage of all standard cells.
   * - partitions
     - At the top, 4 x ``power_mw`` of the partition run given.

Lines headed "of which" are parts of the line above them and are not added
again. Spare cells are those named ``spare_*``. The tree buffers driving only
spare flops are those whose every load, leaving out antenna diodes, is a
spare flop's clock pin or another such buffer.

The clock network is traced instead of taken from the timer, because the
run's SRAM Liberty copies give ``A_DOUT`` a combinational arc from ``A_CLK``,
so the timer's clock network continues into the data logic. The duties are
kept on the silenced pins because the flops' clock pin energy depends on the
states of ``D``, ``Q``, ``RESET_B``, ``SCD`` and ``SCE``.

The SRAM parts agree with each instance's total in ``instances.tsv`` to
within 2e-4 % (limit 1 %), and the groups with ``power_mw`` to within
1e-4 mW (limit 0.1 %). ``make test-power-breakdown`` passes a small run and
ten faulty copies of it fail, each with its own message: a missing column,
an unparsed line in ``instances.tsv`` and in the activity, an SRAM of no
known role, a block with no run given, an instance the timer does not know,
a report figure 0.5 % off, an SRAM read energy 10 % off, a timer figure that
differs from the run, and a report with no ``power_mw``. These cases read a
stored timer session, so the session itself was exercised only on the four
runs above.

Partition
~~~~~~~~~

In both tables the first column is the whole run and the second the compare
stream, each in mW averaged over its own time.

.. list-table:: Power of fmc_part_v2.stream against fmc_part_v2 by group (mW)
   :header-rows: 1
   :widths: 30 30 12 12 12

   * - Group
     - Line
     - fmc_part_v2
     - fmc_part_v2.stream
     - Difference
   * - mask SRAM (1 x 256x64)
     - read
     - 1.342
     - 7.941
     - +6.600
   * - 
     - write
     - 0.005
     - 0.000
     - -0.005
   * - 
     - idle, REN high
     - 0.042
     - 0.000
     - -0.042
   * - 
     - idle, WEN high
     - 0.000
     - 0.000
     - 0.000
   * - 
     - other pins
     - 0.014
     - 0.042
     - +0.028
   * - 
     - leakage
     - 0.000
     - 0.000
     - 0.000
   * - capture SRAMs (4 x 256x64)
     - read
     - 0.346
     - 1.920
     - +1.574
   * - 
     - write
     - 0.005
     - 0.194
     - +0.188
   * - 
     - idle, REN high
     - 0.207
     - 0.249
     - +0.041
   * - 
     - idle, WEN high
     - 0.000
     - 0.000
     - 0.000
   * - 
     - other pins
     - 0.013
     - 0.065
     - +0.051
   * - 
     - leakage
     - 0.001
     - 0.001
     - 0.000
   * - clock-tree buffers
     - buffers and inverters
     - 3.201
     - 4.361
     - +1.159
   * - 
     - of which driving only spare flops
     - 0.241
     - 0.241
     - 0.000
   * - clock gates
     - cells
     - 0.206
     - 0.236
     - +0.030
   * - register clock pins
     - clock pins
     - 3.240
     - 5.859
     - +2.618
   * - 
     - of which spare flops
     - 0.248
     - 0.248
     - 0.000
   * - registers
     - other pins
     - 1.342
     - 2.129
     - +0.787
   * - 
     - of which spare flops
     - 0.000
     - 0.000
     - 0.000
   * - combinational
     - cells
     - 1.182
     - 1.472
     - +0.290
   * - 
     - of which spare gates
     - 0.000
     - 0.000
     - 0.000
   * - leakage
     - standard cells
     - 0.004
     - 0.004
     - 0.000
   * - 
     - of which spare cells
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 
     - 11.152
     - 24.471
     - +13.319
   * - sign-off figure
     - report.json power_mw
     - 11.152
     - 24.471
     - +13.319

Over the whole run the clock takes 6.65 mW (60 %): the register clock pins
3.24 mW (29.1 %), the clock-tree buffers 3.20 mW (28.7 %) and the 81 clock
gates 0.21 mW. The mask SRAM follows with 1.40 mW (12.6 %), 1.34 mW of it
in reads, then the flops' other pins with 1.34 mW (12.0 %) and the
combinational logic with 1.18 mW (10.6 %). The capture SRAMs take 0.57 mW,
of which 0.21 mW is clocked idle with ``A_REN`` high. The 36 spare flops'
clock pins and the 32 tree buffers that drive only them take 0.49 mW
(4.4 %). Leakage is 0.005 mW.

Over the compare stream the partition takes 24.47 mW. The mask SRAM is
enabled on every clock (``A_MEN`` duty 1.0) and its reads take 7.94 mW
(32.5 %). The register clock pins rise to 5.86 mW and the tree to 4.36 mW,
while the spare lines stay as they are.

Top
~~~

.. list-table:: Power of fmc_top_v2_eco.stream against fmc_top_v2_eco by group (mW)
   :header-rows: 1
   :widths: 30 30 12 12 12

   * - Group
     - Line
     - fmc_top_v2_eco
     - fmc_top_v2_eco.stream
     - Difference
   * - policy SRAMs (2 x 256x32)
     - read
     - 1.395
     - 8.322
     - +6.927
   * - 
     - write
     - 0.005
     - 0.000
     - -0.005
   * - 
     - idle, REN high
     - 0.081
     - 0.000
     - -0.081
   * - 
     - idle, WEN high
     - 0.000
     - 0.000
     - 0.000
   * - 
     - other pins
     - 0.005
     - 0.024
     - +0.019
   * - 
     - leakage
     - 0.000
     - 0.000
     - 0.000
   * - clock-tree buffers
     - buffers and inverters
     - 1.978
     - 3.630
     - +1.651
   * - 
     - of which driving only spare flops
     - 0.163
     - 0.163
     - 0.000
   * - clock gates
     - cells
     - 0.094
     - 0.170
     - +0.076
   * - register clock pins
     - clock pins
     - 1.434
     - 4.474
     - +3.040
   * - 
     - of which spare flops
     - 0.292
     - 0.293
     - +0.001
   * - registers
     - other pins
     - 0.349
     - 1.213
     - +0.864
   * - 
     - of which spare flops
     - 0.000
     - 0.001
     - +0.001
   * - combinational
     - cells
     - 1.288
     - 1.313
     - +0.025
   * - 
     - of which spare gates
     - 0.000
     - 0.000
     - 0.000
   * - leakage
     - standard cells
     - 0.002
     - 0.002
     - 0.000
   * - 
     - of which spare cells
     - 0.000
     - 0.000
     - 0.000
   * - partitions (run fmc_part_v2, run fmc_part_v2.stream)
     - 4 x fmc_part
     - 44.608
     - 97.885
     - +53.277
   * - total
     - 
     - 51.239
     - 117.033
     - +65.794
   * - sign-off figure (partitions at 11.1535 mW)
     - report.json power_mw
     - 51.245
     - 63.762
     - +12.516

At the top the partitions are 87 % of the whole run's power. Of the top's
own 6.63 mW, the clock-tree buffers take 1.98 mW (30 %), the policy SRAMs
1.49 mW (22 %, 1.40 mW of it reads), the register clock pins 1.43 mW (22 %)
and the combinational logic 1.29 mW (19 %). The 44 spare flops' clock pins
and the 38 tree buffers that drive only them take 0.45 mW. Release 2.1 uses
one spare flop for BRANCHED, and it is still counted with the spare flops.

The partitions line is 4 x 11.152 mW from ``build/signoff/fmc_part_v2``.
The top's report counts each partition at 11.1535 mW (51.2453 mW less the
own cells' 6.6312 mW, over four). This is the ``power_mw`` of
``build/signoff/fmc_part_v2.record-2.0`` and ``fmc_part_v2.release``, whose
testbench ran 23,973 clocks against the held testbench's 23,989. That run is
given as ``POWER_COUNTED``, so the groups add up to sign-off's 51.245 mW,
and the table's total is 0.006 mW below it.

The top's stream run also counts each partition at 11.1535 mW. Its stream
figure is therefore the top's own cells from that run (19.15 mW) plus 4 x
the partition's stream figure (24.471 mW), 117.03 mW. Over the stream the
policy SRAMs are enabled on every clock and read 8.32 mW.

This record does not cover glitch power, which sign-off leaves out because
the activity comes from a simulation without cell delays, nor any run of
release 3.0.

Levers
------

Each trial layout of the partition below was built from the commit that
held its settings, judged by sign-off's power check (``--only power``, with
``-D layout=`` for a trial folder) and broken down with ``make
power-breakdown``. Figures are mW at typical on the whole workload run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings beyond the previous row
     - Total
     - Tree buffers
     - Gates
     - Register clock pins
     - Logic
     - Setup, hold (flow, ns)
   * - 2.0 partition
     - (baseline)
     - 11.152
     - 3.201
     - 0.206
     - 3.488
     - 1.182
     - +0.256, +0.066 (sign-off)
   * - B
     - quiet spare branch, channel registers on gated clocks, sink
       clusters over 100 um
     - 9.467
     - 2.513
     - 0.306
     - 2.118
     - 1.209
     - +0.163, +0.068
   * - A1
     - as B over 60 um, SRAM read enable on the memory enable
     - 7.808
     -
     -
     -
     -
     - +0.078, +0.019
   * - A2
     - read enable tied high again; a quiet gate of its own at each
       cluster far from free-running sinks; slew limit 0.6 ns on all nets;
       hold margin 0.15 ns
     - 10.390
     - 3.143
     - 0.347
     - 2.118
     - 1.563
     - +0.392, +0.131
   * - C
     - as A2 over 100 um
     - 10.188
     - 2.894
     - 0.342
     - 2.118
     - 1.563
     - +0.345, +0.114
   * - E
     - slew limit 0.75 ns on data paths only, hold margin 0.10 ns
     - 10.003
     - 2.883
     - 0.342
     - 2.118
     - 1.387
     - +0.312, +0.085
   * - commit 5cccca7
     - no gates of its own; clusters near free-running sinks first; setup
       margin 0.3 ns, hold margin 0.12 ns, slew limit on output ports
     - 9.523
     - 2.328
     - 0.306
     - 2.121
     - 1.491
     - +0.438, +0.101 (sign-off)

What each lever gave:

- Channel registers on gated clocks (the RTL change): register clock pins
  from 3.240 to 2.111 mW, less the 32 new gates' 0.10 mW, and their leaves
  went quiet with them.
- Quiet spare branch: the spare flops' clock pins from 0.248 to 0.007 mW
  (the enable register's own clock pin) and the buffers that only they need
  from 0.241 to 0.003 mW. With the quiet gate, 0.012 mW in all against 0.80
  at 2.0, a sixty-fifth.
- Sink clusters over 100 um: 868 tree buffers against 1,278 at 60 um, 0.19
  mW less in trials A2 and C.
- Slew limit on the data paths and setup margin: logic up by 0.3 mW, for
  setup from +0.163 to +0.438 ns. On all nets the limit also sized the
  clock tree up, 0.38 mW more; it now leaves the clock paths alone.

What failed on the way:

- The SRAM read enable driven by the memory enable (A1) reported 7.81 mW,
  with the mask SRAM's reads cut from 1.40 to 0.25 mW, because the power
  check multiplies the duties of two pins that are the same net. The real
  saving is the idle read energy, 0.25 mW, so the figure was false by about
  1.3 mW and the change was taken back (specification, section Release 3.0).
- A quiet gate of its own at each far cluster (A2 to E) gave every spare
  flop a free-running leaf within reach, but the free-running branches that
  reached those gates took 0.37 mW, against a budget of 0.08 mW for all the
  spare flops' clocking.
- The quiet gate at the centre of the clock's sinks took the partition's
  tree buffers up by 0.42 mW (9.921 mW in all) and drew the top's fab_clk
  tree out to five levels; beside the first free-running sink it gave 9.798
  mW at the partition.

Release 3.0 against 2.0
-----------------------

The 3.0 figures are those of the full sign-off runs with ``--record``
(``runs/signoff.csv``): the partition on the layout of commit c65ee7d, the
top on that built at e317ca6 (its layout T13). Stream figures are from
``signoff/fmc_part_v3_stream.toml`` and ``signoff/fmc_top_v3_stream.toml``,
run with ``--only power`` by ``make power-stream``; the top's stream is its own cells over the
stream plus four times the partition's stream figure, as for 2.0. All were
broken down with ``make power-breakdown``.

.. list-table:: Whole run (goal) and compare stream (reported), mW
   :header-rows: 1

   * - Level
     - 2.0 / 2.1, whole run
     - 3.0, whole run
     - Goal
     - 2.0 / 2.1, stream
     - 3.0, stream
   * - Partition
     - 11.152
     - 9.504
     - at most 9.8
     - 24.471
     - 23.830
   * - Top's own cells
     - 6.631
     - 6.008
     -
     - 19.15
     - 18.42
   * - Top with four partitions
     - 51.245
     - 44.025
     - at most 45.0
     - 117.03
     - 113.74

.. list-table:: By group, whole run, mW (2.0 partition and 2.1 top against 3.0)
   :header-rows: 1

   * - Group
     - Partition 2.0
     - Partition 3.0
     - Top's own 2.1
     - Top's own 3.0
   * - Mask or policy SRAMs
     - 1.403
     - 1.401
     - 1.486
     - 1.486
   * - Capture SRAMs
     - 0.572
     - 0.572
     -
     -
   * - Clock-tree buffers
     - 3.201
     - 2.307
     - 1.978
     - 1.674
   * - of which driving only spare flops
     - 0.241
     - 0.003
     - 0.163
     - 0.003
   * - Clock gates
     - 0.206
     - 0.306
     - 0.094
     - 0.099
   * - Register clock pins
     - 3.240
     - 2.115
     - 1.434
     - 1.156
   * - of which spare flops
     - 0.248
     - 0.007
     - 0.292
     - 0.011
   * - Registers, other pins
     - 1.342
     - 1.307
     - 0.349
     - 0.347
   * - Combinational logic
     - 1.182
     - 1.491
     - 1.288
     - 1.244
   * - Leakage
     - 0.004
     - 0.005
     - 0.002
     - 0.002

The partition's 1.65 mW come from the register clock pins (-1.13 mW, the
channel registers on gated clocks and the quiet spare flops) and the tree
(-0.89 mW, fewer leaves and no branch to the spare flops), against +0.31
mW of logic for the setup and slew repair and +0.10 mW for the 32 new
gates. The top's own cells save 0.62 mW, nearly all of it the spare flops'
clocking (0.44 mW) and a smaller tree; the RTL of the top did not change.
The spare flops' clocking, with the quiet gates (the breakdown's line
"quiet gates of spare flops", 0.002 and 0.004 mW) and their enable
registers (in "spare flops" of the register clock pins), is 0.012 mW a
partition and 0.018 mW in the top, against 0.80 and 0.74 mW
at 2.0. Over the stream the mask and policy SRAMs' reads dominate (7.94 and
8.32 mW), and those reads are the function, so 3.0 saves less there (3%)
than over the whole run (14%).
