Readfield-FMC specification
===========================

Readfield-FMC is the fail-mask and continue-on-fail controller of a tester
pin-card ASIC in IHP SG13G2. It takes the compare results of 128 channels,
four vectors in each 160 MHz clock, applies a per-label mode to each
channel, keeps a fail history and a capture of failing vectors, and returns
one decision (PASS, MASK, BRANCH or STOP) to the pattern sequencer for each
group of four vectors. Four identical hardened partitions (``fmc_part``, 32
channels each) do the per-channel work. The top (``fmc_top``) carries the
tags to them, merges their fail summaries into decisions and serves a 32-bit
AHB-Lite slave on the fabric clock.

Ports, registers, the address map and the outcome wherever requests meet
are given in the interface manual (Readfield-FMC interface) and are not
repeated here.

Structure
---------

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
   * - partition
     - ``fmc_part``
     - ``u_part_nw``, ``u_part_ne`` (R0), ``u_part_sw``, ``u_part_se`` (MX)
   * - top
     - ``fmc_top``
     - the die

The number of channels in a partition is the parameter ``CHANNELS`` in
``rtl/fmc_config.vh``, set to 32. It may be set between 16 and 32 after
trial synthesis. The compare bus of a partition is 8 x ``CHANNELS`` bits
wide and the throughput scales with it.

.. list-table:: Units of the partition
   :header-rows: 1

   * - Unit
     - Function
   * - compare front end
     - Registers ``cmp_data`` and ``cmp_valid`` at the pins.
   * - mask unit
     - One 256x64 SRAM holding a 2-bit mode per channel and label. It is
       read with the tag's label so that the mode is in a register when the
       group's compare data arrives.
   * - channel slices
     - For each channel, the fail test of the four lanes, the mode-2 mask
       flag and the fail history (16-bit saturating count, first failing
       vector address and label, sticky flag).
   * - capture
     - Four 256x64 banks, one per lane, each with a 9-bit write pointer and
       a full flag.
   * - summary
     - The group's count of decision-eligible failing channel-vectors (0
       to 128), in two steps, registered at the pins.
   * - access port
     - Bus reads and writes of the mask table and capture banks, and reads
       of the fail history and bank status.

.. list-table:: Units of the top
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - sequencer input
     - ``vec_clk``
     - Input registers at the west pins, ``seq_ready``, qualification by
       RUN, and the mark of the first group after RUN rose.
   * - stations
     - ``vec_clk``
     - One for the west pair and one for the east pair, in the band between
       the partitions' inner edges. A station registers everything that
       passes between the top and its two partitions: the tag, the
       partition reset, ``clear``, the access request and response, and the
       summaries.
   * - decision merge
     - ``vec_clk``
     - Policy table in two 256x32 SRAMs (word A and word B of the entry),
       the sum of the four summaries, counters C and K, and the decision
       output registers at the west pins.
   * - control and access engine
     - ``vec_clk``
     - CTRL, STATUS and COUNTERS, the drain counter, and the access engine,
       which serves one bus transfer at a time in a partition, in the
       policy SRAMs or in the control registers.
   * - AHB slave
     - ``fab_clk``
     - AHB-Lite protocol and the fabric end of the bus crossing.
   * - reset control
     - both
     - The ``vec_rst_n`` synchronizer and reset register, and the
       synchronizers that carry each reset and the state of the vector
       side across the crossing.

SRAMs, clock gates and synchronizers are used only through their wrappers
(``fmc_sram_256x64``, ``fmc_sram_256x32``, ``fmc_clock_gate`` on
``sg13g2_slgcp_1``, and ``fmc_sync`` with two stages and no reset). The
SRAMs are the kit's single-port ``RM_IHPSG13_1P_256x64_c2_bm_bist`` and
``RM_IHPSG13_1P_256x32_c2_bm_bist``, with the BIST inputs tied inactive and
``A_DLY`` tied to 1. There are 22: five in each partition and two in the
top.

Pipeline
--------

Edges of ``vec_clk`` are numbered from the edge at which the pin electronics
launch a group's compare data (edge 0).

.. list-table:: Pipeline of one group
   :header-rows: 1

   * - Edge
     - Where
     - Registers loaded
   * - -4
     - sequencer
     - The sequencer launches the tag (``seq_valid``, ``seq_start``,
       ``seq_vaddr``, ``seq_label``).
   * - -3
     - top, west pins
     - Sequencer input registers. The group is taken when ``seq_ready`` is
       1, qualified by RUN, and marked if it is the first group with RUN
       set since RUN rose.
   * - -2
     - top, station
     - Tag of the pair (``tag_valid``, ``tag_start``, ``tag_vaddr``,
       ``tag_label``).
   * - -1
     - partition
     - Tag input register. Its label is the mask SRAM address.
   * - 0
     - partition
     - Mask SRAM read. The pin electronics launch the compare data.
   * - 1
     - partition
     - Compare input register and mode register. The mode register is
       loaded straight from the mask SRAM outputs.
   * - 2
     - partition
     - Fail history and mask flag of each channel, lane fail maps, capture
       records with their bank addresses and write enables, and each
       channel's 3-bit count of decision-eligible fails.
   * - 3
     - partition
     - Capture SRAM writes. Four partial sums of eight channel counts
       each (0 to 32).
   * - 4
     - partition
     - Summary output register (``sum_valid``, ``sum_fails``), loaded
       with the sum of the four partial sums (0 to 128).
   * - 5
     - top, station
     - Summaries of the pair. Policy SRAMs read with the group's label.
   * - 6
     - top, decision merge
     - F, the sum of the four summaries (0 to 512), and the policy fields,
       loaded straight from the SRAM outputs.
   * - 7
     - top, decision merge
     - C, K and the decision.
   * - 8
     - top, west pins
     - Decision output register (``dec_*``).

Beside this pipeline the top carries each group's address, label, start
bit and first-group mark from edge -3 to edge 8. The decision therefore
leaves with the group's ``seq_vaddr`` and label, and the policy SRAMs
are addressed by the label registered at edge 4.

The tag leads the compare data by four clocks at the pins, and the decision
register is loaded eight clocks after the data was launched. Eight clocks
is the sequencer's prefetch depth, so the pipeline has no spare stage. The
partition holds four stages of the data (edges 1 to 4) and the top four
(edges 5 to 8). Neither level may add one.

The pipeline never stalls. Each partition takes one group of 4 x
``CHANNELS`` channel-vectors (128) in each clock, and the design 512. The
sustained-workload run of the testbench reports this as
``FIGURE channel_vectors_per_clock`` over ``FIGURE channels``, and the
limit is 4 channel-vectors per channel per clock.

The fail count of a partition is split over two edges. A sum of 128 fail
bits in one cycle needs 8 to 9 adder levels. The kit has no full-adder
cell and a level costs about 0.45 ns at the slow corner (an estimate), so
the path needs 5.9 to 6.4 ns with clock-to-output and setup, against a
period of 6.25 ns. Each channel slice therefore registers a 3-bit count of
its four lanes at edge 2. The counts are added in four groups of eight
by edge 3, and the two remaining adder levels sit in front of the summary
output register at edge 4, which still leaves by 2.5 ns because nothing
follows it.

