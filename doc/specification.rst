.. ----------------------------------------------------------------------
.. specification.rst  Architecture, floorplan and budgets of the ZSW block
.. ----------------------------------------------------------------------

=====================================
ZSW segment writer: specification
=====================================

1 Design
========

The zero-suppressing segment writer (ZSW) sits between the eight ADC
back-ends of a waveform digitizer and its readout serializer. Every clock
brings two 12-bit samples per channel. The block subtracts a pedestal,
keeps windows of samples around threshold crossings and stores them as
64-word segments in eight 512 x 32 SRAM banks. A trigger accept qualifies
the segments that start near its time, and the readout sends qualified
segments out as a 32-bit stream. Segments that no trigger wants age out,
and sent segments are freed when the receiver acknowledges them.

The block is built flat in sky130hd as one level, ``zsw``, at 90 MHz.
Beside the eight banks it holds about 31,000 placed cells by the first
estimate of section 2.1, against the requirements' estimate of about
35,000. A second sign-off configuration, ``zsw_eco``, takes the
header-flag change of section 10 as an ECO on the routed base.

Data flows from south to north. Samples enter on the south edge and pass
the channel front ends and histories in the south band. Packers, header
muxes and the write crossbar stand at the foot of a central spine, and
each word is written through port 0 of its bank. Port 1 reads segments
back into the spine, and the readout engine sends them from the north
edge, where the trigger and acknowledge ports also are.

Everything seen at the ports and registers is specified in *ZSW segment
writer: interface*, which this document does not repeat. The findings of
the design review and their covers are kept in *ZSW segment writer:
design review*.

2 Units and pipeline
====================

2.1 Units
---------

The units are listed in the next table in the order of the data flow.
The estimates are the plan's, at a pre-trigger depth ``D`` of 32 samples,
registers included. The synthesized counts are from a hierarchical
synthesis of the frozen RTL at ``D`` = 40, before scan, and the flat
netlist has fewer cells because small modules merge.

===================================  ========================  ======  ==============================================  ========  ===========
Unit                                 Module                    Copies  Function                                        Estimate  Synthesized
===================================  ========================  ======  ==============================================  ========  ===========
Input register, pedestal, threshold  ``zsw_frontend``          8       Registers the pair, subtracts the pedestal,     1,800     2,094
                                                                       flags a crossing
History                              ``zsw_history``           8       ``D/2`` stages of 24 data bits and a valid bit  3,300     4,160
Window builder                       ``zsw_window``            8       Pre and post extension, merging, fill and       2,000     1,096
                                                                       continuation
Packer and header mux                ``zsw_packer``            8       Three 32-bit words per four pairs, header       5,000     4,886
                                                                       words at close
Timestamp                            ``zsw_timestamp``         1       48-bit sample count, two per clock              200       157
Write crossbar                       ``zsw_crossbar``          1       8 x 8, one word per bank per clock, registered  2,200     2,382
                                                                       beside the bank
Bank                                 ``zsw_bank``              8       SRAM wrapper and read capture register          400       544
Segment manager                      ``zsw_segment_manager``,  1       Descriptors, trigger match, aging,              8,000     13,850
                                     ``zsw_segment_pool``,             acknowledge, free map, ready segments,
                                     ``zsw_bank_claim``                bank claims
Readout engine                       ``zsw_readout``           1       Segment selection, port 1 reads, skid buffer,   1,500     975
                                                                       stream
AHB-Lite slave and registers         ``zsw_ahb``,              1       Register map, clock-crossing handshake, status  2,500     1,247
                                     ``zsw_registers``                 counters
Wrappers                             ``zsw_clock_gate``,       many    Kit clock gate, two-flop synchronizer           300       184
                                     ``zsw_sync``
Total                                                                                                                  27,200    31,492
===================================  ========================  ======  ==============================================  ========  ===========

