.. ----------------------------------------------------------------------
.. interface.rst  Ports, registers and behaviour of the ZSW block
.. ----------------------------------------------------------------------

=====================================
ZSW segment writer: interface
=====================================

1 Function
==========

The zero-suppressing segment writer (ZSW) takes two 12-bit samples per
channel per clock from eight ADC back-ends. It subtracts a pedestal from
each sample, keeps windows of samples around threshold crossings, and
stores each window as one or more segments in eight 512 x 32 SRAM banks.
A trigger accept qualifies the segments whose start time lies near the
trigger time. Qualified segments are sent to the readout serializer as a
32-bit stream, and a segment returns to the free pool when the receiver
acknowledges it. Segments that no trigger qualifies are freed when they
age out.

All behaviour below is stated at the ports and registers. ``D`` is the
pre-trigger depth in samples and ``S = D/2`` the depth in sample pairs.
The delivered revision has ``D`` = 40, so ``S`` = 20; the ID register
reports ``D``.

2 Ports
=======

The ports are listed in the next table. Inputs are taken and outputs are
launched on the rising edge of the named clock.

===============  =====  =====  =====  ==============================================================
Port             Dir    Width  Clock  Function
===============  =====  =====  =====  ==============================================================
clk              in     1             Sample clock, 90 MHz
rst_n            in     1      clk    Reset of the clk domain, active low, released in step with clk
smp_valid        in     1      clk    The pair on ``smp_data`` is valid
smp_data         in     192    clk    Channel c in bits 24c+23..24c, earlier sample in the low 12 bits
trg_valid        in     1      clk    Trigger accept
trg_time         in     16     clk    Trigger time, low 16 bits of the sample time base
rd_valid         out    1      clk    A word is offered on the readout stream
rd_data          out    32     clk    Readout word
rd_segment       out    6      clk    Segment number of the word
rd_last          out    1      clk    Last word of the segment
rd_ready         in     1      clk    The receiver takes the word
ack_valid        in     1      clk    Segment acknowledge
ack_segment      in     6      clk    Segment number acknowledged
hclk             in     1             Fabric clock, 50 MHz, asynchronous to clk
hresetn          in     1      hclk   AHB-Lite reset, active low, released in step with hclk
hsel             in     1      hclk   AHB-Lite slave select
haddr            in     12     hclk   Byte address
htrans           in     2      hclk   Transfer type
hwrite           in     1      hclk   Write
hsize            in     3      hclk   Transfer size
hwdata           in     32     hclk   Write data
hready           in     1      hclk   Previous transfer done on the bus
hreadyout        out    1      hclk   Transfer done
hresp            out    1      hclk   Error response
hrdata           out    32     hclk   Read data
scan_en          in     1             Scan shift enable, 0 in use
test_mode        in     1             Test mode, 0 in use
scan_in          in     8             Scan chain inputs
scan_out         out    8             Scan chain outputs, to be ignored in use
===============  =====  =====  =====  ==============================================================

Every output of the clk domain comes from a register. ``rd_ready`` acts
in the same cycle on the readout's output register. Every hclk output
comes from a register.

3 Clocks and resets
===================

3.1 Clock domains
-----------------

``clk`` drives the sample path, the banks, the segment manager, the
readout and the configuration registers. ``hclk`` drives the AHB-Lite
slave. The two clocks have no phase relation. Every crossing between
them is a synchronized request with held data. ``hclk`` may stop between
transfers.

3.2 Reset of the clk domain
---------------------------

``rst_n`` low resets the clk domain at once. It may fall at any time,
but it must rise in step with ``clk``, driven from a register of the
chip's clk domain and settled within 5.5 ns after a rising edge of
``clk``. The domain then leaves reset through a two-stage synchronizer.
Let edge ``k`` be the first rising edge of ``clk`` at which ``rst_n`` is
high. The first edge at which clk registers take new values is
``k + 2``, called the first edge out of reset, and the pair taken at
that edge has time 0 (section 4.1). A release outside its 5.5 ns can
move ``k``, and with it time 0, by one cycle against a trigger source
that counts from the same release.