The SRAM read time at the slow corner is 5.2 ns from the clock (5.04 to
5.46 ns over the load and clock slew range of the kit's slow Liberty). Of the
6.25 ns period this leaves 1.05 ns, and 0.86 ns after the setup
uncertainty, for the wire and the setup of the next register. Every SRAM
output is therefore loaded into a register placed at the SRAM's pins, with
no logic before it.

Channel modes
-------------

The four modes and what each counts are given in the interface manual,
section Channel modes. A channel slice works between edges 1 and 2. From
the mode register, the compare register and the mask flag it decides which
fails are counted and which count in the decision and capture, and it loads
its fail history at edge 2.

Lane ``i`` of a group is vector ``seq_vaddr + i`` (modulo 2^24), and the
sequencer advances ``seq_vaddr`` by four from one group to the next. A
capture record holds the address of its lane. The first failing vector
of a channel is taken from the lowest lane with a counted fail in the first
group that has one.

The mask flag of a mode-2 channel forms a loop of one clock. Between edges
1 and 2 the slice reads the flag, masks the group when its mode for the
channel is 2 and the flag is set, tests the four lanes, and loads the new
flag at edge 2. The next group reads the new flag in the following cycle,
so the channel is masked from the group after its first fail on. All four
lanes of the group with the first fail are compared. The loop stays within
the channel's slice, whose cells are placed together under the channel's
compare pins.

The flag is set only by a counted fail of a group whose mode for that
channel is 2. A count-only fail (mode 3) is counted and sets the sticky
flag, but leaves the mask flag alone, so it cannot hide the first real fail
of a channel that a later label puts in mode 2. A group with ``tag_start``
clears the flag before its own fails are applied, so the same data gives
the same result in each test. The flag is read by groups of any label and
masks only those whose mode for the channel is 2. CLEAR also clears it.

Decision
--------

The decision rules are given in the interface manual, section Decision. F
and the policy fields are registered at edge 6. At edge 7 the rules are
applied and C and K are updated, so the counters form a loop of one clock
and a group sees the counts of the group before it.

RUN is applied once, at the sequencer input registers. A group with RUN
clear gets ``tag_valid`` 0 at its stations. It reads and writes no SRAM at
either level, changes no fail history, capture bank, C or K, and leaves as
PASS at edge 8.

When RUN rises, the next group with RUN set is marked at the input
registers, and the mark travels with that group to edge 7. There it clears
C and K before the group's F is added, as ``seq_start`` does. Clearing the
counters at the rise of RUN itself could race groups of an earlier run that
are still in flight. Note that COUNTERS read between the rise of RUN and
the first group with RUN set still shows the old C and K. CLEAR waits for
the drain and clears C and K at once.

``seq_ready`` is a register at the west pins. It is 0 while the top's
vector registers are in reset and 1 at all other times: in function it
changes one edge before they take or leave the reset, and in scan mode,
where the reset pin reaches them directly, at the same edge. A group is
transferred only at an edge at which ``seq_valid`` and ``seq_ready`` are
both 1, and the input registers take ``seq_valid`` only with ``seq_ready``,
so no group is taken while the logic behind the port is in reset, and a
group can be taken in each clock in operation.

Control and access
------------------

The control registers, RUN and CLEAR are in the ``vec_clk`` domain, so a
reset of the fabric domain alone never disturbs a test. The bus rules are
given in the interface manual, sections Address map and Where requests
meet.

Partition and policy accesses are served only while RUN is 0 and the drain
has ended (STATUS.DRAINED). The drain is 16 clocks after RUN falls. The
last group with RUN set reaches its decision register 11 edges after it was
qualified, and it uses an SRAM for the last time at edge 5, so the drain
leaves five clocks of margin. Because groups with RUN clear touch no SRAM,
the bus is the only user of all 22 SRAMs after the drain. A vector reset
sets DRAINED. What keeps the first partition access after a vector reset
behind the partitions' release, two clocks after the top's, is the
crossing: the slave sees the vector side leave reset through its
``fab_clk`` synchronizer, and the request then passes the ``vec_clk``
request synchronizer.

The access engine serves one transfer at a time. Control registers are
read and written at once. A partition word is reached by ``acc_req``
through the pair's station, and the partition answers with ``acc_ack``
four of its edges after sampling the request. A policy word is read or
written in the top's SRAM. Writes to a 64-bit SRAM word use the write mask,
so only the addressed 32 bits change.

Each bus transfer crosses to the vector domain by a four-phase request and
acknowledge pair, each through a two-stage synchronizer. The request
payload (address, write flag and write data) is held in fabric registers
without reset from the rise of the request until the acknowledge is seen.
The response payload (read data and the ERROR flag) is held in vector
registers from the rise of the acknowledge until the request falls.

The vector end of the handshake is held in reset by either reset. It gets
``fab_rst_n`` through a ``vec_clk`` synchronizer. The slave sees the state
of the vector side only through a ``fab_clk`` synchronizer. While that
state shows the vector domain in reset, each NONSEQ or SEQ transfer ends
with ERROR, and the fabric end is held idle. After ``fab_rst_n`` alone
a request waits at the vector end until that end has left reset, and is
then served, so a transfer whose address phase ends at the first
``fab_clk`` edge that samples ``fab_rst_n`` 1 may take a few more wait
states but does not end with ERROR.

Reset
-----

``vec_rst_n`` is asynchronous to ``vec_clk`` on both edges. It passes a
two-stage synchronizer and one reset register, and the top's registers are
reset synchronously from that register. They take the new state at the
fourth ``vec_clk`` edge after the pin changes, or at the fifth when the
change falls in the setup and hold window of the first stage. Each station
registers the reset once more for its partitions' ``rst_n``, and the
partition registers it once inside, so the partitions follow two edges
later. This is the path of the tags, so a group taken in the first cycle
of ``seq_ready`` reaches partitions that have already left reset.

Every register of the vector domain except the synchronizer stages is
reset synchronously. A reset therefore takes effect only at a clock edge,
where the registers on the SRAM pins change together with the rest. No
SRAM word other than the one written in that cycle can change, that word
is written whole, and no decision leaves half cleared. ``dec_valid`` is 0
from the top's first reset edge, and the decisions of groups in flight are
dropped.

``fab_rst_n`` is the bus reset (HRESETn). The fabric's reset controller
drives it synchronously to ``fab_clk`` on both edges, so it is used without
a synchronizer and resets the fabric registers synchronously. Only the
request payload and the synchronizer stages have no reset. A transfer whose
address phase ends at the first ``fab_clk`` edge that samples ``fab_rst_n``
1 is served normally, and so is every later one.

A reset of the vector domain alone ends a running test. It clears RUN, C
and K, the fail histories, bank pointers and pipelines, drops the decisions
of groups in flight and answers bus transfers with ERROR while it lasts.
The SRAM contents are kept. A reset of the fabric domain alone resets the
AHB slave and returns both ends of the handshake to idle. An access that
the engine has already started in a partition or a policy SRAM is
completed (a write changes its addressed word only), and its response is
dropped. A running test goes on and its decisions leave as usual. The full
lists are given in the interface manual, section Clocks and resets.

Each reset must stay low for at least 16 ``fab_clk`` cycles (160 ns). The
steps below are added as if they ran one after the other, which bounds
any order in which they can overlap. Each synchronizer counts one edge
to catch the change and one per stage.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Step
     - Edges
     - Longest time
   * - ``vec_rst_n`` synchronizer and reset register, to the top's registers
     - 4 of ``vec_clk``
     - 25.0 ns
   * - station and partition reset registers, to the partitions' registers
     - 2 of ``vec_clk``
     - 12.5 ns
   * - state of the vector side to the slave, through the ``fab_clk``
       synchronizer
     - 3 of ``fab_clk``
     - 30.0 ns
   * - ``fab_rst_n`` to the vector end of the handshake, through the
       ``vec_clk`` synchronizer
     - 3 of ``vec_clk``
     - 18.75 ns
   * - request and acknowledge synchronizers (no reset) emptied while both
       ends are held
     - 2 of ``fab_clk``
     - 20.0 ns
   * - total
     -
     - 106.25 ns

The 160 ns minimum leaves 53.75 ns, more than five ``fab_clk`` cycles, of
margin. Both clocks must run while either reset is low, because each reset
reaches the other domain through that domain's synchronizers.

In scan mode (``scan_mode`` 1) the synchronizers are bypassed and the reset
pins drive the synchronous resets directly, so that the tester controls
them.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``vec_clk``
     - 6.25 ns (160 MHz)
     - 20 ns (50 MHz)
     - 190 ps
     - 50 ps
     - partitions, sequencer input, stations, decision merge, control and
       access engine, vector end of the crossing
   * - ``fab_clk``
     - 10 ns (100 MHz)
     - 20 ns (50 MHz)
     - 300 ps
     - 300 ps
     - AHB slave and the fabric end of the crossing

The two clocks are asynchronous. The modes are ``func`` (``scan_en`` and
``scan_mode`` 0) and ``shift``. The partitions have ``vec_clk`` alone, so
all crossings between the clocks are in the top.

``vec_clk`` enters on the west edge in the band. The top's clock tree
drives the band's registers and the clock pins of the four partitions, on
their inner edges, and allows for the insertion delay given by the
partitions' timing views. The port registers of both levels then see one
mean clock arrival, which is what the partition budgets count from.
``fab_clk`` enters on the east edge and serves only the AHB slave's end of
the band.

Paths between the clocks end only at a synchronizer's first stage or at a
payload register that the handshake holds stable. They are bounded at
6.25 ns without clock latency, and their hold is not checked. A payload is
used two or more receiving-clock edges after the request or acknowledge
that qualifies it, so this bound leaves at least one whole period of the
receiving clock. ``vec_rst_n`` is bounded the same way into its
synchronizer. ``fab_rst_n`` is timed as an AHB input.

Setup and hold are closed in both modes at the slow corner (1.08 V, 125 C)
and the fast corner (1.32 V, -40 C), with extracted parasitics, on each
level and flat across both levels.

The clock trees are bounded at every corner on the rising edge at the
clock pins, counted from the block's clock port and without the on-chip
variation derate, so that each arrival is the midpoint of the early and
late arrivals that the port budgets count from. A level's mean and skew
are taken over its registers. The SRAMs are left out of both, because the
partition's tree clocks them ahead of its registers on purpose, for the
mask SRAM's read path.

The compare budget of 3.4 ns leaves about 0.4 ns for the wire across the
margin and for the spread between the two levels' clock arrivals (section
Partition port budgets). With 0.05 ns kept for the 30 um wire, the mean
arrival of each partition copy must lie within 0.35 ns of the mean of the
top's own registers. A copy that is early against the top loses this
time on its compare inputs. A late copy loses it on its outputs instead,
where the top has more room (3.75 ns less the setup uncertainty for the
wire to the station), so the same bound is conservative on that side. The
four copies are timed with one set of budgets against the one mean of
the top, so their mean arrivals must also stay within 0.35 ns of each
other.