The segment manager, with the pool and the claim arbiter, is 73% over
its estimate. Its 64 registered range comparisons of the trigger match
take 5,500 cells by themselves, since each compares a 16-bit start time
against a window that wraps modulo 2^16. The window builders are under
theirs, because each channel's held banks and releases are kept in the
claim arbiter (section 3.1). The flat netlist of the frozen RTL holds
29,088 cells and 10,706 registers (sign-off's size check, run 8).

The depth was set from the placed count, as the plan asks: placed cells
without taps, fill and decap nearest 35,000, within 16 to 48 samples.
At ``D`` = 32 the first placement of the current netlist held 34,284
cells. Each further 8 samples of depth add 768 history flip-flops (4
stages of 24 bits in 8 channels), 32 clock gates and their buffers,
about 900 cells, so ``D`` = 40 is nearest and is the delivered depth.

The history shifts every clock. Each stage's data register is clocked
through a gate that opens only when the stage before it holds a valid
pair, so invalid pairs cost no data-register power. This is the
clock gating described in "Instruction-Level Parallelism for Low-Power
Embedded Processors" (J.-M. Puiatti), section 7.3, "The DEVIL Latch-Based
Pipeline". At ``D`` = 40 the histories have 160 such gates.

``D`` is 40 in the delivered revision (*ZSW segment writer: interface*,
section 1). The requirements allow 16 to 48 samples after trial
synthesis. A change of ``D`` after the first synthesis changes the
interface document, this table and the outline together.

2.2 Latency
-----------

The write latency is counted from the clock edge at which the input
register takes a pair from ``smp_data`` (edge 0) to the edge at which
the bank writes the last word holding its bits. The requirement is 23
cycles at ``D`` = 32. The budget is given in the next table, with the
edge that each stage reaches at ``D`` = 32.

================================================================  ===========  ===========
Stage                                                             Cycles       Edge
================================================================  ===========  ===========
Input register takes the pair                                                  0
Pedestal subtraction and crossing flag                            1            1
Window decision                                                   1            2
History                                                           ``D/2``      18
Packing, including the wait for a word to fill                    2            20
Header mux, crossbar and the write register beside the bank       1            21
Bank write                                                        1            22
Spare                                                             1            23
================================================================  ===========  ===========

The design uses ``D/2 + 6`` cycles, as the interface document states in
section 11.1, and keeps one spare at every depth: 22 cycles at ``D`` =
32 and 26 at the delivered ``D`` = 40, against the goal of ``D/2 + 7``. Because the history shifts
whether or not ``smp_valid`` is high, the latency does not depend on the
sample valid. Pre extension delays the window's start decision instead
of tapping the history, so ``D`` alone sets the history's length.

3 Segments and protocol
=======================

3.1 Summary
-----------

Segment numbering, the header, the segment states, claims, trigger
accepts, aging, the readout stream and acknowledges are specified in
*ZSW segment writer: interface*, sections 5 to 8. This section says how
the design carries them out.

The segment manager keeps a 64-bit free map and 64 descriptors, each
with its lifecycle state, start time, qualified bit and length. For
every bank it keeps one free segment ready for the next opening, so a
claim never waits for a search of the free map.

The claim arbiter (``zsw_bank_claim``) stands beside the crossbar at the
foot of the spine. It holds the table of which channel holds each bank,
and serves claims in the same cycle. Because idle channels hold no bank,
nothing is ever revoked, and a free segment in an unheld bank serves any
channel. The arbiter reports each opening to the descriptors, which mark
the segment open and refresh that bank's ready segment in the next
cycle. Openings in one bank are at least two cycles apart, because only
the holding channel opens segments there and two of its windows are
separated by at least one pair. A refresh in one cycle therefore serves
every spacing of windows that the interface allows.

The arbiter also keeps each channel's list of held banks, at most two,
and decides there the channel's claims, openings and releases. A window
builder sends only whether a window is pending, a claim is wanted and a
segment is needed, and it takes the opening back. Every decision that
reads the ready segments is thus made at the foot, because a ready
segment that went out to a channel and came back as a claim or an
opening would cross the south band twice in one cycle.

A segment opens at its window's first pair, when the pair reaches the
packing stage, and takes that pair's time as its start time. The bank
is claimed in the cycle after the crossing flag is registered, which is
never later than the first pair's arrival at the packing stage, so the
segment can open as soon as the window does. A continuation after
a fill and a later window in a bank that the channel still holds open
their segments by the same rule. A segment is therefore visible to the
trigger match from ``D/2 + 3`` cycles after its first pair, which is the
minimum trigger latency of *ZSW segment writer: interface*, section 6.

3.2 Trigger match
-----------------

The match is a pipeline of four registers. The first takes the accept.
The second holds 8 registered copies of the window bounds, each feeding
the comparators of one bank. The third holds the 64 comparison results,
and the fourth is the descriptor update, which sets the qualified bit at
edge 3 after the accept. The requirement allows 4. The pipeline takes an
accept in every cycle.

In the update stage a comparison result is applied only to a descriptor
that is still open or closed. Qualification wins over aging in the same
cycle. A descriptor's state is written only in this stage, so there is no
freeze of updates while comparisons are in flight, and an acknowledge in
the cycle after a segment's last word always finds it delivered.

3.3 Protocol models
-------------------

The ownership and ordering rules between the windows, the claim arbiter,
the descriptors, the readout and the receiver form a protocol. It is
model-checked in Murphi before the segment manager's RTL is written,
with two channels, two banks of two segments each and a small
timestamp. One model exchanges messages, and a message that a state does
not expect is an error. The other follows the segment manager's pipeline
cycle by cycle, with all its tables and only the stalls and bypasses
stated here. Both check ownership, data, order and deadlock, and
``make model`` runs them outside CI.

4 Banks
=======

Each bank is a ``sky130_sram_2kbyte_1rw1r_32x512_8`` inside
``zsw_bank``. Port 0 only writes, with ``wmask0`` tied high, and port 1
only reads. The instance of bank ``b`` is ``u_bank_<b>.u_sram``. The
facts that the floorplan and the timing rest on are given in the next
table.

=============================  ===================================================================
Item                           Value
=============================  ===================================================================
Size                           683.1 x 416.54 um
Supplies                       ``vccd1`` and ``vssd1``, a ring on met4
Port 0 pins                    Data, mask and two address bits on the bottom edge, 80 to 296 um
                               from the left corner. Other address bits, select, write enable
                               and clock on the left edge, near the bottom.
Port 1 pins                    Data on the top edge, 143 to 530 um from the left corner. Address,
                               select and clock on the right edge and at the right-hand corners.
Read data                      0.38 to 0.53 ns after the falling edge of ``clk1``
Minimum period                 1.96 ns
Pin slew limit                 0.04 ns on the address and mask pins
Timing view                    Typical (1.8 V, 25 C) only
Power for static IR drop       8 mW each
=============================  ===================================================================

Because the kit gives a typical view only, sign-off derates the banks by
10% at every corner, and every figure that rests on this view (the read
half cycle of section 8, power and IR drop) is an estimate. No cell in
the library meets the 0.04 ns slew limit. The layout runs from a copy of
the view without that limit, the constraints hold those pins to the
design's own maximum transition, and the pins are listed with this reason
as exceptions to the electrical check.

5 Floorplan
===========

5.1 Arrangement
---------------

The banks stand in two columns of four, flush with the west and east
core edges. Bank ``b`` is in row ``b/2`` and column ``b mod 2``, column 0
being the west one. Rows 0 and 2 are upright and rows 1 and 3 are
flipped about the x axis, and the west column is mirrored about the y
axis. The orientations that follow are given in the next table.

=====  =======================  ===========  ===========
Row    Bottom edge (core y)     West column  East column
=====  =======================  ===========  ===========
0      150 um                   MY           R0
1      607 um                   R180         MX
2      1,103 um                 MY           R0
3      1,560 um                 R180         MX
=====  =======================  ===========  ===========

With these orientations port 1 of rows 0 and 1 face each other across a
read gap, port 0 of rows 1 and 2 face each other across the write gap,
and port 1 of rows 2 and 3 face each other across a second read gap.
Port 0 of row 0 faces the south band and that of row 3 the north band.
Every bank turns its port 0 control pins towards the spine and its port
1 address pins towards the die edge.

5.2 Sizes
---------

The core width is set by the banks and the spine. Two banks take
2 x 683.1 = 1,366.2 um, and a core of 1,600 um leaves a spine of
233.8 um between the columns. The spine must carry the buses of
section 5.4, which need about 400 vertical tracks, and it must hold the
packers, crossbar and segment manager at a density near that of the
bands.

The core height is the bank stack plus the two bands. The stack is four
banks of 416.54 um, two read gaps of 40.46 um and a write gap of
79.46 um, 1,826.54 um in all. A read gap must carry 32 read-data wires
after the column mux on met3 (22 um of tracks) and hold the capture
registers, which sets it near 40 um. The write gap must carry two write
buses of 42 wires and 20 address and select wires back to the spine
face on each side (104 wires, 71 um of met3 tracks), which sets it near
80 um. The south band is 150 um, the height at which its 0.14 mm2 of
front ends, histories and window builders reach about 58% density over
the full width. The north band takes what is left of the planned height,
57.46 um. The core is 1,600 x 2,034 um.

The die adds a margin of 20 um on the west and east sides and 10 um on
the south and north. The west and east margins carry the shared port 1
address and select wires to the banks' outer edges, and the west margin
also the pins. The die is 1,640 x 2,054 um, with an aspect of 1.25
against the required 1.2 to 1.6.

The layout lays the core on whole placement sites (0.46 um) and rows
(2.72 um), which makes it 1,599.42 x 2,031.84 um, with margins of 20.24
and 10.88 um. It also moves each bank row by at most 3.45 um, half of the router's
6.9 um grid, so that the bank's top edge lies 1.0 um above a grid line,
because channel mouths at larger offsets overflowed in global routing.
A gap or band then differs from its planned height by at most 6.9 um.

5.3 Utilization and regions
---------------------------

Utilization is the area of the placed standard cells without fill,
decap and taps (the sign-off figure ``cell_area_um2``), divided by the
core area less the bank footprints (``core_area_um2`` less
``macro_area_um2``). The target is 48%. Sign-off's own figure
``utilisation_pct`` counts the banks, so the project's script measures
this one.

The banks cover 8 x 284,538 = 2,276,308 um2 of the 3,254,400 um2 core,
which leaves 978,092 um2. At 48% the planned outline holds 469,484 um2
of cells. The regions and their planned contents are given in the next
table, with the logic area as estimated before buffering.

================  =================  ==========  ===========  =======  ================================================
Region            Core y (um)        Area (mm2)  Logic (mm2)  Density  Contents
================  =================  ==========  ===========  =======  ================================================
South band        0 to 150           0.240       0.140        58%      Input registers above their pins (channel 0 west
                                                                       to 7 east), front ends, histories, window
                                                                       builders, AHB-Lite slave and registers at the
                                                                       west end, write registers of row 0
Read gap 0 and 1  566.54 to 607      0.055       0.005        9%       Capture registers of rows 0 and 1, a 2:1 mux
                                                                       per column
Write gap         1,023.54 to 1,103  0.109       0.005        5%       Write registers of rows 1 and 2
Read gap 2 and 3  1,519.54 to 1,560  0.055       0.005        9%       Capture registers of rows 2 and 3
North band        1,976.54 to 2,034  0.092       0.030        33%      Readout engine and output registers, trigger
                                                                       input and fan-out, acknowledge, write registers
                                                                       of row 3
Spine             150 to 1,976.54    0.427       0.180        42%      Packers, header muxes, claim arbiter and
                                                                       crossbar at the foot, descriptors and trigger
                                                                       match in the upper half, read return and write
                                                                       buses
Total                                0.978       0.365        37%
================  =================  ==========  ===========  =======  ================================================

The gap areas leave out the spine, which is counted once. The logic adds
up to 37%. The remaining 11 points up to 48% are left for buffering, the
clock tree and timing repair, which take about 7 to 10 points of
utilization in this kit. The layout caps the read gaps at 30% and the write
gap at 25% placement density, to keep their tracks for the buses.

The outline is fixed at RTL freeze from the cell area ``A`` measured
then. The width stays 1,600 um, and the bank stack, gaps and north band
keep their heights, so only the south band changes. A deeper history
adds its area there. The free area outside the south band
is 738,092 um2, so the south band's height is
``(A / 0.48 - 738,092) / 1,600`` um. This is 150 um at the planned
469,484 um2, and each further 1,000 um2 of cells adds 1.3 um. The
die's aspect stays within 1.2 to 1.6 for ``A`` between about 403,000
and 907,000 um2, where the south band would be 64 um and 720 um tall.

At RTL freeze ``A`` was 486,857 um2, which gives a core of 1,599.42 x
2,059.04 um and a die of 1,639.90 x 2,080.80 um. The partition of this
section does not fit it. The south band then has about 182 um, while its
channels, west end and foot take 314,000 um2 of cells and have routed at
no more than 60 to 63% of their rows. Four partitions of the frozen RTL
on that outline failed at placement or global routing (run 9), and five
more, four of them with the window builder's interface narrowed (run
18, section 5.5), failed global routing with 19 to 27% of the die over
capacity. The
layout therefore kept the outline of run 8, a core of 1,599.42 x
2,238.56 um, at 38.5% placed and 41.6% routed utilization, up to
release 1.1. Release 1.2 takes height from the gaps and width from the
east margin (section 5.6): a core of 1,599.42 x 2,214.08 um and a die
of 3,645,627 um2, at 39.8% placed and 46.3% final utilization (runs 22
and 23).
A denser south band (64%) overflowed at the spine's south mouth (run
20c). Both miss the target.