In reset and until the first edge out of reset:

* samples, trigger accepts and acknowledges are ignored,
* ``rd_valid`` and ``rd_last`` are low,
* an AHB-Lite access to a register ends with an ERROR response
  (section 9.4).

A reset of the clk domain frees every segment, ends every window, clears
the counters and returns every register to its reset value. It does not
touch the hclk domain. The pair, trigger and acknowledge presented at
the first edge out of reset are taken.

3.3 Reset of the hclk domain
----------------------------

``hresetn`` low resets the AHB-Lite slave at once. It is released in
step with ``hclk``, and a transfer whose address phase is at the first
rising edge of ``hclk`` with ``hresetn`` high is taken. In reset
``hreadyout`` is high and ``hresp`` low. The clk domain runs on with its
last configuration, and an access cut by the reset is described in
section 9.4.

3.4 Test inputs
---------------

``scan_en`` and ``test_mode`` must be low in use. ``test_mode`` high
holds both resets released, and ``scan_en`` high opens every clock gate
and shifts the scan chains.

4 Sample path
=============

4.1 Time base
-------------

Sample time counts sample periods, two per clock, from reset. The pair
taken at edge ``k + 2 + n``, that is at the n-th edge after the first
edge out of reset, has sample times 2n (earlier sample) and 2n + 1.
``t(p)`` is the edge that takes pair ``p``. The count is 48 bits wide
and wraps. It runs whether or not ``smp_valid`` is high.

4.2 Pedestal and threshold
--------------------------

Each sample ``x`` (unsigned, 12 bits) of channel c becomes
``v = x - PEDESTAL_c``, saturated to the signed range -2048 to 2047, and
is stored as a 12-bit two's complement value. A pair crosses when either
of its samples has ``v > THRESHOLD_c`` (signed compare), the pair is
valid and the channel is enabled in CONTROL. A disabled channel keeps
its history running but crosses nothing.

4.3 Windows
-----------

A window is a run of pairs of one channel, selected as follows. ``P`` is
the pre extension and ``Q`` the post extension, both in pairs, from the
WINDOW register. A valid pair ``p`` is in a window if

* some pair ``p + j`` with 0 <= j <= P crosses, and pairs ``p`` to
  ``p + j`` are all valid, or
* some pair ``p - j`` with 1 <= j <= Q crosses, and pairs ``p - j`` to
  ``p`` are all valid.

``P`` takes values 0 to ``S``; a larger setting acts as ``S``. ``Q``
takes 0 to 255. A window is a maximal run of consecutive pairs that are
in a window, so a crossing inside an open window, or within its reach,
extends it, and a window never spans an invalid pair. Two windows of one
channel are separated by at least one pair that is not in a window.

A write to WINDOW, CONTROL or a channel register takes effect at one clk
edge ``W`` (section 9.3). Its fields apply to the crossings of pairs
taken from these edges on: the post extension from ``W - S - 1``, the
pre extension from ``W - 1``, the channel enable from ``W``, and the
pedestal and threshold from ``W + 1``. A window around crossings of
pairs taken from edge ``W - S - 1`` to edge ``W`` may therefore follow
either setting or a mix of the two. Samples of pairs taken from edge
``W`` on are stored less the new pedestal. Every segment still holds
consecutive valid samples and an exact header.

5 Segments
==========

5.1 Numbering and layout
------------------------

Segment ``s`` (0 to 63) has bank ``s[5:3]`` and slot ``s[2:0]``. It
occupies words ``{slot, w}`` of its bank, ``w`` = 0 to 63. Words 0 and 1
hold the header, and data words start at word 2. Each segment decodes
alone.

The header words are given in the next table.