The port registers of a level can be clocked anywhere between its earliest
and latest register, while the budgets count from the mean. A partition
output leaves by 2.5 ns, and clock-to-output takes up to 0.47 ns of that
at the slow corner. Half of the remaining 2.0 ns is kept for the route
from the port register to the pin and half for the register's distance
from the mean, so the registers of a level must span no more than 1.0 ns.
The split is a design target, not a budget. The same bound holds for the
top and for ``fab_clk``, whose port budgets leave more room.

No budget of the block fixes the insertion delay. The chip counts the
block's port budgets from the mean arrival at the port registers, so it
needs the figure but sets no limit on it. The bound on the latest arrival
is therefore a design target taken from the trees of the frozen outline:
the latest arrival measured at each corner plus 10%, rounded up to the
next 0.1 ns (run record Clock trees of the routed block). A tree that
grows past it changes the chip's own I/O timing.

.. list-table:: Clock tree bounds
   :header-rows: 1

   * - Quantity
     - Clock and level
     - Bound
     - Set by
   * - mean arrival of a copy against the top's own
     - ``vec_clk``, each copy
     - within 0.35 ns
     - compare budget
   * - spread of the four copies' mean arrivals
     - ``vec_clk``
     - 0.35 ns
     - compare budget
   * - skew, latest less earliest register
     - both clocks, each copy and the top
     - 1.0 ns
     - output budget (design target)
   * - latest arrival at a register or SRAM, slow, typical, fast
     - ``vec_clk``, every level
     - 3.4, 2.2, 1.4 ns
     - measured tree plus 10% (design target)
   * - latest arrival at a register, slow, typical, fast
     - ``fab_clk``, the top
     - 0.7, 0.4, 0.3 ns
     - measured tree plus 10% (design target)

``make check-clock-tree`` measures the routed block against these bounds.

Floorplan
---------

The outline is a rectangle of about 1.25:1 under 7 mm2. It was resized
from the first placement of the full-size partition and is fixed at RTL
freeze (section RTL freeze).

.. list-table:: Frozen floorplan
   :header-rows: 1

   * - Object
     - x (um)
     - y (um)
     - Size (um)
   * - die
     - 0
     - 0
     - 2636 x 2136 (5.63 mm2, 1.234:1)
   * - SW, SE partitions (MX)
     - 30.24, 1338.24
     - 30
     - 1268 x 880
   * - NW, NE partitions (R0)
     - 30.24, 1338.24
     - 1226
     - 1268 x 880
   * - top band
     - 0
     - 910
     - 2636 x 316
   * - monitor keep-out
     - 879
     - 1078
     - 300 x 300
   * - notch of each partition, in partition R0 coordinates
     - 839
     - 0
     - 320 x 162

Outline
~~~~~~~

The first floorplan (die 2820 x 2256 um, partitions 1360 x 940 um) was
drawn from the estimate of 26,000 cells a partition. The full-size
partition has 13,800 cells and placed at 47.5% by the utilization formula
below, against the 62% start, so the outline was resized from that
placement.

The partition's height is set by its SRAM column (below): 869.2 um, in a
core of 231 rows of 3.78 um (873.18 um) with margins of 3.78 and 3.04 um,
880 um in all. Its width then sets the utilization: at 1268 um the formula
gives 63.6% for the placed cells, and 62% would be reached at about
1290 um. The width is two partitions, the channel between them and a margin
of about 30 um at each side: 2 x 1268 + 40 + 2 x 30 = 2636 um. The
partitions stand at x 30.24 and 1338.24 um, on the top's 0.48 um track
grid, so the margins are 30.24 and 29.76 um. The height is two partitions,
the 316 um band and two 30 um margins: 2 x 880 + 316 + 60 = 2136 um. The
die is 2636 x 2136 um = 5.63 mm2 at 1.234:1, 1.3% under 1.25:1; at exactly
1.25:1 and this height the partitions would be 1285 um wide and start at
61.8%, under the target. The 30 um margins hold the buffers of the compare
ports, and the 40 um between the west and east partitions is a plain
channel at the largest width allowed. Nothing in the data flow passes
between a west and an east partition.

Keep-out and notch
~~~~~~~~~~~~~~~~~~

The monitor keep-out's west edge is a third of the width from the west
edge (2636 / 3 = 878.7, 879 um), and its south edge is 10 um north of the
centreline (2136 / 2 + 10 = 1078 um). It spans y 1078 to 1378 and x 879 to
1179. The band ends at y 1226, so the keep-out's upper 152 um lie in the NW
footprint, and 168 um of band remain south of it for the decisions that
return west. Only TopMetal2 may cross the keep-out.

In NW coordinates the keep-out covers x 848.8 to 1148.8 and y 0 to 152.
With about 10 um of clearance on each side this gives a notch of 320 x 162
um (x 839 to 1159, 0.052 mm2) at the inner edge, with no cells, pins,
signal wires or grid on Metal1 to TopMetal1. All four partitions share one
master, so all four carry the notch. The mirrored pair has it at its inner
edge as well.

A band that held the whole keep-out would have to reach 320 um on both
sides of the centreline, because the two rows of partitions are of equal
height. That band is 640 um tall and makes a die of 2636 x 2460 um = 6.48
mm2 at 1.07:1, far from the ratio. Three unused notches cost 0.16 mm2 of
partition area, against 0.85 mm2 of die for the taller band.

Partition interior
~~~~~~~~~~~~~~~~~~

In a partition (R0) the compare pins lie on the north edge east of the
SRAM column, in channel order, over the channel slices. All other pins lie
on the south (inner) edge, clear of the notch. The five SRAMs stand in a
column on the west side, each turned so that its pins, all on one long
edge, face a logic strip. The mask SRAM faces the north strip, which holds
its address and mode registers. The capture banks face the two middle
strips that hold their record, address and read registers. Channel slices,
fail history, summary, access port and tag logic take the east part, and
no cell is placed in the dead end under the column.

The column is sized from the kit's macro (784.48 x 118.78 um) with halos of
10 um on the pin side and 5 um elsewhere. The plan's strips of about 60 um
did not route, because a strip opens only to the east: 356 nets had to
leave the lower strip through 233 tracks. The strips are therefore sized
from the nets of their pin registers as well as their area, each middle
strip's 280 nets taking 90% of the horizontal tracks at its open end. The
table gives the first sizing; the layout's is 51.6 um for the north strip
and 99.4 um for each middle strip, a column of 869.2 um.

.. list-table:: SRAM column, north to south
   :header-rows: 1

   * - Item
     - Height (um)
   * - core margin
     - 5
   * - north strip
     - 60
   * - mask SRAM (MX, pins north), halos 10 and 5
     - 133.78
   * - bank 0 (R0, pins south), halos 5 and 10
     - 133.78
   * - middle strip
     - 60
   * - bank 1 (MX, pins north), halos 10 and 5
     - 133.78
   * - bank 2 (R0, pins south), halos 5 and 10
     - 133.78
   * - middle strip
     - 60
   * - bank 3 (MX, pins north), halos 10 and 5
     - 133.78
   * - core margin
     - 5
   * - total
     - 858.90