5.4 Wire demand
---------------

The channels are sized by the wires that cross them. The demand at the
busiest places is given in the next table, against the sky130hd track
pitches of 0.46 um on met2, 0.68 um on met3 and 0.92 um on met4. Vertical
runs use met2 and met4, horizontal runs met3.

====================  =================================================================  ===================================  =====
Place                 Signals                                                            Tracks available                     Use
====================  =================================================================  ===================================  =====
Spine at row 1        6 write buses of 42 (data, address, select), 32 read return,       508 met2 and 254 met4 in 233.8 um    53%
                      20 read address and select, about 100 segment manager links,
                      about 404 in all
Write gap, each side  2 buses of 42, and 20 returning to the address pins on the spine   116 met3 in 79.46 um, and met1       90%
                      face, 104 in all
Read gap, each side   32 after the column mux                                            59 met3 in 40.46 um                  54%
====================  =================================================================  ===================================  =====

No met4 strap crosses the gaps, so their met3 and met4 stay free for
signals. The met4 straps over the spine take a part of its 254 met4
tracks, which the use figure does not count.

The interfaces of one channel are given in the next table, as nets that
a partition cuts. The RTL column counts port bits at the top level, and
the netlist column the nets between the units on the flat netlist of
the frozen RTL, over the eight channels. A port that a register drives
has exactly its RTL width in the netlist. Behind a combinational port
the cut moves into the logic and takes the width of the registers behind
it, so the window builder's three claim requests cross as its 20 pre
extension marks and two state bits. The last column is the frozen RTL
with the window builder keeping its own copy of the history's valid bits
(commit ``3e7489f``, run 18).

=============================================  ===  ==========  ==============
Interface, per channel                         RTL  Netlist     Own valid bits
=============================================  ===  ==========  ==============
Front end to history (pair, valid)             25   25          25
Front end to window builder                    1    1           2
History valid bits to window builder           20   20          0
History to packer (last stage, valid)          25   25          25
Window builder and packer, both ways           5    8 to 29     7 to 14
Window builder to claim arbiter                3    22 to 24    22 to 24
Claim arbiter and pool to packer               7    35 to 48    37 to 40
Packer to claim arbiter and pool               8    13 to 18    13 to 18
Packer to crossbar                             45   46 to 51    46 to 48
Packer to segment manager                      13   13          13
Registers to front end                         25   35 to 40    36 to 40
=============================================  ===  ==========  ==============