======  =======  ==========================================================
Word    Bits     Content
======  =======  ==========================================================
0       31:0     Start time, bits 31:0 (time of the segment's first sample)
1       15:0     Start time, bits 47:32
1       23:16    Sample count (even, 2 to 164)
1       26:24    Channel
1       29:27    0
1       30       Reserved flag, 0
1       31       Reserved flag, 0
======  =======  ==========================================================

Data are the segment's samples in time order, packed from bit 0 up.
Sample ``i`` of the segment occupies stream bits ``12i`` to
``12i + 11``, and stream bit ``b`` is bit ``b mod 32`` of word
``2 + b/32``. Bits after the last sample in the last data word are 0.
A segment holds at most 82 pairs (164 samples) in 62 data words, and it
holds ``ceil(12 x count / 32)`` data words.

5.2 Opening, filling and closing
--------------------------------

A window's first pair opens a segment whose start time is that pair's
first sample time. When a segment holds 82 pairs and its window goes on,
the next pair opens a continuation segment, which has its own header.
A segment closes at the end of its window or when it fills.

Each channel holds a bank while it has a window pending, and writes only
into segments of banks that it holds. No bank is held by two channels,
and a channel holds at most two. A window whose first crossing pair is
``f`` and whose last pair is ``L`` is pending, open part included, from
edge ``t(f) + 1`` to edge ``t(L) + S + 3``, one edge after ``L`` reaches
the packing stage (section 11.1). A channel asks for a claim in each
cycle in which it has a window pending, holds fewer than two banks, and
none of its banks has a free segment. A claim gets a bank that no
channel holds and that has a free segment. Claims in one cycle are
served in channel order, each taking the lowest-numbered such bank. A
segment opens in a held bank that has a free segment, the longer-held
bank first. A bank is released once it holds none of the channel's open
segments or pending close words, and either the channel has no window
pending or the bank has no free segment.

A claim is decided in one cycle and registered at the edge that ends
it. From that edge STATUS shows the bank as held, and the channel can
open a segment in it from the next edge. The edges from which registered
claims take account of port events are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Claims registered from edge
   * - Window pending, first crossing pair ``f``, last pair ``L``
     - ``t(f) + 2``, up to ``t(L) + S + 3``
   * - Bank released
     - Two edges after the first edge from which the release condition
       holds, that is ``h + 2`` when header word 1 of the channel's last
       segment in the bank takes the slot at edge ``h``, ``t(L) + S + 5``
       when the bank waits for window ``L`` to end, and at the earliest
       ``g + 3`` for a bank claimed at edge ``g``. STATUS shows the bank
       as not held from the same edge unless a claim takes it there.
   * - Segment freed by an acknowledge taken at edge ``a``, or by aging
       (section 7)
     - The edge at which STATUS counts it free, ``a + 4`` for an
       acknowledge (section 5.3)
   * - Last free segment of a bank taken by an opening at edge ``o``
     - ``o + 2`` for the next claim of the bank's channel

A window, or the rest of a window after a fill, is dropped when no
segment can be had for it. Its pairs are not stored, and DROPS counts
one. A channel never has more than two segments that are open or have
close words pending. A window or continuation that would make a third
is dropped in the same way. A segment whose first pair is ``first``
opens at edge ``t(first) + S + 3``, one edge after that pair reaches the
packing stage. It counts toward this limit from that edge up to and
including the edge at which its header word 1 takes the write slot, so a
segment whose header word 1 takes the slot at the edge at which another
opens still counts.

A window being dropped still counts as pending, so its channel may claim
a bank and hold it. The channel releases such a bank in time for claims
registered at edge ``t(L) + S + 6``, unless another of its windows is
pending by then. The protocol model found this case, and it costs one
bank for the rest of the dropped window at most.

5.3 Segment states
------------------

Every segment is in one of the states in the next table. A separate
qualified bit is kept for open and closed segments.

==========  ====================================================  ======================================
State       Entered                                               Left
==========  ====================================================  ======================================
free        reset, aging, acknowledge                             opened for a window
open        a window's first pair, or a continuation              the segment closes
closed      the bank takes header word 1                          drain starts (qualified) or aging
draining    the readout reads its first word                      its last word is read from the bank
delivered   its last word is read from the bank (section 8.2)     acknowledge with its number
==========  ====================================================  ======================================

STATUS reports the number of free segments. The count changes 3 edges
after a segment is freed, which is 4 edges after the edge that takes its
acknowledge, and 2 edges after an opening.

6 Trigger accepts
=================

A trigger accept is ``trg_valid`` high at an edge, with the time ``T``
on ``trg_time``. It qualifies every open or closed segment whose start
time's low 16 bits lie in the window from ``T - BEFORE`` to
``T + AFTER``, modulo 2^16, both ends included. ``BEFORE`` and
``AFTER`` come from the TRIGGER register. When ``BEFORE + AFTER`` is
65,535 or more, every open or closed segment is qualified. A segment
that is open when it is qualified stays qualified when it closes.

Accepts may come in every cycle. The experiment sends them at most
every fourth cycle.

A segment is seen by an accept only when the accept is taken at least
``S + 3`` cycles after the segment's first pair. An accept taken one
cycle earlier does not qualify it, whatever its time. This is the
minimum trigger latency. It holds for a continuation as well, counted
from the pair that follows the fill.

An accept therefore reaches every segment that its window can hold
only if it is taken at least ``S + 3`` cycles after the pair that holds
sample time ``T + AFTER``. Counted from the pair that holds ``T``, the
experiment's trigger latency must be at least ``AFTER/2 + S + 3``
cycles, with ``AFTER/2`` rounded up. A segment that starts later than
this allows is missed by that accept and ages out unless another
accept qualifies it.

The qualified bit is set 3 cycles after the edge that takes the accept. An
accept takes ``BEFORE`` and ``AFTER`` as they stand one cycle after its
edge, so a TRIGGER write that lands within a cycle of an accept gives
that accept either setting.

7 Aging
=======

A closed segment that is not qualified is freed when its start time is
older than AGE samples, that is when ``(now - start) mod 2^16 > AGE``,
with ``now`` the low 16 bits of the time of the earlier sample of the
pair being taken. It is freed 1 to 10 cycles after the first edge at
which it is closed and this holds. AGE must be below 2^15 and above
``BEFORE`` plus the longest trigger latency of the experiment plus 16
samples. A segment that a trigger can still qualify is then never aged.
An accept taken at the edge that takes the first pair for which this
holds still qualifies the segment.

With an AGE below this bound, a segment can already be older than AGE
when it closes. An accept taken 2 or more cycles before its close
qualifies it, and one taken later may find it freed.

When a write to AGE takes effect at edge ``W`` (section 9.3), a segment
that is first both closed and older than the old AGE at an edge from
``W - 7`` to ``W + 1`` may be freed or kept. One that is so at an
earlier edge is freed, and the new AGE applies to the others.

8 Readout and acknowledge
=========================

8.1 Stream
----------

The readout drains qualified, closed segments in round-robin order of
segment number. Each segment is sent as header word 0, header word 1,
then its data words, with ``rd_segment`` on every word and ``rd_last``
on the final one. A word is transferred at each rising edge of ``clk``
at which ``rd_valid`` and ``rd_ready`` are both high. While ``rd_valid``
is high and the word is not transferred, the word stays unchanged.
``rd_ready`` may change in any cycle. While qualified, closed segments
wait and ``rd_ready`` is high, one word is sent in every cycle, with no
gap between segments. A segment counts as waiting from the fifth edge
after the edge at which it becomes both closed and qualified.

The first word of a segment is offered 5 cycles after the edge at which
it becomes both closed and qualified, when the readout is idle. The next
segment is chosen from those that are closed and qualified at the edge
at which the previous one becomes draining, at least 3 edges before the
previous one's first word is offered. If there are none, it is chosen
from those of the first later edge at which there are. The choice is the
lowest segment number above that of the previous one, or else the
lowest.

8.2 Acknowledge
---------------

``ack_valid`` high at an edge acknowledges segment ``ack_segment``. If
the segment is delivered, it is freed. Otherwise the acknowledge is
ignored and BAD_ACKS counts one. Acknowledges may come in any order and
in every cycle. An acknowledge taken at the edge after the one that
transferred the segment's last word always finds it delivered.

The readout reads a segment from its bank up to 5 words ahead of the
stream, and the segment is delivered once its last word has been read.
An acknowledge taken while at most 5 of the segment's words are still to
be transferred may therefore find it delivered, and one taken earlier is
ignored and counted in BAD_ACKS. Words already read are sent even when
the acknowledge frees the segment first.

9 Configuration interface
=========================

9.1 Transfers
-------------

The slave takes a transfer at an edge with ``hsel``, ``htrans[1]`` and
``hready`` high. Only word transfers (``hsize`` = 2, ``haddr[1:0]`` = 0)
are served; any other size or alignment ends with ERROR. An access to a
register inserts wait states while the request crosses to the clk
domain and back, between 4 and 10 hclk cycles. An address with no
register reads 0 and ignores writes, with OKAY and no wait state. A
wrong size or alignment answers ERROR at any address. Both rules hold
while the clk domain is in reset. Writes to read-only
registers are ignored.

9.2 Responses
-------------

OKAY ends with ``hreadyout`` high and ``hresp`` low. ERROR takes two
cycles, ``hresp`` high with ``hreadyout`` low, then both high.
``hrdata`` holds the read data in the cycle with ``hreadyout`` high.

9.3 Register timing
-------------------

A write takes effect at a clk edge after the transfer's address phase
and before its response. A read returns the value at a clk edge in the
same interval.

9.4 Resets and transfers
------------------------

After ``hresetn`` rises, the slave sends no request to the clk domain
before the fifth rising edge of ``hclk`` at which ``hresetn`` is high.
At the specified clock periods, and with the crossing delays bounded as
*ZSW segment writer: specification*, section 8.3 gives them, the clk
domain has by then taken or dropped any request that the reset cut, and
its acknowledge has returned low, so no part of a cut request can mix
with the next one.

Once the slave has seen the clk domain in reset, it sends no request
until it has seen that domain ready at four hclk edges in a row. A
request that the slave dropped with an ERROR can still be taken by the
clk domain as it leaves a short reset, and the wait makes sure that its
acknowledge is seen, and has returned low, before the next request
rises. A transfer in that time waits, which adds at most 4 wait states.

The outcome of a transfer that meets a reset is given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Address phase while ``rst_n`` is low, 3 or more hclk edges after
       it fell
     - ERROR
   * - Address phase 4 or more hclk edges after the clk domain's first
       edge out of reset
     - Served
   * - Address phase between those
     - ERROR or served, order free
   * - Access in flight when ``rst_n`` falls
     - ERROR or OKAY, order free. A write answered OKAY took effect, and
       the reset may have cleared it again if it fell within 3 hclk edges
       of the response. A write answered ERROR may also have taken effect
       after a short reset.
   * - Access in flight when ``hresetn`` falls
     - The response is cut. A write may or may not take effect, and one
       that takes effect writes its own data to its own register.
   * - First access after ``hresetn`` rises
     - Served, with at most 10 extra wait states, and answered with its
       own data

10 Registers
============

The registers are listed in the next table. Addresses are byte offsets.

=======  =========  ======  ===========  ==================================================
Offset   Name       Access  Reset        Fields
=======  =========  ======  ===========  ==================================================
0x000    ID         RO      0x5A53_01xx  [31:16] 0x5A53, [15:8] 0x01, [7:0] ``D``
0x004    CONTROL    RW      0x0000_0000  [7:0] channel enable
0x008    WINDOW     RW      0x0008_0004  [4:0] ``P`` (pairs), [23:16] ``Q`` (pairs)
0x00C    TRIGGER    RW      0x0040_0040  [15:0] ``BEFORE``, [31:16] ``AFTER`` (samples)
0x010    AGE        RW      0x0000_1000  [14:0] ``AGE`` (samples)
0x014    STATUS     RO      0x0000_0040  [6:0] free segments, [15:8] one bit per bank held
0x018    DROPS      RO      0x0000_0000  [15:0] windows dropped, saturating
0x01C    BAD_ACKS   RO      0x0000_0000  [15:0] acknowledges ignored, saturating
0x040    CHANNEL0   RW      0x07FF_0000  [11:0] PEDESTAL (unsigned), [27:16] THRESHOLD (signed)
...      ...        ...     ...          one register per channel, 4 bytes apart
0x05C    CHANNEL7   RW      0x07FF_0000  as CHANNEL0
=======  =========  ======  ===========  ==================================================

Unlisted bits read 0 and ignore writes.

11 Timing at the ports
======================

11.1 Sample to bank
-------------------

A pair taken at edge 0 reaches the segment's packing stage at edge
``S + 2``. The channel has one write slot per clock. A data word
completed by pair ``p`` takes the slot at edge ``t(p) + S + 3``, and
every word is written by the bank at the second edge after it takes the
slot.

A segment's close words become pending one cycle after its last pair's
packing cycle. Its flush (the last, partly filled data word), if any,
takes the slot at edge ``t(last) + S + 4``, where no data word can
complete. Header word 0 and then header word 1 take the next slots in
which no data word completes and no flush is due, the older segment's
first, and no other header word comes between the two of one segment.
A segment without a flush can send header word 0 at edge
``t(last) + S + 4``. A segment is closed at the edge at which its bank
writes header word 1.

A pair's write latency is the number of cycles from edge 0 to the edge
at which the last word holding its bits is written. It is at most
``S + 6`` cycles, 26 at ``D`` = 40. The specification allows 23 at the
planned depth of 32, that is ``S + 7``, and ``S + 6`` keeps one cycle
of that margin at every depth.

11.2 Trigger to qualified
-------------------------

The qualified bit is set at edge 3 after the edge that takes the accept,
against the specification's 4. An accept that qualifies a closed
segment with the readout idle puts its first word on the stream at edge
8.

11.3 How the bench measures them
--------------------------------

The bench sees only the ports. It records each pair's edge 0, predicts
the write slot of every word from section 11.1, and checks, for every
segment that it receives with the readout idle, that the first word
comes exactly 5 cycles after the predicted write of header word 1. The
write latency that it prints is the largest predicted latency over the
pairs of those checked segments. The qualify latency that it prints is
the largest time from an accept to the first word of a segment that the
accept qualified while closed, less 5.

12 Revision zsw_eco
===================

The revision ``zsw_eco`` differs from ``zsw`` only in the two reserved
flags of header word 1. It is built as a functional ECO on the routed
base, and everything else in this specification holds for both
revisions. The flags are given in the next table.

======  ====  =============  ===============================================================
Word    Bit   Name           Set in a segment that
======  ====  =============  ===============================================================
1       31    CONTINUED      filled (82 pairs) while its window went on past its last pair
1       30    CONTINUATION   is a continuation, opened by the pair after a fill
======  ====  =============  ===============================================================

In ``zsw`` both bits are always 0, and in ``zsw_eco`` bits 29:27 stay 0.
A window that fills several segments in a row sets CONTINUED in every
segment but its last, and CONTINUATION in every segment but its first.
A window that ends exactly on its 82nd pair closes a full segment with
CONTINUED at 0 and opens no continuation.

A continuation that is dropped (section 5.2) is not sent, and the rest
of its window is not stored. The filled segment ahead of it still has
CONTINUED set, so a reader can tell a lost continuation from a window
that ended.

A reset of the clk domain ends every window, and no segment opened
after it is a continuation. A reset of the hclk domain alone has no
effect on the flags.