The column is 794.48 um wide with its halos and ends at about x 800, 39 um
west of the notch. The stock macro halo of 40 um on all sides would make
the column 1,174 um tall, which does not fit.

Partition utilization is the standard-cell area (without fill, tap and
decap cells) over the core less the SRAMs with their halos and less the
notch. The core is 1258.08 x 873.18 um = 1.0985 mm2. Each SRAM with its
halos takes 794.48 x 133.78 um = 0.1063 mm2, 0.5314 mm2 for five, and the
notch inside the core 320 x 158.22 um = 0.0506 mm2. That leaves 0.5165 mm2
for standard cells (the floorplan check reads 515,263 um2 from the layout).
Placement starts at 62%, which is 0.32 mm2 of cells.

The cell area was estimated at 0.40 mm2 for 26,000 cells. The first
synthesis gave 13,800 cells at ``CHANNELS`` = 32, the top of its range, with
0.25 mm2 of cells. The placed partition holds 0.328 mm2 with scan and
repair, 63.6% by the formula, and 0.346 mm2 once routed, 67.2%.

Top band
~~~~~~~~

The band holds, from west to east, the sequencer and decision pins with
their registers, the stations, the decision merge with its two SRAMs, and
the control, access engine and AHB slave near the east pins. Decisions
return west through the 168 um of band south of the keep-out. The compare
ports on the north and south edges face their partitions' pins, each with
one input buffer in the 30 um margin. The sequencer port, ``vec_clk`` and
``vec_rst_n`` are on the west edge, and the AHB port, ``fab_clk``,
``fab_rst_n`` and the scan ports on the east.

The band is 2636 x 316 um = 0.833 mm2. Less the keep-out's 300 x 168 um in
it (0.050 mm2) and the two 256x32 SRAMs (416.64 x 118.78 um) with their
halos (0.114 mm2), 0.669 mm2 remains. The estimate of 20,000 cells would
have taken about 0.31 mm2 of it; the synthesized top has 2,700 cells, and
the placed top holds 0.098 mm2 of cells.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Length (um)
   * - die north
     - ``cmp_nw_*``, ``cmp_ne_*``
     - 514
     - 2636
   * - die south
     - ``cmp_sw_*``, ``cmp_se_*``
     - 514
     - 2636
   * - die west, in the band
     - ``seq_*``, ``dec_*``, ``vec_clk``, ``vec_rst_n``
     - 72
     - 316
   * - die east, in the band
     - ``ahb_*``, ``fab_clk``, ``fab_rst_n``, ``scan_*``
     - 133
     - 316
   * - partition outer edge
     - ``cmp_data``, ``cmp_valid``
     - 257
     - 1268, of which 444 east of the SRAM column
   * - partition inner edge
     - all other pins
     - 135
     - 948 clear of the notch

The densest edges are the partition's compare pins, 1.73 um apart east of
the SRAM column, and the east edge of the band, 2.4 um, both above the
routing pitch of the lower metals. A compare pin that would fall within
0.6 um of a side of the notch moves one track away from it, since the
router finds no access to a pin so close to the side of the partition's
obstruction.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ff20eca; it has not changed since commit
dd8b286. The frozen outline is the table above: a die of 2636 x 2136 um
(5.63 mm2, 1.234:1) with four partitions of 1268 x 880 um, sized from the
partition's placed cell area and the 62% start, and its height from the
SRAM column. A later RTL change needs a reason from a report, a review or a
failing test.

Power
-----

.. list-table:: Power grid by level
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
     - Supply pins
     - Static IR-drop limit
   * - partition
     - Metal1 to Metal5
     - Metal1 rails, Metal5 and TopMetal1 straps
     - TopMetal1
     - 2.0%
   * - top
     - up to TopMetal1
     - Metal1 rails and TopMetal1 straps in the band, TopMetal2 straps over
       the whole die
     - TopMetal2
     - 1.0%

In a partition the Metal5 straps cross the SRAMs' Metal4 supply pins. In the
top the TopMetal2 straps run over the partitions and the keep-out, and join
the partitions' TopMetal1 supply pins and the band's TopMetal1 straps. The
policy SRAMs are fed by Metal5 straps across their Metal4 pins, as in a
partition.

The static IR drop is at most 3% of each rail. A cell in a partition sees
the drop of the top's grid up to the partition's pins plus the drop of the
partition's grid, so the limit is shared: 2.0% in a partition and 1.0%
in the top. The partition takes the larger share because its current
passes through the thin Metal1 rails and Metal5 straps, while most of the
top's path is the thick TopMetal2.

Test
----

The design has full scan with ``scan_en``, ``scan_mode``, ``scan_in`` and
``scan_out``. Shift runs at 50 MHz in both clock domains.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - 0 to 3
     - NW partition
     - ``vec_clk``
   * - 4 to 7
     - NE partition
     - ``vec_clk``
   * - 8 to 11
     - SW partition
     - ``vec_clk``
   * - 12 to 15
     - SE partition
     - ``vec_clk``
   * - 16, 17
     - top
     - ``vec_clk``
   * - 18
     - top
     - ``fab_clk``

No chain crosses a clock domain or ends on the first stage of a
synchronizer. Scan flip-flops are put in after the floorplan and the chains
are stitched by location after the first global placement, so their order
follows the layout rather than the RTL. The clock gates are
``sg13g2_slgcp_1`` with ``scan_en`` on their test-enable pin, so all
registers shift whatever their enables. ``scan_mode`` bypasses the reset
synchronizers (section Reset).

Partition port budgets
----------------------

All four partitions are timed with one set of budgets, counted from the
mean clock arrival at the partition's registers. The same budgets hold in
the four placed contexts, the mirrored pair included, because the mirrored
master keeps its pin map and the top's tree gives the port registers of
both levels the same mean arrival.

.. list-table:: Budgets at the partition pins
   :header-rows: 1

   * - Pins
     - Budget
     - Launched by
   * - ``cmp_data``, ``cmp_valid``
     - arrive by 3.4 ns
     - the outside, through one buffer in the top
   * - ``tag_*``, ``rst_n``, ``clear``, ``acc_req``, ``acc_we``,
       ``acc_addr``, ``acc_wdata``
     - arrive by 3.0 ns
     - the pair's station
   * - ``sum_valid``, ``sum_fails``, ``acc_rdata``, ``acc_ack``
     - leave by 2.5 ns (output delay 3.75 ns)
     - a register at the partition's pins

The compare bus arrives at the top's ports 2.8 ns after the clock. It passes
one buffer in the 30 um margin, about 0.2 ns at the slow corner, and a wire
straight across the margin to the partition pin, so it reaches the pin at
about 3.0 ns. The budget of 3.4 ns leaves about 0.4 ns for the wire and for
the spread between the two levels' clock arrivals. The compare register at
the pin then has the rest of the period.

The sequencer's 2.5 ns input delay ends at the input registers at the west
pins. A tag sent on from there in the same cycle would reach the east pair
after 2.5 ns and more than 2 mm of wire. The input registers and the
stations instead cut the route into hops of one clock each: a full period
from the west registers to each station, and 3.0 ns from a station to its
partitions' pins. Of the 3.0 ns, the station's clock-to-output takes 0.41
to 0.47 ns at the slow corner, and the rest is for at most about 1 mm of
wire along the inner edges. The reset, ``clear`` and the access requests
leave the same stations and have the same budget.

The partition's outputs leave registers at its pins, with a clock-to-output
of 0.41 to 0.47 ns. Counted from the mean arrival, the insertion delay of
the partition's gated tree (1.1 to 1.4 ns) drops out, and 2.5 ns leaves
room for the port registers' offset from the mean. The top then has 3.75
ns, less the setup uncertainty and setup, for the wire from the partition
pin to the station.

At the die edges the sequencer inputs and the decision outputs are
registered at the west pins against their 2.5 ns budgets, and the AHB ports
at the east pins against 5.0 ns.

Release 1.1
-----------

Release 1.1 changes the top of release 1.0 by a functional ECO on its
routed layout. The partitions do not change.

Function
~~~~~~~~

STATUS gains bit 2, STOPPED, so that software can tell after DRAINED
whether the last test stopped without counting decisions at the
sequencer. The bit, its clears and its read timing are given in the
interface manual, section Control registers. No port, address, decision or
other register changes, and bit 2 of STATUS, which reads 0 in release 1.0,
is the only new value on the bus.