The buses that serve every channel count once. They are the timestamp to
the packers (48 bits, 47 nets, each net reaching all eight packers), the
window limits to the window builders (13 bits), the channels'
configuration (200 bits, 293 nets with the read-back of the registers),
the trigger window and age limit to the segment manager (47), and the
segment pool's links to the segment manager (96).

Run 9 counted far more crossing nets than module ports (1,328 in trial
9a, whose module cut is 746 nets). Repair buffers are not the cause,
since traced back through them the nets of trial 9d are 1,907 logical
nets for 1,933 crossings. The cause is the flow's region labels. The
flat netlist keeps module names only on registers, and the other cells
take the region of their neighbours. Shared logic, such as the window
builders' comparisons with the window limit and the read-back and write
data of the channels' registers, counted the votes of several channels
for the foot, so in 9d it went above the band's edge while its
registers stayed below, and 1,168 of the crossing nets were such split
units. With every channel vote counted as cast, 9d's crossing fell to
1,060 nets.

The tracks of each mouth are given in the next table, from the
technology LEF's pitches on the outline of run 17h. A vertical wire
leaves a band only through the spine or the 20.24 um die margins, since
the banks block met1 to met4, and a gap is reached only across the
spine's edge. The met4 straps take 47 of the spine's 253 met4 tracks
where they run, the met5 straps about half of a gap's met5 tracks, and
the rails a fifth of met1.

==============================  ======  ==================  =====================
Mouth                           Layers  Tracks              Taken by the grid
==============================  ======  ==================  =====================
South band to spine, 233.22 um  met2    507                 none
                                met4    253                 47 where straps run
Spine to read gap, 40 um        met1    113 to 133          22 to 28 (rails)
                                met3    56 to 66            none
                                met5    10 to 12            4 to 6
Spine to write gap, 80.26 um    met1    235                 54 (rails)
                                met3    116                 none
                                met5    22                  12
Spine to north band, 233.22 um  met2    507                 none
                                met4    253                 47
Each die margin, 20.24 um       met2    44                  none
                                met4    21 to 22            8 to 9 (ring)
==============================  ======  ==================  =====================

Run 17h puts 600 nets through the south mouth, which has no met4 straps
there and so 760 free tracks. Since run 20 rows cross the channel, and the straps at
its two sides, which feed their rails, take 18 met2 and 11 met4 tracks
along it, so that it keeps 732 free (section 5.6). Trial 9d put 1,853 nets through the same
mouth with its straps in place, 713 free tracks.

5.5 Partitions on the frozen outline
------------------------------------

The frozen outline leaves 393 um of the core's height to everything that
is not a bank: the south and north bands and the three gaps. The
partition tried last on it as planned (run 18c) is described here with
its figures, because it shows where that height runs out.

The write gap between rows 1 and 2 is widened into a middle band of
188.88 um, and rows 0 and 3 are turned (R180 and MX, and MY and R0), so
that the write ports of every row face an inner gap and the read ports
of rows 0 and 3 face the bands. The read gaps are 48 um as planned, and
45.76 um once the rows stand on the router's grid. The south band is 68
um and the north band 40 um. The regions are given in the next table,
with their cells before buffering, as the floorplan measured them.

==============  ===========================  ==========  ==========  =======
Region          Place                        Cells       Area        Density
                                             (um2)       (um2)
==============  ===========================  ==========  ==========  =======
Front ends      south band, 905.5 um under   33,578      56,000      60%
                the spine, channel 0 west
West end        south band, west edge        9,129       14,564      63%
Histories       spine beside rows 0 and 1,   109,104     200,891     54%
                one column a channel
Foot            middle band, full width      142,759     273,360     52%
North           spine beside rows 2 and 3,   120,285     211,440     57%
                north band
Readout         top of the spine             15,969      27,031      59%
==============  ===========================  ==========  ==========  =======

At each bank the crossbar's output registers stand in a box 19.04 um
deep beside the 180 um of port 0's data pins, and the capture registers
in one 8.16 um deep beside port 1's. In a read gap the two boxes face
each other with 10.56 um between them inside the banks' 4 um halos.
Port 1's address bits 2 to 6 and its select stand on each bank's outer
face and are reached through the 20.24 um die margins, as in section
5.2. The clock trunk and power grid are those of section 7, with met4
straps over the middle band and the spine. The area kept for the
header-flag ECO stands in the middle of the middle band, over the spine
and 150 um to either side, at 40%.

The nets through each cut of run 18c are given in the next table,
counted on the placed database after the clock tree. A net counts at a
band's cut when it has pins on both sides of the cut and one of them in
the band. The free tracks are those in the preferred direction less
the straps': met2 and met4 across the spine, and across a band its met3
and met5 and the met5 over the next bank row (92 tracks a row), which
the banks do not block. met1 is left out, since the cells take most of
it.

===================================  ========  ===========
Cut                                  Nets      Free tracks
===================================  ========  ===========
Spine beside rows 0 and 1, y 500 um  439       713
Spine to middle band, y 964 um       456       713
Middle band to spine, y 1,146 um     398       713
Middle band at the spine's edges     623, 848  487
South band at x 600 and 1,040 um     381, 187  201
North band at x 600 and 1,040 um     258, 276  152
===================================  ========  ===========

The history columns carry their 200 nets and the buses through the spine
with 1% of the trial's overflow. Each band's busiest cut carries 1.7 to
1.9 times its free tracks: the south band the channels' configuration
and read-back between the west end and the front ends, beside the pins
of the AHB-Lite slave, the middle band the crossbar's eight slot buses
and the pairs from the spine, and the north band the trigger, the
readout's pins and the segment manager's edge. The global router found
9,852 gcell edges short, and 25% of the die's gcells asked for more
than they hold, routes pushed over the banks included.

Two more trials tested other arrangements. With the segment manager kept
to the spine, the readout in the north band under its pins, the
register file between channels 3 and 4 and the crossbar's bank select
in a hub over the spine (run 18e), the south and north bands' overflow
fell by 44% and 78%, and the middle band's rose 2.7 times, with 14,709
gcell edges short in all. Trial 18d, which keeps the channels in a south
band of 182 um and the foot in the spine beside rows 0 and 1 with the
labels counted as cast, left a third to a half of 18c's overflow in the
bands and the spine over capacity, with 4,654 gcell edges short (19% of
the die). The wiring that meets where the data turns from the spine
into a band needs up to twice the tracks that a band of this outline
holds, and the outline has no height to give, because the banks take
1,666 um of its 2,059 um.

