Readfield-FMC interface
=======================

Readfield-FMC is seen from outside through three interfaces: the compare
buses of the pin electronics, the pattern sequencer port and a 32-bit
AHB-Lite slave. This manual gives every port, register and rule that a user
or a testbench needs. Channel numbers are global (0 to 127). Partition NW
holds channels 0 to 31, NE 32 to 63, SW 64 to 95 and SE 96 to 127. The
number of channels in a partition is the parameter ``CHANNELS`` (32 in this
design), and every width below that depends on it is given for 32. With
``CHANNELS`` below 32 each compare bus is 8 x ``CHANNELS`` bits wide, and
local channels ``CHANNELS`` to 31 do not exist: their fail-history words
and fail-map bits read 0, and their mask-table bits are stored without
function.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``vec_clk``
     - in
     - Vector clock, 160 MHz (6.25 ns). Every port below except the AHB
       ports is timed to its rising edge.
   * - ``vec_rst_n``
     - in
     - Vector domain reset, active low, asynchronous to ``vec_clk`` on both
       edges. It passes a two-stage synchronizer and one more register, so
       the top's registers enter and leave reset at the fourth ``vec_clk``
       edge after the pin changes (the fifth when the change falls inside
       the first stage's sampling window), and the partitions' two edges
       later.
   * - ``fab_clk``
     - in
     - Fabric clock of the AHB slave, 100 MHz (10 ns), asynchronous to
       ``vec_clk``.
   * - ``fab_rst_n``
     - in
     - Bus reset (HRESETn), active low. It must be driven synchronously to
       ``fab_clk`` on both edges, and it is timed like the AHB inputs.

``vec_clk`` must run while ``vec_rst_n`` is low. Every control register of
the vector domain, in the top and in the partitions, is reset synchronously
by the synchronized reset, so a reset takes effect only at a clock edge and
never cuts an SRAM write or a decision in half. Data registers that are read
only under a valid flag (compare data, SRAM output registers, the crossing's
payload) and the synchronizer stages have no reset.

Each reset must stay low for at least 16 ``fab_clk`` cycles (160 ns). This
covers the 4 edges of the ``vec_clk`` synchronizer, the two further edges
that carry the reset into the partitions, and the two-stage synchronizers
that carry each reset to the other side of the bus crossing, with margin
for both clocks. Shorter pulses are not supported.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
     - Ports while in reset
   * - ``vec_rst_n``
     - RUN, CLEAR, the drain counter, counters C and K, STOPPED,
       BRANCHED, every fail history, bank pointer, bank-full flag and
       DROPPED flag, the tag and decision pipelines, the access engine,
       the vector half of the bus crossing
     - Every SRAM word (mask tables, capture banks, policy table)
     - ``seq_ready`` is 0 and no group is taken. ``dec_valid`` is 0.
       Every NONSEQ or SEQ transfer ends with ERROR. Decisions of groups in flight
       are dropped.
   * - ``fab_rst_n``
     - The AHB slave, the fabric half of the bus crossing and the
       handshake registers of its vector half
     - Everything else in the vector domain: a running test goes on and
       its decisions leave as usual
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY (the bus master is
       in reset too)

A transfer whose address phase ends at the first ``fab_clk`` edge that
samples ``fab_rst_n`` 1 is served normally, with a few more wait states
while the vector half of the crossing leaves reset, and never with ERROR. A
group or a transfer offered in the first cycle after ``vec_rst_n``'s
release has taken effect is served normally: the sequencer sees this as
``seq_ready`` rising, and the slave answers OKAY from the first transfer
that follows the end of the ERROR period.


Sequencer port (west edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``seq_valid``
     - in
     - A group of four vectors is offered in this cycle.
   * - ``seq_start``
     - in
     - The group is the first of a test.
   * - ``seq_vaddr[23:0]``
     - in
     - Vector address of lane 0 of the group. Lane ``i`` is vector
       ``seq_vaddr + i`` (modulo 2^24). A sequencer advances
       ``seq_vaddr`` by 4 from one sequential group to the next.
   * - ``seq_label[7:0]``
     - in
     - Pattern label of the group, which selects the mask word and the
       policy entry.
   * - ``seq_ready``
     - out
     - 1 while the design takes groups. It is registered, is 0 while the
       vector domain is in reset. It changes at the third ``vec_clk`` edge
       after ``vec_rst_n`` changes (the fourth when the change falls inside
       the first stage's sampling window), one edge before the top's
       registers, so a group is transferred exactly at the edges at which
       those registers are out of reset. In scan mode it follows
       ``vec_rst_n`` as Test ports gives.
   * - ``dec_valid``
     - out
     - A decision for one group is present.
   * - ``dec_action[1:0]``
     - out
     - 0 PASS, 1 MASK, 2 BRANCH, 3 STOP.
   * - ``dec_label[7:0]``
     - out
     - The branch label for BRANCH, else the group's own label.
   * - ``dec_vaddr[23:0]``
     - out
     - The group's ``seq_vaddr``.

A group is transferred at a rising edge of ``vec_clk`` at which
``seq_valid`` and ``seq_ready`` are both 1. Input delays are 2.5 ns and
output delays 2.5 ns. The sequencer launches the group's tag four clocks
before the pin electronics launch its compare data: if the tag is
transferred at edge ``t``, the compare data of the same group is sampled
at edge ``t + 4``. Its decision is presented in the cycle after edge
``t + 11``, that is eight clocks after the compare data was launched.
Every transferred group gets exactly one decision, in order, and one group
can be transferred every clock. Only a ``vec_rst_n`` drops decisions of
groups already transferred.

Compare buses (north and south edges)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cmp_nw_data[255:0]``, ``cmp_ne_data``, ``cmp_sw_data``,
       ``cmp_se_data``
     - in
     - Compare results of one partition's 32 channels for four vectors.
       Bits ``[8*c + 2*i + 1]`` and ``[8*c + 2*i]`` are the high-fail and
       low-fail results of local channel ``c`` in lane ``i``.
   * - ``cmp_nw_valid``, ``cmp_ne_valid``, ``cmp_sw_valid``,
       ``cmp_se_valid``
     - in
     - The bus carries results in this cycle.

NW and NE enter on the north edge, SW and SE on the south edge, each in
channel order. Input delay is 2.8 ns. A vector fails on a channel when
either of its two bits is 1. A partition whose ``cmp_*_valid`` is 0 at the
edge where its group's data is due contributes no fails to that group, and
the decision still leaves. Compare data with no transferred group due
is ignored.

Channel modes
-------------

The mask table of each partition holds a 2-bit mode for each channel and
label.

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - Counted
     - Sticky and first fail
     - In the decision and capture
   * - 0
     - compare
     - yes
     - yes
     - yes
   * - 1
     - mask
     - no
     - no
     - no
   * - 2
     - mask after first fail
     - as mode 0 while the channel's mask flag is 0, as mode 1 while it is 1
     -
     -
   * - 3
     - count only
     - yes
     - yes
     - no

A channel's fail count is the number of counted failing vectors,
saturating at 65535. The first failing vector address and label are taken
from the first group with a counted fail, from its lowest counted failing
lane, and the sticky flag is set with them. All three hold until CLEAR.

The mask flag of a channel is set by a counted fail of a group whose mode
for that channel is 2, and only by such a fail. A counted fail in mode 0
or 3 leaves it alone. It is cleared by CLEAR and by a group with
``seq_start``. A start group clears the flag first and then applies its
own fails, so the same data gives the same result in every test. All four
lanes of the group in which the first fail occurs are compared, and the
channel is masked from the next group on. The flag is read by later groups
of any label, but it masks only groups whose mode for the channel is 2.

Capture
-------

Each partition has four capture banks, one for each lane. A lane of a
group in which at least one channel fails with its fail taken into the
decision (mode 0, or mode 2 with the flag clear) writes one 64-bit record
into its lane's bank, at the bank's write pointer, which then advances.
When the pointer reaches 256 the bank is full and later records of that
lane are dropped. The first dropped record sets the bank's DROPPED flag,
so software can tell a bank that took exactly 256 records from one that
lost some (section Address map, Bank status word). Records are written in
group order.

.. list-table:: Capture record
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:0]``
     - Channel fail map: bit ``c`` is 1 when local channel ``c`` failed and
       the fail counts in the decision
   * - ``[39:32]``
     - Label of the group
   * - ``[63:40]``
     - Vector address of the lane (``seq_vaddr + i``)

Decision
--------

Each label has a policy entry. For a group with RUN set at the west
registers, F is the number of decision-eligible failing channel-vectors
over all four partitions (0 to 512). The test fail counter C and the
continue counter K are 16 bits.

1. If the group has ``seq_start``, or is the first group with RUN set after
   RUN rose, C and K are set to 0 before the steps below.
2. C becomes min(C + F, 65535).
3. If F is 0 the action is PASS.
4. Else, if C is below the threshold, the action is MASK.
5. Else, if stop on fail is set: while K is below the continue count the
   action is MASK and K counts up by one, and after that it is STOP.
6. Else, if branch enable is set, the action is BRANCH, with the branch
   label on ``dec_label``.
7. Else the action is MASK.

C is the value after step 2 in every comparison. Because the clear of
step 1 travels with the group, a COUNTERS read between the rise of RUN and
the first group with RUN set still shows the previous test's C and K. A threshold of 0 is met
by the first failing group, and one of 65535 only once C has saturated.
A group with RUN clear at the west registers gets PASS and changes neither
C nor K, nor any fail history or capture bank. CLEAR sets C and K to 0.

AHB-Lite slave (east edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``
     - in
     - Slave select.
   * - ``ahb_haddr[16:0]``
     - in
     - Byte address in the 128 KB window.
   * - ``ahb_htrans[1:0]``
     - in
     - IDLE, BUSY, NONSEQ or SEQ.
   * - ``ahb_hwrite``
     - in
     - 1 for a write.
   * - ``ahb_hsize[2:0]``
     - in
     - Only 2 (32 bits) is served.
   * - ``ahb_hready``
     - in
     - The previous transfer on the bus has ended.
   * - ``ahb_hwdata[31:0]``
     - in
     - Write data, in the data phase.
   * - ``ahb_hrdata[31:0]``
     - out
     - Read data, valid with OKAY at the end of a read.
   * - ``ahb_hreadyout``
     - out
     - 0 while the slave extends the data phase.
   * - ``ahb_hresp``
     - out
     - 0 OKAY, 1 ERROR (two cycles, as AHB-Lite gives it).

Input and output delays are 5.0 ns against ``fab_clk``. A transfer is
taken in its address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are 1. IDLE and BUSY transfers get a zero-wait OKAY. A
transfer with ``ahb_hsize`` other than 2 or with ``ahb_haddr[1:0]`` not 0
ends with ERROR and has no effect. Every other transfer crosses to the
vector domain, which serves it and returns the response. Counted from the
``fab_clk`` edge that ends its address phase (edge 0) to the edge that ends
it, a transfer therefore takes 8 or 9 ``fab_clk`` cycles for a control
register, 9 for a policy write, 11 for a policy read and 13 or 14 for a
partition, each one more when its request waits for the previous
transfer's acknowledge to fall, and more while it waits for the drain.

The ranges follow from the handshake as the DRAINED window does (Control
registers), with each two-stage synchronizer passing a change at the first
edge of its clock after the change. The request rises at edge 2 (20 ns),
and the first ``vec_clk`` edge after it comes 0 to 6.25 ns later. The
vector side raises the acknowledge at the fifth ``vec_clk`` edge after the
request rises for a control register (two synchronizer stages, then the
command, response and acknowledge registers), at the sixth for a policy
write and for a write of CTRL with CLEAR (one more, the drain check), at
the ninth for a policy read (three more: the table's address register,
macro and output register) and at the 13th for a partition (seven more: the
pair's station on the way out, the partition's request register, three
stages and acknowledge register, and the station on the way back). That is
45 to 51.25 ns, 51.25 to 57.5 ns, 70 to 76.25 ns and 95 to 101.25 ns after
edge 0. The transfer ends at the third ``fab_clk`` edge after the first one
that follows the acknowledge's rise: edge 8 or 9, 9, 11, and 13 or 14. A
request that waits for the previous acknowledge to fall rises at edge 3,
and every edge moves one later.


Address map
-----------

.. list-table::
   :header-rows: 1

   * - Byte address
     - Region
     - Served while RUN is 1
   * - ``0x00000`` to ``0x03FFF``
     - Partition NW (channels 0 to 31)
     - no (ERROR)
   * - ``0x04000`` to ``0x07FFF``
     - Partition NE (channels 32 to 63)
     - no (ERROR)
   * - ``0x08000`` to ``0x0BFFF``
     - Partition SW (channels 64 to 95)
     - no (ERROR)
   * - ``0x0C000`` to ``0x0FFFF``
     - Partition SE (channels 96 to 127)
     - no (ERROR)
   * - ``0x10000`` to ``0x13FFF``
     - Control registers
     - yes
   * - ``0x14000`` to ``0x17FFF``
     - Policy table
     - no (ERROR)
   * - ``0x18000`` to ``0x1FFFF``
     - Unmapped
     - every transfer ends with ERROR

Inside a partition region, ``W`` is the word offset (``ahb_haddr[13:2]``):

.. list-table::
   :header-rows: 1

   * - W
     - Contents
     - Access
   * - ``0x000`` to ``0x1FF``
     - Mask table: word ``2L`` holds modes of channels 0 to 15 for label
       ``L`` (channel ``c`` in bits ``[2c+1:2c]``), word ``2L + 1`` those of
       channels 16 to 31 (channel ``c`` in bits ``[2(c-16)+1:2(c-16)]``)
     - read, write
   * - ``0x200`` to ``0x9FF``
     - Capture bank ``b`` = (W >> 9) - 1 (0 to 3): word ``2n`` is bits
       ``[31:0]`` of record ``n``, word ``2n + 1`` bits ``[63:32]``
     - read, write
   * - ``0xA00`` to ``0xBFF``
     - Fail history: channel ``c`` = W[6:2], field W[1:0] (below).
       W[8:7] is ignored.
     - read
   * - ``0xC00`` to ``0xDFF``
     - Bank status of bank W[1:0] (table below). W[8:2] is ignored.
     - read
   * - ``0xE00`` to ``0xFFF``
     - Reserved
     - reads 0

.. list-table:: Fail history fields
   :header-rows: 1

   * - Field
     - Bits
   * - 0
     - ``[15:0]`` fail count, ``[16]`` sticky flag, ``[17]`` mask flag
   * - 1
     - ``[23:0]`` first failing vector address
   * - 2
     - ``[7:0]`` first failing label
   * - 3
     - reads 0

.. list-table:: Bank status word
   :header-rows: 1

   * - Bits
     - Name
     - Contents
   * - ``[8:0]``
     - records
     - Records written since the pointer was last cleared, 0 to 256
   * - ``[16]``
     - FULL
     - 1 when 256 records have been written
   * - ``[17]``
     - DROPPED
     - 1 when a record of the bank's lane has been dropped because the bank
       was full, since the pointer was last cleared

The other bits read 0. DROPPED was added in release 3.1 (bit 17 reads 0
in the releases before it). It is set at the edge at which the dropped
record would have been written, in the bank of that record's lane alone.
A group with RUN clear writes no record and so never sets it. DROPPED is
cleared wherever the pointer is cleared, by CLEAR and by ``vec_rst_n``,
and ``fab_rst_n`` leaves it alone. A bank that has taken exactly 256
records reads FULL 1 and DROPPED 0, and the 257th record of its lane sets
DROPPED.

A read takes the record count, FULL and DROPPED from one ``vec_clk`` edge.
A partition is read only after the drain, so a bank status read shows every
record written or dropped by the groups with RUN set before it, the last
group before RUN fell included.

First-fail fields read 0 while the sticky flag is 0. Writes to the fail
history, bank status and reserved words are ignored and end with OKAY.
Writes to the mask table and the capture banks change only the addressed
32 bits of the 64-bit SRAM word.

Control registers, at ``0x10000`` plus the offset:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
   * - ``0x0``
     - CTRL
     - ``[0]`` RUN (read, write); ``[1]`` CLEAR (write 1 to clear, reads 0)
   * - ``0x4``
     - STATUS
     - ``[0]`` RUN; ``[1]`` DRAINED (RUN is 0 and 16 clocks have passed
       since it fell; a vector reset sets it); ``[2]`` STOPPED (the current or
       last test had a STOP decision); ``[3]`` BRANCHED (the current or
       last test had a BRANCH decision). Read only.
   * - ``0x8``
     - COUNTERS
     - ``[15:0]`` C, ``[31:16]`` K. Read only.
   * - ``0xC`` to ``0x3FFC``
     - reserved
     - reads 0, writes ignored

Bits not named read 0. Writes to STATUS, COUNTERS and to bits not named are
ignored and end with OKAY.

DRAINED rises at the 16th ``vec_clk`` edge after the edge at which RUN
falls (100 ns). A read of STATUS sees it through the bus crossing, so after
a write of CTRL that clears RUN the value read depends on where the read's
address phase ends, counted in ``fab_clk`` edges from the edge that ends
the write (edge 0 for a read that follows the write with no idle cycle):

.. list-table:: STATUS.DRAINED after a write that clears RUN
   :header-rows: 1

   * - Address phase of the read ends
     - DRAINED
   * - at edge 0 or 1 (0 or 10 ns after the write)
     - 0
   * - at edge 2 (20 ns)
     - 0 or 1, depending on the phase of the clocks
   * - at edge 3 (30 ns) or later, while RUN stays 0
     - 1

DRAINED can therefore first be read as 1 by a read whose address phase ends
20 ns after the write, and every read whose address phase ends 30 ns or
more after it reads 1. A master that polls STATUS back to back from the
write reads 0 on its first read, which ends 9 or 10 ``fab_clk`` cycles after
the write, and 1 on its second, which ends 18 to 20 cycles after it.

The window follows from the handshake, with each two-stage synchronizer
passing a change at the first edge of its clock after the change. A CTRL
write changes RUN, rising or falling, one ``vec_clk`` edge before its
acknowledge rises, and the write ends three ``fab_clk`` edges after the
first edge that follows, so 36.25 to 46.25 ns after RUN falls. The read's
request rises two ``fab_clk`` edges after its address phase, but never
before edge 3, because the write's acknowledge must first fall. The write's
request falls at the edge before edge 0, and its acknowledge falls 12.5 to
18.75 ns later, at least 1.25 ns before edge 1, so that the slave sees it
at edge 2. The vector side samples DRAINED at the third ``vec_clk`` edge
after the request rises, 12.5 to 18.75 ns later. From RUN's fall to the
sampling edge this gives 78.75 to 95 ns for edges 0 and 1, 88.75 to 105 ns
for edge 2, and more than 98.75 ns from edge 3 on, where the sampling edge,
a ``vec_clk`` edge, is then at 100 ns or later.

STOPPED was added in release 1.1 (bit 2 reads 0 in release 1.0). It is
set at edge ``t + 10`` of a group transferred at edge ``t`` whose decision
is STOP, one edge before that decision is presented, and it follows the
test as C and K do. The group that starts a test (``seq_start``, or the
first group with RUN set after RUN rose) clears it at the same edge,
before its own decision. CLEAR and ``vec_rst_n`` clear it too, while
``fab_rst_n`` leaves it alone. As with COUNTERS, a read between the rise
of RUN and the first group with RUN set still shows the previous test's
STOPPED.

BRANCHED was added in release 2.1 (bit 3 reads 0 in the releases before
it). It keeps every rule of STOPPED, with a BRANCH decision in place of a
STOP: it is set at edge ``t + 10`` of a group transferred at edge ``t``
whose decision is BRANCH, and it is cleared by the group that starts a
test, by CLEAR and by ``vec_rst_n``, but not by ``fab_rst_n``. A test with
both kinds of decision sets both bits.

Software reads STATUS after DRAINED to learn whether the last test
stopped or branched. The last group with RUN set passes edge ``t + 10``
six clocks before DRAINED rises, and a read takes RUN, DRAINED, STOPPED
and BRANCHED from one ``vec_clk`` edge, so a read that shows DRAINED also
shows the final STOPPED and BRANCHED of the test that RUN ended. The bits
then hold until the next test starts, CLEAR or ``vec_rst_n``.

A read sees STOPPED and BRANCHED as they stand at the edge that samples
DRAINED, the third ``vec_clk`` edge after the read's request rises. When
the request is not held back by the acknowledge of the previous transfer,
that edge lies 32.5 to 38.75 ns after the read's address phase ends, and a
read that meets the edge setting either bit reads:

.. list-table:: STATUS.STOPPED and STATUS.BRANCHED around the edge that sets them
   :header-rows: 1

   * - Address phase of the read ends
     - STOPPED or BRANCHED
   * - more than 38.75 ns before edge ``t + 10``
     - 0
   * - 32.5 to 38.75 ns before edge ``t + 10``
     - 0 or 1, depending on the phase of the clocks
   * - 32.5 ns or less before edge ``t + 10``, or later
     - 1

A read whose request waits for the previous transfer's acknowledge to fall
is sampled later, never earlier. Where a clear and a STOP or BRANCH meet at
one ``vec_clk`` edge, the outcome is:

.. list-table:: STOPPED and BRANCHED where a clear and a STOP or BRANCH meet
   :header-rows: 1

   * - At one edge
     - STOPPED and BRANCHED after the edge
   * - The group that starts a test is decided STOP or BRANCH
     - 1 for the bit of its decision and 0 for the other. The clear acts
       first and the group's own decision sets its bit.
   * - The group that starts a test is decided PASS or MASK
     - 0 for both
   * - ``vec_rst_n`` takes effect at edge ``t + 10`` or ``t + 11`` of a
       group decided STOP or BRANCH
     - 0 for both, and the decision is dropped
   * - CLEAR and a STOP or BRANCH
     - Cannot meet. CLEAR is served only after the drain, when no group
       with RUN set is in the pipeline, and a CLEAR written while RUN is 1
       ends with ERROR.
   * - ``fab_rst_n`` and a STOP or BRANCH
     - The decision's bit is 1. The bus reset reaches neither bit.

Policy table, at ``0x14000`` plus the offset (``ahb_haddr[13:11]`` is
ignored): entry ``L`` is the pair of words at ``8L`` (word A) and
``8L + 4`` (word B).

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - A
     - ``[15:0]`` fail threshold, ``[23:16]`` branch label, ``[24]`` stop on
       fail, ``[25]`` branch enable, ``[31:26]`` stored, no function
   * - B
     - ``[15:0]`` continue count, ``[31:16]`` stored, no function

SRAM contents are not initialized by any reset. Software loads the mask
and policy tables before the first test.

Where requests meet
-------------------

The bus serves one transfer at a time, so transfers never overlap one
another. The rules below settle every other meeting.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Partition or policy access while RUN is 1
     - ERROR, no effect.
   * - Partition or policy access while RUN is 0 and the drain runs
     - The transfer waits (``ahb_hreadyout`` 0) until DRAINED, then is
       served.
   * - A capture write of the pipeline and a bus readout of the same bank
     - Cannot meet: readout is served only after the drain, when no group
       with RUN set is in the pipeline. Groups with RUN clear read and write
       no SRAM, so they never meet a bus access of the mask, capture or
       policy SRAMs.
   * - CTRL write with CLEAR while RUN is 1
     - ERROR, no effect on RUN or on any state.
   * - CTRL write with CLEAR while RUN is 0
     - Waits for the drain, then clears fail histories, bank pointers, full
       flags, DROPPED flags, mask flags, C, K, STOPPED and BRANCHED, and
       then writes RUN from bit 0.
       A write of 3 therefore clears and starts a test.
   * - CTRL write without CLEAR
     - Served at once; RUN takes bit 0.
   * - RUN falls while groups are in flight
     - Groups transferred while RUN was 1 complete normally, and the drain
       covers them.
   * - ``seq_start`` in the cycle before RUN rises
     - That group gets PASS. The first group with RUN set clears C and K
       (rule 1 of the decision), and mask flags are cleared only by a
       ``seq_start`` group with RUN set, or by CLEAR.
   * - ``cmp_*_valid`` 0 for a group with a valid tag
     - That partition adds no fails, no counts and no records for the group.
   * - Full bank
     - Later records of that lane are dropped and set the bank's DROPPED
       flag. Counts, first fail and the decision are unaffected.
   * - Saturated fail count or C
     - Holds at 65535.
   * - Threshold 0, threshold 65535
     - See the decision rules.
   * - ``vec_rst_n`` during a transfer
     - The transfer ends with ERROR, unless its acknowledge had already
       left the vector side, in which case it ends with OKAY and has taken
       effect. A write that reached the vector side
       before the reset may have taken effect, on the addressed word only.
       The response of a later transfer is never affected.
   * - ``fab_rst_n`` during a transfer
     - The bus master is in reset with the slave. A write that reached the
       vector side may take effect, on the addressed word only. No later
       transfer sees its response.
   * - Read of a word while it is written
     - Cannot meet: the bus serves one transfer at a time.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_mode``
     - in
     - 1 in test: bypasses the reset synchronizers, so that the reset pins
       drive the registers' resets directly. The top's registers then take
       and leave the reset at the first ``vec_clk`` edge that samples
       ``vec_rst_n`` 0 or 1, and ``seq_ready`` changes at that same edge:
       a group transferred at the edge at which the registers take the
       reset is dropped, and the input registers take no group at the edge
       at which they leave it, since ``seq_ready`` was 0 before it.
   * - ``scan_en``
     - in
     - 1 shifts the scan chains; it also opens every clock gate.
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - in, out
     - 19 chains: 0 to 15 in the partitions (four each, NW, NE, SW, SE in
       that order), 16 and 17 in the top's ``vec_clk`` domain, 18 in its
       ``fab_clk`` domain. Shift runs at 50 MHz in both domains.

Both must be 0 in functional mode.

Partition pins
--------------

Each partition (``fmc_part``) has one pin map. All pins are timed to
``clk`` (the top's ``vec_clk``). Inputs arrive by 3.0 ns (``cmp_*`` by
3.4 ns), and every output is registered and leaves by 2.5 ns, counted
from the mean clock arrival at the partition's registers.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``clk``
     - in
     - Vector clock.
   * - ``rst_n``
     - in
     - Synchronous reset from the top, active low. It is registered once
       inside.
   * - ``cmp_data[255:0]``, ``cmp_valid``
     - in
     - As the top's compare bus of this partition. Sampled at partition
       edge 1.
   * - ``tag_valid``, ``tag_start``, ``tag_vaddr[23:0]``, ``tag_label[7:0]``
     - in
     - The group's tag, sampled at partition edge -1, two edges before its
       compare data. ``tag_valid`` is 0 for groups with RUN clear.
   * - ``sum_valid``, ``sum_fails[7:0]``
     - out
     - At partition edge 4 (five edges after the tag): the group was
       valid, and its count of decision-eligible failing channel-vectors
       (0 to 128).
   * - ``clear``
     - in
     - One-cycle pulse: clear fail histories, mask flags, bank pointers,
       full flags and DROPPED flags.
   * - ``acc_req``, ``acc_we``, ``acc_addr[11:0]``, ``acc_wdata[31:0]``
     - in
     - One-cycle access request, with the word offset W of the address map.
   * - ``acc_rdata[31:0]``, ``acc_ack``
     - out
     - One-cycle acknowledge with read data (0 for a write), four edges
       after the edge that sampled ``acc_req``.
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - Scan, as at the top.

The top issues no request before the previous acknowledge, and none while a
group with ``tag_valid`` is in the partition.

Release history
---------------

.. list-table::
   :header-rows: 1

   * - Release
     - Change of the interface
   * - 1.0
     - First release
   * - 1.1
     - STATUS bit 2, STOPPED
   * - 2.0
     - None, 1.1's function laid out afresh with spare cells
   * - 2.1
     - STATUS bit 3, BRANCHED
   * - 3.0
     - None, 2.1's function laid out afresh for lower power
   * - 3.1
     - Bank status bit 17, DROPPED
   * - 3.2
     - ``seq_ready`` in scan mode changes at the edge at which the top's
       registers take or leave the reset