.. list-table:: Changes in function
   :header-rows: 1

   * - Unit
     - Change
   * - decision merge
     - One register, STOPPED, on ``vec_clk`` without a clock gate. At edge
       7 a STOP decision sets it. Otherwise a group with RUN set and with
       its start bit or first-group mark clears it, and a start group that
       stops therefore leaves it set. CLEAR and the vector reset clear it.
   * - control and access engine
     - Bit 2 of the STATUS word, beside RUN and DRAINED.
   * - top
     - One net from the decision merge to the access engine.

The set and clear use the start bit, the first-group mark and the RUN
qualification of C and K at edge 7, and the bit follows a test as the
counters do. Of the two resets, only the vector reset reaches STOPPED. The
reset of the access engine, which adds ``fab_rst_n`` through its
synchronizer, does not, and a bus reset keeps the outcome of a test. The
bit is read in the vector half of the bus crossing and returned through the
existing request and acknowledge, which adds no crossing.

The testbench compares bit 2 of every STATUS read with the reference model,
and allows both values only while the edge that sets or clears the bit lies
in the read's sampling window. Directed checks cover two tests in one RUN in
both orders (the first stopping and the second passing, and the reverse), a
test started by the rise of RUN, a start group that stops, CLEAR with RUN 0
and with RUN 1, the vector reset alone and the bus reset alone. A read
racing the edge that sets the bit is checked against the sampling edge,
which the testbench works out from the clocks.

Layout change
~~~~~~~~~~~~~

Release 1.1 is an ECO on the routed 1.0 top. The partitions, the 1.0
RTL and the 1.0 layout scripts are unchanged, and ``make`` builds the 1.0
layouts first and checks that their DEF and netlists equal the release
build byte for byte, because the ECO names 1.0 cells and nets. Every edit
adds cells or pins. No 1.0 cell is moved, resized or removed.

The new cells are placed in free sites beside the cells that they connect
to, with every 1.0 cell fixed.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Inputs taken from 1.0
   * - Scan flop and tie cell
     - STOPPED, with its reset pin tied off as on every 1.0 flop
     - clock from the nearest ``vec_clk`` leaf, which has room for it
   * - AND2
     - STOP decided at edge 7
     - the D inputs of the two decision action registers, which hold the
       group's action and are 0 in reset
   * - NAND2
     - the group starts a test
     - RUN and restart of the last group stage
   * - AOI21 and NOR2
     - next state of STOPPED
     - the decision unit's reset-or-CLEAR net, which also enables the
       counters' clock gate
   * - BUF4
     - STOPPED towards the access engine, about 360 um away
     -
   * - AND3 and OR2
     - bit 2 of the response register on a STATUS read
     - the control-read decode and address bit 0 that select DRAINED, and
       the old D input of the bit

A new load goes on a 1.0 net only while its driver stays within the
fanout limit of 8. A full net is followed back through its buffers to a
copy with room. The repair after the edits sees every 1.0 cell and net as
untouchable, so it can only resize or buffer the new nets. The flop is
stitched into scan chain 17 between the decision action register bit 0 and
the ``failing`` register, two ordinary flops, so the chain grows from 472
to 473 flops.

The routing follows the router's ECO order. Fillers are removed, the
incremental global route is opened before the edits and closed after them
and the repair, with the wires of every 1.0 net that gained or lost a pin
destroyed. Antennas are checked where wires stand, then come the detailed
route, a repeat of antenna repair and routing while a violation remains,
fillers and the supply connections. The flow's final step writes the
netlist, DEF and GDS, and the 1.0 top's own steps extract and time them.

The ECO has targets of its own, which its sign-off configuration holds as
goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - Cells added
     - at most 16
     - 9 cells written out, and room for the repair to buffer the new nets
   * - Nets rerouted
     - at most 40
     - the 11 nets of 1.0 that gain or lose a pin, the 9 new nets, and
       neighbours that the router may move aside
   * - Cells moved, removed or resized
     - 0
     - the frozen design stays as it is

Release 2.0: the next base, with spare cells
--------------------------------------------

What it is for
~~~~~~~~~~~~~~

Release 1.1 holds no spare cells, so each later change costs base layers,
as the STOPPED ECO did. Release 2.0 is the next tape-out base: release
1.1's function laid out afresh at both levels with clusters of spare cells,
so that a later fix (release 2.1) can be made in the metal and via layers
alone. It is a drop-in for chip integration: the outline, pin map,
partition budgets, clocks, modes, port names and edges, limits and targets
are those of 1.0. The partition is built from ``rtl/``, the top from the
patched sources of release 1.1, on the 2.0 partition's views. Nothing of
the function, the reference model or the testbench changes, and the 1.0
layouts and the 1.1 ECO are still built as released.

The cluster
~~~~~~~~~~~

A cluster holds the gates that the design's logic uses most, one each of a
two-input NAND (``sg13g2_nand2_1``), a two-input NOR (``sg13g2_nor2_1``),
an AND-OR-invert (``sg13g2_a21oi_1``), an OR-AND-invert
(``sg13g2_o21ai_1``), a two-input multiplexer (``sg13g2_mux2_1``), an
exclusive OR (``sg13g2_xor2_1``) and a buffer (``sg13g2_buf_2``), two
inverters (``sg13g2_inv_1``), one scan flop of the design's own type with
reset (``sg13g2_sdfrbpq_1``), and a tie-low and a tie-high cell of its own.
In the routed 1.0 partition buffers, scan flops, inverters, O21AI, NOR2,
A22OI, A221OI, NAND2 and A21OI are the most used cells, in that order. The
twelve cells take 163 um2 in two rows: the flop and the ties in the lower,
the gates in the upper.

Every input of a spare gate is tied, to the cluster's tie-low and
tie-high cells in turn, and every output is left open, so that a
metal-only ECO only cuts a tie and joins a net. The gates, the ties and the
tie nets are dont_touch, so that repair, resizing and buffer removal leave
them as they are. The spare flop is not dont_touch: the tree builder
refuses to connect a dont_touch flop, and the flop must be an ordinary
sink. Its D, SCD and SCE pins are tied low and its RESET_B high. Its clock
is that of its nearest register, taken at the root, ahead of any clock gate
(``vec_clk``, or ``fab_clk`` near the AHB slave), so the tree builder
balances it like any other register. A later ECO then rewires only its data
pins and finds it clocked, and the clock checks see every register
clocked. The spare flops are on no scan chain: the clusters are made after
the chains are stitched, and the scan and floorplan checks count them
apart.

Where clusters go
~~~~~~~~~~~~~~~~~

Clusters are made at the end of the resize stage, after the scan chains
are stitched and before detailed placement, which legalizes them. They
stand on the logic rows only: in a partition, the channel slices, fail
history and summary east of the SRAM column and the strips that face the
SRAMs; in the top, the band on both sides of the keep-out and the strip
above the policy SRAMs. No cluster stands in the keep-out, in the
partition's notch, in a macro or its halo, or within 30 um of the top's die
edge, where the compare input buffers stand. The barred areas and the logic
are queried from the placed design: macros with their halos, hard
placement blockages and the die margin; and every placed logic cell and
every stretch of row outside the barred areas, where later stages and a
later ECO may place cells. The sites are chosen on a lattice of row sites
by a greedy cover: each next cluster goes where it brings the most of what
must be reached, in bins of 10 um, into reach. No coordinate is typed in.

The reach
~~~~~~~~~

Every placed logic cell has a complete cluster within 150 um of wire
(Manhattan) distance of its centre, measured to the centre of the
cluster's cells. The figure comes from what a metal-only fix costs at the
slow corner (1.08 V, 125 C). A wire of 150 um on the signal layers has
about 311 ohm and 29 fF at that corner (the kit's 2.07 ohm and 0.173 fF a
micron, the capacitance scaled by 1.12); its own RC delay is about 5 ps.
A spare gate that drives such a wire and one input, about 35 fF, takes
0.29 ns (the buffer) to 0.59 ns (O21AI) with a 0.3 ns input slew, from the
kit's slow Liberty; at 300 um, 65 fF, O21AI takes 0.90 ns. A fix of one
spare gate reached over 150 um each way therefore adds about 0.5 to 0.8 ns
to a path, 8 to 13% of the 6.25 ns period, which a path with that much
slack affords; at twice the reach a gate alone costs up to 15%. The
cluster script keeps 10 um of the reach back while planning, for the
legalizer's moves and for the buffers that later stages place.