Turned banks in four columns of two need a die at least 1,844 um wide,
with three channels of a read gap's height between the columns and the
die margins, and so 4.08 mm2 at the least aspect of 1.2 (height over
width, section 5.2), over the frozen area. Trial 9c placed them in a
landscape die, which that target does not allow.

5.6 The delivered partition
---------------------------

The delivered layout (run 22c, rebuilt in run 23, on the floorplan of
release 1.2) keeps the
arrangement of section 5.1, with banks of 683.1 x
416.54 um in the orientations given there, and the regions of run 8, on
a smaller outline. It misses two targets of section 5.3. The die is
3,645,627 um2, 6.8% over the frozen outline's 3,412,304 um2. The
utilization, by the definition of section 5.3, is 39.8% placed and
46.3% final (586,083 um2 of cells), against 48%, in a core
that leaves 1,264,936 um2 beside the banks. The sizes are given in the
next table, in die coordinates, after the bank rows are put on the
router's grid (section 5.2).

==========================  =========================  ==========================================
Part                        Size                       Reason
==========================  =========================  ==========================================
Die                         1,630.54 x 2,235.84 um     aspect 1.371, within 1.2 to 1.6
Core                        1,599.42 x 2,214.08 um     two banks and the spine wide, four banks,
                                                       three gaps and two bands tall
West margin                 20.24 um                   the pins of the west edge (AHB-Lite,
                                                       clocks, resets and scan), the ring, and
                                                       the west banks' port 1 address wires
East margin                 10.88 um                   the ring and the east banks' port 1
                                                       address wires, which asked at most 19
                                                       tracks in run 19
South and north margins     10.88 um                   the ring, with the pins on met2
South band                  360.18 um                  the channel regions, the west end and the
                                                       foot at the densities of the next table
Read gap, rows 0 and 1      38.86 um (32.64 planned)   the planned height is 12 rows, for about
                                                       two thirds use of run 19's busiest cut
                                                       (80 of 148 tracks at 40.46 um)
Write gap                   59.56 um (62.56 planned)   23 rows planned, from run 19's busiest
                                                       cut (169 of 327 tracks at 79.46 um)
Read gap, rows 2 and 3      31.96 um (32.64 planned)   as for rows 0 and 1
North band                  57.36 um (57.12 planned)   at 50 um the band's busiest cut beside the
                                                       spine asked more than its tracks (run 20f)
==========================  =========================  ==========================================

A gap differs from its planned height because each bank row moves onto
the router's grid by up to 3.45 um (section 5.2). Each gap holds 4 um
halos on both banks, so that the rows in it are not whole.

The spine beside bank rows 0 and 1 is a routing channel: x 703.34 to
936.56 um, from y 323.68 to 767.04 um and from 845.92 to 1,243.00 um.
Between the two parts, 78.88 um across the read gap, a band of rows
holds the repeaters of the long nets through the channel. The core's
rows cross the channel and hold only the PDK's tap cells, under a hard
placement blockage. They are cut at the channel while the floorplan's
taps are placed, so that the rows beside it get the taps of rows at an
edge, and joined across it again afterwards. Once the cells are placed,
the rows across the channel take taps of their own at the same pitch,
and the blockage is made again as strips between the tap columns. The
met4 straps stand only at the channel's two sides and feed its rails. A mouth, in this section, is
where wires leave the spine into a gap or a band.

The regions, their units and their cells before buffering are given in
the next table, as the floorplan measured them on the frozen RTL. The
ECO's header multiplexers are in the packers, in the foot.

==========================  ==============================================  ==========  ==========  =======
Region                      Place and units                                 Cells       Area        Density
                                                                            (um2)       (um2)
==========================  ==============================================  ==========  ==========  =======
West end                    south band, 43.1 um wide at the west edge:      9,138       15,290      60%
                            AHB-Lite slave, configuration registers,
                            reset synchronizer
Channel regions 0, 1, 6     south band, 89.2 um wide and full height:       18,924 to   31,555      60%
and 7, each                 input registers, front end, history and         18,956
                            window builder of one input channel
Channel regions 2 to 5,     south band, 299.8 um wide under the foot's      18,888 to   31,767 to   59 to
each                        strip, with the same units                      18,986      31,816      60%
Foot                        strip of 1,199.2 x 248.4 um under the spine,    128,861     280,431     46%
                            less the routing channel's foot and the port
                            0 boxes of banks 0 and 1: packers, claim
                            arbiter, segment pool, crossbar, timestamp
North                       spine from the routing channel's top to the     135,947     267,189     51%
                            north band, and the north band within 500 um
                            of the spine, less the port 0 boxes of banks
                            6 and 7: segment manager, trigger match and
                            descriptors, readout, acknowledge
Crossbar output registers,  19.04 x 206.6 um beside the bank's port 0       1,129       3,934       29%
each bank                   data pins: the 42 data, address and write
                            registers and their clock gate
Capture registers, each     8.16 x 517.1 um beside the bank's port 1 data   1,041       4,219       25%
bank                        pins: the 32 read data registers
==========================  ==============================================  ==========  ==========  =======

The low-density area for the header-flag ECO, x 553.34 to 1,086.56 um
and y 223.68 to 323.68 um, lies in the foot under the routing channel,
at a placement density of at most 40%. The north band's ends beyond 500
um of the spine and the gaps outside the register boxes hold no region,
and the placer uses them for buffers only.

The wires through each cut are given in the next table. The nets are
those whose global routes cross the cut, counted on the route guides of
run 21 (release 1.2) by layer and summed; they were not counted again on
run 22. The free tracks are the technology LEF's
tracks over the cut's length less those that the power grid's straps,
rails and vias block anywhere along it, counted on the same database.
Across the spine they are met2 and met4, and across a gap or a band met1,
met3 and met5 (the cells take part of met1, so its tracks are an upper
bound). A gap's tracks are those of its west or east side.

==========================================  ========  ===========  =====
Cut                                         Nets      Free tracks  Use
==========================================  ========  ===========  =====
Routing channel beside row 0, y 579.6 um    586       731          80%
Routing channel beside row 1, y 1,035.0 um  610       731          83%
Spine beside row 2, y 1,511.1 um            614       636          97%
Spine beside row 3, y 1,959.6 um            587       636          92%
Read gap, rows 0 and 1, west and east       96, 81    153          63%
Write gap, west and east                    196, 223  230          97%
Read gap, rows 2 and 3, west and east       112, 120  124          97%
North band at the spine's west edge         209       182          115%
==========================================  ========  ===========  =====