The cells in rows that lie wholly within the top's 30 um margins, the
compare input buffers, are excepted from the reach: no cluster may stand
there, and a fix to a compare input would be made in the partition, whose
pins they drive.

The counts that this reach gives, on the 2.0 layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells
     - Area
     - Share of the level's cells
   * - Partition
     - 36 (20 east of the SRAM column, 16 in the strips)
     - 432
     - 5,879 um2
     - about 2.2% of its 19,862 cells other than fillers and antenna diodes
   * - Top
     - 44 (4 of them on ``fab_clk``)
     - 528
     - 7,185 um2
     - about 6.7% of its 7,888 cells other than fillers and antenna diodes

The plan estimated 21 to 33 clusters for a partition and about 38 for the
top, from the logic's area. The counts above are larger because the cover
reaches every row that may hold logic, the strips along the SRAM column
included, with 140 um, not 150 um, planned. The partition's placed
utilization is 64.8% with its spares and 63.6% without them, against the
62% start.

What must not move
~~~~~~~~~~~~~~~~~~

The spare gates load no functional net, and the spare flops only add
sinks to the clock trees, so timing, clock trees, the budgets in all four
copies, flat timing, IR drop and scan shift are judged as for 1.0, by the
same checks. The spare check holds the count, the reach, the barred areas,
the ties, dont_touch, the clocks and the open outputs on the placed and
routed layouts of both levels.

Release 2.1: BRANCHED in metal
------------------------------

Release 2.1 changes the routed top of release 2.0 in the metal and via
layers alone, with the spare cells that 2.0 placed, as a mask revision
would, so that the base-layer masks of 2.0 are reused. The 2.0 partition
and its views do not change.

Function
~~~~~~~~

STATUS gains bit 3, BRANCHED: the current or last test had a BRANCH
decision. It follows the rules of STOPPED. A BRANCH decision sets it at
edge 7, the group that starts a test clears it at the same edge before its
own decision, and CLEAR and the vector reset clear it, while the bus reset
leaves it alone. RUN, DRAINED, STOPPED and BRANCHED are read from one
``vec_clk`` edge, so a read that shows DRAINED shows the test's final
BRANCHED. The bit and its read windows are given in the interface manual,
section Control registers. The change is a second patch, applied after the
STOPPED patch to the RTL, the reference model and the testbench.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

The ECO starts from the routed 2.0 top, whose DEF and netlists must equal
the release build byte for byte, because the edits name 2.0 cells and
nets. Each edit cuts an input of a spare from its tie, or takes an open
output, and joins it to a net. No cell is added, removed, moved or
resized, so every base layer stays as it is, and antenna violations may
only be cured by the router's layer changes and bridges, never by a diode.

The set path hangs off the decision's combinational action, so the flop
and its gates come from the ``vec_clk`` cluster nearest the two decision
action registers (``spare_10``, 97 um from them), and the read gates from
the one nearest the response register of bit 3 (``spare_22``, 79 um from
it). The edit session stops if either is not the nearest, and if a new
path has negative setup or hold slack at either corner before routing.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs taken from 2.0
   * - ``spare_10_flop``
     - BRANCHED, on its own leaf of ``vec_clk``; RESET_B stays tied high
     - D from the AOI21 below
   * - ``spare_10_o21ai_1``
     - BRANCHED held unless a test starts
     - RUN and restart of the last group stage, inverted (``_0464_``,
       ``_0502_``), which STOPPED's next state also takes
   * - ``spare_10_a21oi_1``
     - next state of BRANCHED
     - the NAND4 that is low on a BRANCH decision (``_0640_``), and the
       reset-or-CLEAR net of STOPPED's next state (``net2900``)
   * - ``spare_10_buf_2``
     - BRANCHED towards the access engine, about 280 um away
     -
   * - ``spare_22_nand2_1``
     - control-register read decode, inverted
     - the two decode terms of STOPPED's read NAND4 (``_0403_``,
       ``_0396_``)
   * - ``spare_22_a21oi_1``
     - BRANCHED at address bit 0, inverted; B1 stays tied low
     - address bit 0 (``net5044``)
   * - ``spare_22_inv_1``
     - the old next value of response bit 3, inverted
     - ``net5687``, which the register's D pin no longer takes
   * - ``spare_22_o21ai_1``
     - the new next value of response bit 3
     - the three nets above

The flop is stitched into the top chain where it costs the least wire,
between two ordinary flops and beside no synchronizer stage: chain 17,
after ``u_decision.decision_action[1]`` and before
``u_east_station.summary_valid_south``, 91 um more wire. Chain 17 grows
from 473 to 474 flops. The flop keeps its spare name, since a rename
counts as a removed and an added cell, and the 2.1 spare list marks it and
the seven gates as used, each with its new function. The scan and
floorplan checks take a marked spare flop as an ordinary scan flop.

The routing follows the router's ECO order. The incremental global route
is opened before the edits and closed after them, with the wires of every
net that gained or lost a pin destroyed. The detailed route cures antennas
with bridges alone. Fillers stay, since none is removed or placed.

The ECO's targets, which its sign-off configuration holds as goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Reason
   * - Cells added, removed, moved or resized
     - 0
     - a metal-only change uses only spares that 2.0 placed
   * - Nets rerouted
     - at most 40
     - the 8 new nets, the 14 nets of 2.0 that gain or lose a pin (the
       six sources above, ``net5687``, the scan-in and scan-enable nets
       of the flop, ``net5044`` and the four tie nets of the two
       clusters), and neighbours that the router may move aside

Timing of the new paths, from the extracted 2.1 top in func mode (shift
mode gives the same hold slacks and more setup slack):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at slow
     - Hold at fast
   * - BRANCHED D pin
     - +1.207 ns
     - +0.284 ns
   * - Response register bit 3
     - +0.951 ns
     - +0.386 ns
   * - Scan into BRANCHED
     - +5.007 ns
     - +0.254 ns
   * - Scan out of BRANCHED
     - +5.217 ns
     - +0.210 ns

Every new path meets setup and hold, so BRANCHED is set at the same edge
as STOPPED, by the decision's combinational action, and not from the
registered decision one edge later.

Spares after the change
~~~~~~~~~~~~~~~~~~~~~~~

The spare list of 2.1 marks the eight used cells with their new
functions. The spare check judges 2.1 on the spares that remain: a
cluster with a used cell is no longer complete, so 42 of the top's 44
clusters are, with 389 spare gates and 43 spare flops left, all tied. The
two incomplete clusters leave 217 logic cells of the top beyond 150 um of
a complete cluster, the farthest ``rebuffer4973`` at 203.1 um. This is a
miss of release 2.1, kept in a committed record that the check compares
with the layout, and it is not mended: a new cluster would change the base
layers. A later fix in that area pays for the longer reach in delay: an O21AI
that drives 200 um takes between the 0.59 ns that it takes at 150 um and
the 0.90 ns at 300 um (section Release 2.0, The reach).

Release 3.0: the lower-power base
---------------------------------

Release 3.0 lays out 2.1's function afresh at both levels, with the
outline, pin map, partition budgets, clocks, modes, limits and spare
clusters of 2.0, and with less power on the reference workload. The
STOPPED and BRANCHED patches are folded into the RTL, the reference model
and the testbench, and the testbench and model stay exactly as 2.1 built
them for the whole release, so that the workload on which power is judged
does not move. Earlier releases are rebuilt from their own commits
(``make release-rebuild``) and compared with the layout records in
``releases/``.

Targets
~~~~~~~

Power is sign-off's power check at typical on the default workload run
(about 24,000 ``vec_clk`` clocks), over its whole length, with 2.0's power
settings. The compare stream is about a sixth of that run, and its power
is reported beside the whole run's but is not a target.

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0 target
     - 2.0
   * - Partition power
     - at most 9.8 mW
     - 11.15 mW
   * - Top power, four partitions included
     - at most 45.0 mW
     - 51.25 mW
   * - Clock power of the spare flops (clock pins, gates and tree
       buffers that only they need)
     - at most 0.080 mW a partition, 0.074 mW in the top
     - 0.80 and 0.74 mW
   * - Setup and hold, partition
     - at least +0.256 and +0.066 ns
     -
   * - Setup and hold, top
     - at least +0.239 and +0.082 ns
     -
   * - Flat setup and hold, both modes, slow and fast
     - at least +0.210 and +0.056 ns
     -
   * - Least partition budget margin, four copies
     - at least 0.269 ns
     -

The clock-tree bounds, IR drop, spare cluster contents and reach, the
partition start utilization of 62% with spares, scan and every own check
are those of 2.0.

RTL changes and freeze
~~~~~~~~~~~~~~~~~~~~~~

Each change below acts on a line of the power breakdown of the 2.0
partition (``runs/power-3.0.rst``), and leaves the function unchanged: the
held testbench and model pass as they are, and sign-off's ``rtl`` and
``equiv`` prove the netlists against the changed RTL.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
   * - ``fmc_channel``: ``sticky`` moves to the clock of the count gate,
       whose enable (reset, CLEAR or a counted fail) is exactly its update
       condition. ``mask_flag`` and ``eligible_count`` move to a new gate,
       ``u_group_gate``, open on reset, CLEAR or a valid group, which
       includes every cycle in which either changes.
     - Register clock pins took 3.24 of 11.15 mW, and these 160 registers
       of each partition, clocked every cycle though they change only with
       a group, 1.03 mW of it.

The 3.0 RTL is frozen at commit 8ffeac5. A later change needs a reason
from a report, a review or a failing test.

The SRAM read enable is left tied high. Tied to the memory enable, it
would save the idle clocks' read energy, 0.25 mW a partition by the
breakdown, without a change of function, since a disabled macro ignores
it. But the power check takes the duties of the macro's pins as
independent, and would count a read at the product of the two enables'
duties: it reported 7.81 mW for a partition whose real saving was about
0.25 mW, with the mask SRAM's reads cut from 1.40 to 0.25 mW. A lever
whose judged figure is off by more than it saves is not taken.

Spare flops and their clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock that has spare flops gets one quiet branch: a clock gate
(``spare_clock_<clock>_gate``, an ``sg13g2_slgcp_1``) beside the clock's
port in the partition and beside the free-running register nearest the
port in the top, whose enable is the output of a register
(``spare_clock_<clock>_enable_flop``) with D tied low and reset tied high,
which is 0 from the first clock edge on. Every spare flop of that clock is
clocked from the gate's output. The gate never opens, so the spare flops
and the tree behind the gate draw no clock power. The timer takes the
register's output as data, not as a constant, so it propagates the clock
through the gate and sees every spare flop clocked in both modes. A tie
cell on the enable would leave them unclocked, and the spare check fails
on that case.

A spare flop taken into use must sit on a leaf of the free-running tree of
its clock, balanced with the registers around it, and that leaf must take
one more load within Liberty's fanout limit of 8. After the tree is built
each spare flop reserves the nearest leaf of the free-running tree of its
clock (a net that reaches clock pins with no gate above it) that has at
most 7 loads and room left after the reservations already made. The spare
list of the hand-off names the leaf, its driver, its loads and its
distance from the flop. A later metal-only change moves the flop's clock
pin from the quiet branch to that leaf, and its ``[frozen]`` table excepts
that one connection from ``clock_tree``.

A cluster can only find such a leaf near a register, clock gate or SRAM
that is clocked before any gate. The cluster planner therefore takes sites
within 130 um of such a free-running sink first, and other sites only for
logic that no such site reaches. In the partition, 43 clusters result, and
three of their flops find their nearest leaf with room beyond the reach of
150 um (167 to 227 um), in corners that hold logic but no free-running
sink. The top has 54 clusters, five of whose flops have their leaf 174 to
358 um away, and five buffers that its timing repair placed after the
clusters stand 150.2 to 169.2 um from a complete cluster. A leaf brought to them, by a quiet gate of their own whose clock pin
draws the free-running tree there, was tried and cost 0.37 mW of clock
power for 15 such gates, far above the spare flops' budget. These flops
and buffers are a miss of 3.0, kept in committed records that the spare
check compares with the layouts (``checks/spare_records/``).

Clock trees and repair
~~~~~~~~~~~~~~~~~~~~~~

The tree builder clusters sinks over up to 100 um in place of 60 um. Most
leaves held two to four registers at 60 um, since the registers behind each
clock gate stand apart from others. The clock gates already stand within
19 um of their registers' centroid on average, so they are not moved.

The partition's repair limits the slew on the data paths and at its output
ports to 0.75 ns once the tree is built (``constraints/fmc_part_layout.sdc``),
so that weak drivers off the critical path are sized or buffered too, and
repairs setup with 0.3 ns and hold with 0.12 ns in hand. The top repairs
setup with 0.3 ns and hold with 0.15 ns in hand. At both levels an input
port whose buffer the timing repair removed gets one again after it. A slew limit on the clock paths as well sized the
partition's tree up for 0.38 mW more, so the clock paths keep the kit's
limit.

Release 3.1: bank DROPPED in the partition's metal
--------------------------------------------------

Release 3.1 changes the routed 3.0 partition in the metal and via layers
alone, with the spare cells that 3.0 placed, so that one changed partition
serves all four copies. The top's own cells and wires are 3.0's; it is
assembled again with the 3.1 partition's layout and judged on its views.
It is the first change that takes 3.0's quiet spare flops into use.

Function
~~~~~~~~

Bank status bit 17 is DROPPED: 1 once a record of that lane has been
dropped because its bank was full, since the bank's pointer was last
cleared. A record is dropped when the lane's any-fail term is 1 with the
record valid flag while the bank is full, and DROPPED is set at the edge at
which that record would have been written. CLEAR and the vector reset clear
it with the pointer; the bus reset never reaches the partition. A bank that
takes exactly 256 records reads FULL 1 and DROPPED 0. A bank status read
takes the count, FULL and DROPPED from one ``vec_clk`` edge, into
``held_word``. The bit and its rules are given in the interface manual,
section Address map. The change is a patch, ``eco/dropped.patch``, that
make applies to a copy of the RTL, the reference model and the testbench
(``build/dropped/src``); ``rtl/`` and ``model/`` stay as 3.0 froze them.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

The ECO starts from the routed 3.0 partition, whose DEF, netlists and GDS
must equal the release record (``releases/3.0.sha256``), because the edit
names 3.0 cells and nets. The edit session (``flow/fmc_part_v3_eco/``)
cuts inputs of spares from their ties and joins them, and the spares'
open outputs, to nets of 3.0 or of the edit. No cell is added, removed,
moved or resized.

The lane's any-fail term exists in the 3.0 netlist as one net or as two
halves of 16 channels, each already qualified by the record valid flag
through the channels' group valid flag. These nets lie on each bank's
critical path, the enable of its data clock gate (0.59 to 1.16 ns of slack
at slow in 3.0), and the wire that the edit hangs on them slows that path.
The clusters are therefore chosen by that wire, in parts of the net's slack
above the setup floor, and not by their distance from the pointer
registers alone; the pointer's top bit, with over 3 ns of slack, does not
count. The four clusters are chosen together, so that no two banks take
the same leaf beyond its fanout.

A used flop leaves the quiet branch for a leaf of the free-running tree
whose sinks are registers alone, whose arrival lies within the arrivals of
its bank's pointer registers at slow and at fast, and which has at most 8
loads after the join (design review, row D2). Bank 0's pointer registers
arrive within 19 ps of each other, so only two leaves within reach of the
clusters qualify for it. Three of the four flops take another leaf than the
one 3.0 reserved for them: 3.0's reservation of ``spare_12_flop`` is a leaf
that also drives a tree buffer, and the others are taken by banks that
need them more.

.. list-table::
   :header-rows: 1

   * - Bank
     - Cluster
     - Leaf, distance, loads after the join
     - Leaf arrival, slow and fast
     - Pointer registers' arrivals
   * - 0
     - ``spare_22``
     - ``clknet_leaf_53_clk``, 93 um, 8
     - 2.130, 0.808 to 0.809 ns
     - 2.111 to 2.130, 0.801 to 0.809 ns
   * - 1
     - ``spare_18``
     - ``clknet_leaf_52_clk``, 82 um, 7
     - 2.133, 0.809 ns
     - 2.110 to 2.133, 0.800 to 0.809 ns
   * - 2
     - ``spare_12``
     - ``clknet_leaf_51_clk``, 136 um, 8
     - 2.130 to 2.131, 0.806 to 0.807 ns
     - 2.084 to 2.201, 0.792 to 0.822 ns
   * - 3
     - ``spare_14``
     - ``clknet_leaf_49_clk``, 10 um, 8
     - 2.128 to 2.129, 0.808 to 0.809 ns
     - 2.085 to 2.207, 0.793 to 0.825 ns