The channel keeps 489 met2 and 242 met4 tracks free, since the straps
at its sides and their via stacks take 18 and 12. Beside rows 2 and 3
the met4 straps take 48 met4 tracks and their vias 77 met2 tracks, and
the north region's cells sit under them at 51%, so that cut is the
spine's tightest. The north band's west cut asks more than the tracks
that are free along its whole length, and fits on tracks that the grid
blocks over only part of it (39 of the band's 84 met3 tracks there).
On run 21 the global routes left 35 gcell edges short in all, the
tightest near (952.2, 2,180.4) um at the spine's east edge in the north
band. On run 22 they left 105, the tightest near (910.8, 1,242.0) um at
the spine's east edge between bank rows 1 and 2, and detailed routing of
the base closed with no violation, while the ECO's route on it did not
close at that place.

6 Clocks, resets and modes
==========================

The block has two clocks with no phase relation, given in the next
table. The clock pins, the reset behaviour and the handshake between the
domains are specified in *ZSW segment writer: interface*, section 3.

=======  ==================  ===========  ===============  ==============================================================
Clock    Functional          Scan shift   Setup / hold     Drives
                                          uncertainty
=======  ==================  ===========  ===============  ==============================================================
clk      90 MHz (11.111 ns)  40 ns        0.33 / 0.05 ns   Sample path, banks, segment manager, readout, configuration
                                                           registers
hclk     50 MHz (20 ns)      40 ns        0.6 / 0.05 ns    AHB-Lite slave and its side of the register handshake
=======  ==================  ===========  ===============  ==============================================================

Each clock has its own reset, as given in the next table.

=========  ======  =========================================================================================
Reset      Clock   Implementation
=========  ======  =========================================================================================
rst_n      clk     Asserted asynchronously and released in step with clk by the chip's clk-domain reset
                   controller, then through a two-flop synchronizer in the block. It has an input delay of
                   5.5 ns on clk, so its recovery and removal at the synchronizer are timed.
hresetn    hclk    Drives the hclk registers' asynchronous reset directly. It is released in step with hclk,
                   so it has an input delay on hclk and its recovery and removal are timed.
=========  ======  =========================================================================================

A synchronizer on ``hresetn`` would hold the slave in reset during the
first transfer after release while ``hreadyout`` is high, and that
transfer would be lost. This is why ``hresetn`` is timed instead. The
release of ``rst_n`` is timed as well, because a release that reached
the synchronizer near a clock edge could move the first edge out of
reset, and time 0 with it, by one cycle.

The register handshake must survive a reset of either domain alone. The
held address, write flag and write data have no reset and are loaded
only at the hclk edge that raises a request. A request cut by
``hresetn`` can still reach the clk side. Its acknowledge is low again
at most three clk periods (33.3 ns) after the request's fall reaches
the clk synchronizer, and at the hclk synchronizer at most 40.2 ns after
the cut (section 8.3). The slave trusts its own synchronizers only from
the fourth hclk edge after release. Its next request then rises at least
90 ns after the cut (10 ns of input budget on ``hresetn`` and four hclk
periods), and the acknowledge that the new transfer waits for is sampled
no earlier than 70 ns after the cut. A count of two edges would sample
it from 30 ns, while the cut request's acknowledge can still be high,
and the new transfer would complete on it.

In the other direction, ``response_data`` has no reset and is loaded
only at an access. After a reset of clk alone, the clk side serves the
still-raised request again no earlier than 50 ns after the cut (5.6 ns
to the first clk edge with ``rst_n`` high and four clk periods). The
hclk side takes ``hrdata`` on the cut acknowledge at most 40 ns after
the acknowledge's fall reaches its synchronizer, so that fall must
arrive within 10 ns of the cut (section 8.3).

The sign-off modes are given in the next table.

============  =========  ===========  ====================================================================
Mode          scan_en    test_mode    Use
============  =========  ===========  ====================================================================
func          0          0            Normal operation, clk at 11.111 ns and hclk at 20 ns
scan_shift    1          1            Scan shift, both clocks at 40 ns, every clock gate open, every
                                      asynchronous reset held released
============  =========  ===========  ====================================================================

7 Power grid and clock trees
============================

7.1 Power grid
--------------

The grid has met1 rails in every cell row, met4 straps over the spine
and the bands, and met5 straps across the whole core. The met5 straps
join each bank's met4 ring by via4. No met4 strap crosses a gap, and the
rails in the gaps are fed from the spine and the die margins. Signals
use met1 to met5. The block's supply pins are the met5 straps at the
core edge.

The static IR drop must stay within 3% of the supply on each rail at the
workload's power, with each bank counted at 8 mW. At the typical corner
that is 54 mV. The eight banks alone draw 64 mW. The drop on the chip's
own grid down to these pins is not part of this figure and must be
shared out at chip level (*ZSW segment writer: integration notes*,
section 7).

7.2 Clock trees
---------------

The clk tree starts at the west pin and runs up the spine, with branches
into the south band, the gaps and the north band. Both clock pins of each
bank are balanced with the registers that launch into and capture from
that bank, so the read half cycle of section 8 is not shortened by skew.
The registers on port paths are kept near the mean clock arrival, within
sign-off's port-register skew bound. The hclk tree serves the south-west
corner, where the AHB-Lite slave stands.

The tree's targets are given in the next table, at the slow corner with
extracted wires. Insertion delay is the mean clock arrival at the
registers, and skew is the spread of the arrivals over them.

=======================================  ========  ==========================================
Target                                   Bound     Measured by
=======================================  ========  ==========================================
Skew at the clk and hclk registers       0.75 ns   ``make targets``
Insertion delay of clk and hclk          5.0 ns    ``make targets``
Bank clock pin against its port's        0.15 ns   ``make targets``
registers
=======================================  ========  ==========================================

Of the 11.111 ns cycle, 0.33 ns is setup uncertainty, and the plan gives
the tree a further 1.25 ns. Skew takes 0.75 ns of it. The other 0.5 ns
is the cost of the 5% early and late derate on the branches below the
point that a launch and a capture share, which comes to about 10% of the
insertion delay for registers on distant branches, so the insertion
delay is held to 5.0 ns. The remaining 9.5 ns is the budget of the
longest register-to-register path, the write path of section 8.2.

The bank bound keeps the read half cycle whole. A bank's clock pin sees
its port's address registers and capture registers, which stand in
different places. The pin takes the leaf, among the twelve nearest it,
whose arrival lies nearest the middle of those registers' arrivals, so
the bound can be met only where the registers themselves lie within
0.3 ns of each other. Leaves behind a clock gate are never used, because
the write registers' gate opens one edge before the bank writes.

Clock gates are ``zsw_clock_gate`` instances of the kit's
``sky130_fd_sc_hd__sdlclkp`` cells, with ``scan_en`` on the test enable.
The history's gates of section 2.1 are the largest group.

8 Timing budgets
================

8.1 Ports
---------

Port budgets count from the mean clock arrival at the registers. Each
budget is converted in the next table into the time left inside the
block between the pin and the register, setup or clock-to-output
included, after the setup uncertainty. Every port of the sample, trigger,
readout and acknowledge interfaces goes straight to or from a register
at its edge, except ``rd_ready``.

=============================================  =====  ==================  =======================  =========================
Ports                                          Clock  Budget outside      Inside the block         Path
=============================================  =====  ==================  =======================  =========================
``smp_valid``, ``smp_data``                    clk    input 4.4 ns        6.38 ns                  Pin to input register
``trg_valid``, ``trg_time``                    clk    input 5.5 ns        5.28 ns                  Pin to input register
``rst_n``                                      clk    input 5.5 ns        5.28 ns                  Pin to recovery at the
                                                                                                   reset synchronizer
``ack_valid``, ``ack_segment``                 clk    input 5.0 ns        5.78 ns                  Pin to input register
``rd_ready``                                   clk    input 5.0 ns        5.78 ns                  Pin through one select to
                                                                                                   the stream's output
                                                                                                   register
``rd_valid``, ``rd_data``, ``rd_segment``,     clk    output 5.0 ns       5.78 ns                  Output register to pin
``rd_last``
AHB-Lite inputs and ``hresetn``                hclk   input 10 ns         9.4 ns                   Pin to register, or to
                                                                                                   recovery for ``hresetn``
``hreadyout``, ``hresp``, ``hrdata``           hclk   output 10 ns        9.4 ns                   Register to pin
=============================================  =====  ==================  =======================  =========================

The minimum input and output delays are 0 ns, so hold at the port
registers is checked against a launch at the mean clock arrival. Every
input, clocks included, is driven by a ``sky130_fd_sc_hd__buf_4``, and
every output is loaded with 10 fF.
The scan ports, ``scan_en`` and ``test_mode`` leave a fifth of the
period outside the block, 8 ns in mode ``scan_shift``, where they are
used.

``rd_ready`` is not registered at the pin. A registered ready would make
the output register's next value independent of whether the current word
was taken, and a word would be lost or repeated at every change of
ready. Its 5.78 ns must cover the wire from the north edge and the
buffer tree to the 48 registers that it steers: the 40 output bits, the
skid buffer's read pointer and count, and the count of reads in flight.
Both next values of each of them are made from registers alone, so
``rd_ready`` passes only the final select in front of the register.

8.2 Internal paths
------------------

The paths that set the floorplan are given in the next table. All are
met at the slow corner with 5% on-chip variation on cells and nets.

==================================================  =====================  ======================================================
Path                                                Limit                  Plan
==================================================  =====================  ======================================================
Bank read to capture register                       about 4.3 ns           Capture registers at the port 1 pins
Packer register through header mux and crossbar     one cycle, up to       Select logic at the foot, buffered met3 and met4
to the write register beside the bank               2.2 mm of wire
Trigger accept to qualified bit                     3 cycles of 4          Section 3.2
Claim arbiter, and a bank's ready-segment refresh   one cycle each         Arbiter at the foot beside the crossbar
Synchronized request, acknowledge, ``clk_ready``    2 ns                   Section 8.3
Held request word, ``response_data`` to ``hrdata``  one clk period         Section 8.3
==================================================  =====================  ======================================================

A read has half a cycle. The address is taken at the rising edge and the
data leave the bank after the falling edge, to be captured at the next
rising edge. Of the 5.56 ns half period, the derated read delay takes
0.58 ns (0.53 ns and 10%) and the setup uncertainty 0.33 ns, which leaves
4.64 ns. After about 0.3 ns of setup for a scan flip-flop at the slow
corner, about 4.3 ns remain for the wires and the column mux.

The longest write path runs from the foot of the spine to a write
register in the north band. It climbs 1.83 mm of spine and then runs up
to 0.3 mm across to the port 0 data pins, which lie 80 to 296 um from
the spine face, so it is up to 2.2 mm long. One cycle leaves 10.78 ns
after uncertainty, of which the clock tree takes 1.25 ns (section 7.2),
for the registers, the header mux, the crossbar select and the buffered
wire.

The trigger match fans one time out to 64 comparators. Each registered
copy of the bounds drives the 8 comparators of one bank, and each
comparator has a full cycle for one 16-bit subtraction and compare, so
no stage carries both the fan-out and the compare.

The claim arbiter serves up to 8 claims in channel order, each taking
the lowest-numbered unheld bank with a free segment. The k-th claiming
channel in channel order takes the k-th available bank from the bottom,
which gives the result of a chain of eight priority pickers. The ranks
are counted in parallel, because such a chain would not fit in one
cycle at the slow corner. The arbiter and the
holder table stand beside the crossbar, which the holder table steers,
and next to the packers that ask for claims, so neither path carries a
long wire.

8.3 Crossings
-------------

Every path between clk and hclk ends at a two-flop synchronizer or at a
word that is held while a request or acknowledge is in flight. Each is
bounded by a maximum delay from the launching register's clock pin to
the capturing pin, setup included, at every corner, and has no hold
check. The case that needs the least delay on each crossing is given in
the next table. The reset delays are those that ``make targets`` reads
on the delivered base at the slow corner (runs 22 and 23), and the ``request``
row's ``hresetn`` delay is that of the routed base of 2026-12-20.

====================================  ===================================================  =================  ==========  ========
Crossing                              Case                                                 Need               Bound       Margin
====================================  ===================================================  =================  ==========  ========
``request``                           Reset of hclk alone. The cut request's acknowledge   under 33.8 ns      2 ns        29.8 ns
                                      must be low at the hclk synchronizer 70 ns after     with
                                      the cut (section 6). It may take 33.3 ns on the clk  ``acknowledge``
                                      side, and ``hresetn`` takes 2.9 ns to reach the
                                      request register.
``acknowledge``                       Reset of clk alone. The fall must reach the hclk     under 1.53 ns      2 ns        -0.47 ns
                                      synchronizer within 10 ns of the cut (section 6),
                                      and ``rst_n`` takes 8.47 ns to reach the
                                      acknowledge register. Measured from the register:
                                      1.23 ns with setup.
``clk_ready``                         Reset of clk alone. ``clk_ready`` must be low at     under 11.53 ns     2 ns        9.53 ns
                                      the hclk synchronizer 20 ns after the cut, so that
                                      an address phase 3 or more hclk edges after the cut
                                      ends with ERROR. ``rst_n`` takes 8.47 ns to reach
                                      its register.
Request address, data and write flag  Normal transfer. The word is taken at the second     under 22.2 ns      11.111 ns   11.1 ns
                                      clk edge after the request is first sampled, at
                                      least two clk periods after launch.
``response_data`` into ``hrdata``     Normal transfer. The word is taken at the second     under 40 ns        11.111 ns   28.9 ns
                                      hclk edge after the acknowledge is first sampled,
                                      at least two hclk periods after launch.
====================================  ===================================================  =================  ==========  ========

One bound does not serve all five. The acknowledge has 1.53 ns once its
reset has arrived, while the held request word passes the register
decode to 260 configuration registers, which took 8.8 ns at the slow
corner on the base of 2026-12-20. The three synchronized bits therefore
take 2 ns and the held words one clk period. The reset reaches the
acknowledge and ``clk_ready`` registers through their asynchronous
clear, which timing leaves out unless the clear arcs are enabled, and
on the delivered layout the 2 ns bound no longer covers the
acknowledge's need. ``make targets`` therefore times the whole path on
every layout with the clear arcs enabled, from the fall of ``rst_n`` at
the port through each register to the first stage of the hclk
synchronizer, setup included, and fails above 10 ns for the
acknowledge and 20 ns for ``clk_ready``. The ECO routes every signal
net again, the reset tree's among them, so ``make signoff`` times the
same path on each revision's finished layout (``eco-targets-reset`` on
``zsw_eco``). Run 23 reads 9.70 ns (9.01 ns and 0.68 ns of setup) and
9.65 ns on ``zsw``, and 9.62 ns (8.93 ns and 0.68 ns) and 9.56 ns on
``zsw_eco``.

9 Test
======

Every flip-flop is a scan flip-flop, and the banks are on no chain.
There are eight chains, each within one clock domain, as given in the
next table. Chains are stitched by location after the first placement,
and no chain ends on a synchronizer's first stage.

===========  ========  ========================================
Chains       Clock     Ports
===========  ========  ========================================
0 to 6       clk       ``scan_in[6:0]``, ``scan_out[6:0]``
7            hclk      ``scan_in[7]``, ``scan_out[7]``
===========  ========  ========================================

Because each chain stays in one domain, no lockup latch is needed
between clocks. Every clock gate uses a kit cell with a test enable,
driven by ``scan_en``, and ``test_mode`` holds both asynchronous resets
released. In the RTL the scan ports exist with the outputs tied low, and
scan insertion rewires them.

10 Header-flag ECO
==================

The later revision sets bit 31 of header word 1 of a segment that fills
while its window goes on, and bit 30 of header word 1 of its
continuation (*ZSW segment writer: interface*, section 12). The
requirements expect one flag flip-flop per channel in the header mux that
feeds the crossbar. The patch needs two, because a segment's bit 30 is
known when it opens and its bit 31 when it fills, and both must still be
held when its header word 1 takes the write slot, several cycles later
behind data words. Banks, grid and clock tree stay frozen, at most 150
cells may be added and at most 300 moved, and the new flip-flops join
existing clock leaves and scan chains.