The edit list, per bank and for the read:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - NAND2 (banks 0 and 2) or inverter (bank 1)
     - the any-fail term, high, from its two halves or its inverted net;
       bank 3 has it as one net
   * - AOI21
     - ``!(any_fail & full | dropped)``, with full the pointer's top bit
   * - NOR2
     - ``!(reset_or_clear | that)``, the next state, with reset or CLEAR
       taken from the pointers' own tree of that term
   * - flop
     - DROPPED; D from the NOR2, RESET_B tied high as before, SCD and SCE
       from the chain
   * - MUX2 in the clusters of banks 1 and 3
     - banks 0 and 1, and banks 2 and 3, by address bit 0
   * - inverter, NOR2, AOI21 in ``spare_17``, beside ``held_word[17]``
     - the addressed bank by address bit 1, inverted
   * - OAI21 and inverter in ``spare_17``
     - an input of ``held_word[17]``'s NAND4, ANDed with the inverse of
       (status read and DROPPED)

The read enters ``held_word[17]``'s next value through the NAND4 that feeds
its final OR4, at the NAND4 input with the most slack (1.28 ns): held low on
a status read of a dropped bank, that input forces the NAND4 high and with
it the register's input. The OR4's own output carries the register's
critical path (0.80 ns in 3.0), and a gate after it, 90 um away, took that
path to +0.23 ns. Equivalence holds with the patched RTL, which ORs DROPPED
into bit 17 of the register word before ``held_word``.

Each flop is stitched into a partition chain between the two ordinary
flops, neither a pipeline stage of reset or CLEAR, that cost the least
wire: chain 0 grows by one flop and chain 1 by three. The scan enable comes from
the net of its buffer tree nearest the flop with room. The flops keep their
spare names, and the 3.1 spare list marks every used cell with its
function.

Before routing the session times, at slow and fast in both modes, every new
path, every endpoint clocked by a joined leaf and the worst path of the
partition, from the global routes, and stops if one lies below the floors
of the targets below (design review, row D3); a choice whose flop or leaf
missed is dropped for the next edit. The global routes read up to 0.2 ns
more setup slack than the extracted layout on the tapped nets, so the
floors are judged again by sign-off.

The route holds every wire of 3.0 that the edit did not touch. A first
route on the edit's database gives the touched nets direct paths; the
3.0 wires are then put back as special wiring in a scratch design read from
the edit's DEF, the router mends the touched nets around them, and their
wires are spliced into the edit's DEF. A held net whose first-metal shapes
come within reach of a spare output pin that the router cannot enter is let
go and routed anew. Held from the start, the touched nets took detours of
up to twice their length, and an any-fail net carried 0.8 ns more delay.
Antennas are cured with jumpers alone.

The ECO's targets, which its sign-off configuration holds as goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - Cells added, removed, moved or resized, both levels
     - 0
     - a metal-only change uses only spares that 3.0 placed
   * - Nets rerouted, partition
     - at most 100
     - 22 new nets; 41 nets of 3.0 that gain or lose a pin (six any-fail
       nets, four pointer top bits, two reset-or-CLEAR taps, four
       scan-enable taps, four scan nets, four joined leaves and two quiet
       leaves, three address taps, the status read term, the NAND4 input,
       and the ten tie nets of five clusters); the held nets let go at
       shut-in spare pins (10 in this layout); room for hold buffers and a
       farther leaf
   * - Nets rerouted, top
     - 0
     - the top's wires are 3.0's

Spares after the change
~~~~~~~~~~~~~~~~~~~~~~~

The change uses 22 cells of five clusters, which are no longer complete:
38 of the partition's 43 clusters are, with 369 spare gates and 39 spare
flops left. Used cells count as logic, since a later fix may need them.
The five incomplete clusters stand where the partition has few, around the
banks' pointer logic and the access port, and leave 1,143 of its 20,691
logic cells beyond 150 um of a complete cluster, the farthest at 259 um.
This is a miss of release 3.1, kept in a committed record that the spare
check compares with the layout (``checks/spare_records/``), and it is not
mended: a new cluster would change the base layers. Two quiet leaves lose
their last spare flop, and their buffers stay in place driving nothing.

Targets
~~~~~~~

Nothing of 3.0 is given away: the partition's setup and hold at least
+0.256 and +0.066 ns, the top's at least +0.239 and +0.082 ns, flat setup
and hold at least +0.210 and +0.056 ns in both modes at slow and fast with
the 3.1 partition in all four places, the least partition budget margin at
least 0.269 ns, power at most 9.8 mW a partition and 45.0 mW in all on the
workload, the clock-tree bounds, IR drop, coverage, the mutant bars and
every own check of 3.0.

Release 3.2: ``seq_ready`` in scan mode, in the top's metal
-----------------------------------------------------------

Release 3.2 changes the routed 3.0 top in the metal and via layers alone,
with two spare cells that 3.0 placed, and assembles it with the 3.1
partition, which does not change.

Function
~~~~~~~~

In scan mode the reset pins reach the registers' resets directly, so the
top's registers take and leave the vector reset at the first ``vec_clk``
edge that samples ``vec_rst_n``. ``seq_ready`` is loaded there from
``vec_rst_n`` and changes at that same edge; in function it is loaded from
the synchronizer's second stage as before, one edge before the registers.
The input registers take ``seq_valid`` only with ``seq_ready``: in scan
mode they leave the reset at the edge at which ``seq_ready`` rises, and
would otherwise take the group offered there although it is not
transferred. In function ``seq_ready`` is 0 only while ``reset_hold``
holds those registers in reset, so nothing changes there. The groups in
flight at the reset, those transferred at the edge at which the registers
take the reset and at the 11 edges before it, get no decision; in function
too the decisions of groups in flight are dropped. Every group transferred
after the reset gets its decision. The change is a patch,
``eco/scan_ready.patch``, applied after 3.1's to a copy of the sources
(``build/scan_ready/src``); its lines are those of ``fmc_reset_control``
and the input registers' valid in ``fmc_top``. The
other outputs that tell whether the logic behind them runs, the slave's
view of the vector side, the crossing's reset and the partitions' reset,
already take the same scan-mode selection as the reset they stand for.

How the change is made
~~~~~~~~~~~~~~~~~~~~~~

The edit session (``flow/fmc_top_v3_eco2/``) starts from the routed 3.0
top, checked against the release record, and uses one cluster, the one
whose MUX2 and NAND2 stand nearest ``seq_ready``'s register and the loads
of the inverted ``seq_valid``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
   * - MUX2
     - ``seq_ready``'s next state: the synchronizer's second stage, or
       ``vec_rst_n`` when ``scan_mode`` is 1, from the nets of their trees
       nearest the cell with room under the fanout limit
   * - NAND2
     - ``!(seq_valid & seq_ready)``, which drives the inverted
       ``seq_valid`` net in place of its inverter; the inverter stays, its
       output open

Before routing the session times every path through the edit's pins and
the worst path of the top, at slow and fast in both modes, from the global
routes, and stops if one lies below the top's floors. The route is 3.1's:
every 3.0 wire that the edit did not touch is held.

The ECO's targets, which its sign-off configuration holds as goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Derivation
   * - Cells added, removed, moved or resized
     - 0
     - a metal-only change uses only spares that 3.0 placed
   * - Nets rerouted, top
     - at most 20
     - one new net; eight nets of 3.0 that gain or lose a pin (the
       synchronizer's second stage, the ``vec_rst_n``, ``scan_mode`` and
       ``seq_valid`` taps, ``seq_ready``'s register output, the inverted
       ``seq_valid`` and the two tie nets of the cluster); room for held
       nets let go at the two spare outputs and at the inverter's open
       pin

The used cluster is no longer complete, and 44 of the top's logic cells
then stand beyond 150 um of a complete cluster, against 5 in 3.0. This is a
miss of release 3.2, kept in a committed record
(``checks/spare_records/``), for the reason given for 3.1.

Targets
~~~~~~~

Nothing of 3.0 or 3.1 is given away: the top's setup and hold at least
+0.239 and +0.082 ns, flat setup and hold at least +0.210 and +0.056 ns in
both modes at slow and fast with the 3.1 partition in all four places, the
least partition budget margin at least 0.269 ns, power at most 45.0 mW in
all on the workload, the clock-tree bounds, IR drop, coverage, the mutant
bars and every own check of 3.1.