The base revision prepares for this. It builds header word 1 in one
register stage per channel in the packer, with the two flag bits as
separate constant inputs to that stage, so the ECO replaces two
constants per channel by the flag logic. The stage holds 24 scan
flip-flops per channel (start time bits 47:32 and the sample count), 192
in all or about 5,000 um2.

The packers stand in the foot's strip at the top of the south band.
The area 100 um deep below the routing channel's foot and 150 um to
either side of the spine (533 x 100 um, about 53,300 um2) is capped at
40% placement density and keeps at least 31,980 um2 free. The ECO adds
at most about 1,400 um2 (16 scan flip-flops of 26 um2 and at most 134
other cells at an average of 7.5 um2, between a two-input NAND and a
two-input mux), about 4% of that free area, so the new cells can be
legalized beside the registers that they change with few moves.

The ECO is a script on the base's routed database. Its RTL change is a
patch that the build applies to a copy, its netlist is proved equal to
the patched RTL, and its sign-off records the cells added and moved.

11 Sign-off
===========

Sign-off covers the two levels given in the next table, both in modes
``func`` and ``scan_shift`` at the corners ss_100C_1v60 (slow, maximum
RC), tt_025C_1v80 (typical) and ff_n40C_1v95 (fast, minimum RC).

=========  =============================================================================
Level      Content
=========  =============================================================================
zsw        Base revision, from RTL to GDS
zsw_eco    Header-flag revision, an ECO on the base's routed database, with the base's
           layout frozen except for the listed changes
=========  =============================================================================

``zsw`` is one flat level with the banks as macros, so sign-off's timing
is already flat and no separate flat timing run is needed.

The testbench prints the figures given in the next table, which the
sign-off goals read with the prefix ``bench_``. Both levels have the
same goals.

=================================  ===============================================================  ==================================
Figure                             Meaning                                                          Goal
=================================  ===============================================================  ==================================
``readout_words_per_kcycle``       Words sent per 1,000 cycles while qualified segments wait and    at least 1,000
                                   ``rd_ready`` is high, in the workload run
``max_write_latency_cycles``       Largest write latency of section 2.2 seen in a run               at most ``7 + D/2``
``pretrigger_samples``             ``D``
``max_qualify_latency_cycles``     Largest time from an accept to a qualified bit seen in a run,    at most 4
                                   measured as the interface document states in section 11.3
=================================  ===============================================================  ==================================

The targets that sign-off does not measure are checked by the project's
own scripts, as given in the next table.

===================================================  ==========================================================
Target                                               Check
===================================================  ==========================================================
Utilization 48% by the definition of section 5.3     Utilization script on the placed and the routed layout
Outline, aspect 1.2 to 1.6, pin sides, keep-outs,    Floorplan check on the placed layout and the flow settings
bank orientation, chains, routing layers
Every scan chain shifts end to end                   Scan shift simulation
No control output unknown after reset                Four-state simulation
===================================================  ==========================================================

The ECO level also bounds sign-off's frozen-layout figures
``cells_added`` and ``cells_moved`` by goals of 150 and 300.
