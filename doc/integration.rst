.. ----------------------------------------------------------------------
.. integration.rst  Chip integration notes of the ZSW block
.. ----------------------------------------------------------------------

=========================================
ZSW segment writer: integration notes
=========================================

1 Block
=======

The ZSW block is a hard macro for sky130hd. It takes two 12-bit samples
per channel per clock from the chip's eight ADC back-ends, which abut
its south edge, and sends qualified segments to the readout serializer
from its north edge. It is configured over AHB-Lite from the west. Its
function and its behaviour at the ports are specified in *ZSW segment
writer: specification* and *ZSW segment writer: interface*.

The block is one flat level, ``zsw``, with eight SRAM banks inside. The
outline is fixed at RTL freeze. The planned die is 1,640 x 2,054 um,
and the LEF view gives the final figure. The block routes signals on
met1 to met5, which is every metal layer of the kit, so no chip wire
may cross it.

2 Pins
======

Signal pins are on the south, north and west edges, in the order given
in the next table. The sample pins sit above the input registers that
take them, so the ADC back-ends must keep each channel's bits in its
share of the edge.

=====  ============================================================  =====  =======
Edge   Pins, in order                                                Layer  Pitch
=====  ============================================================  =====  =======
South  smp_data of channel 0 at the west to channel 7 at the east,   met2   2.76 um
       each channel's 24 bits centred over its 200 um share of the
       core, bits rising from west to east. smp_valid at the middle
       of the core.

North  From west to east, centred over the spine: trg_valid,         met2   2.76 um
       trg_time, then 20 um on rd_valid, rd_last, rd_ready,
       rd_segment, rd_data, then 20 um on ack_valid, ack_segment.
       Bits rise from west to east.

West   From south to north, starting 4 um above the core's lower     met3   1.36 um
       edge: clk, rst_n, then 4 um on hclk, hresetn, hsel, htrans,
       hwrite, hsize, hready, haddr, hwdata, hreadyout, hresp,
       hrdata, then 4 um on scan_en, test_mode, scan_in, scan_out.
       Bits rise from south to north.

East   No signal pins.
=====  ============================================================  =====  =======

The supply pins are described in section 7.

3 Clocks
========

The block has two clocks, given in the next table. They have no phase
relation, and every crossing between them is synchronized inside the
block. The chip may run them from unrelated sources.

=====  ==================  ==========  ========================  ======================================
Clock  Functional          Scan shift  Setup / hold uncertainty  Domain
=====  ==================  ==========  ========================  ======================================
clk    90 MHz (11.111 ns)  40 ns       0.33 / 0.05 ns            Samples, trigger, readout, acknowledge
hclk   50 MHz (20 ns)      40 ns       0.6 / 0.05 ns             AHB-Lite
=====  ==================  ==========  ========================  ======================================

Port budgets count from the mean arrival of the clock at the block's
registers, not from the clock pin. The Liberty views carry the block's
clock insertion delay, so the chip balances its own registers against
that arrival when it builds its trees.

4 Resets
========

Each clock has its own reset, as given in the next table. The last
column names the sections of *ZSW segment writer: interface* that state
what that reset alone does, and what a transfer that meets it returns.

=======  ====================  ===================================  ===================
Reset    Assertion             Release                              Alone
=======  ====================  ===================================  ===================
rst_n    Asynchronous, at any  In step with clk, from a register    Interface, sections
         time                  of the chip's clk domain, within     3.2 and 9.4
                               the 5.5 ns input budget

hresetn  Asynchronous, at any  In step with hclk, from a register   Interface, sections
         time                  of the chip's hclk domain, within    3.3 and 9.4
                               the 10 ns input budget
=======  ====================  ===================================  ===================

``hresetn`` has no synchronizer in the block, because one would lose the
first AHB-Lite transfer after release. Its recovery and removal are
timed against hclk like any other AHB-Lite input. ``rst_n`` still passes
a two-stage synchronizer, but its release is timed against clk in the
same way, so that time 0 falls on a known edge (interface, section 3.2).
``test_mode`` holds both resets released, so it must be low in use, as
must ``scan_en``.

5 Port budgets
==============

The budgets left outside the block are given in the next table as input
and output delays, counted from the mean clock arrival at the block's
registers. Every minimum delay is 0 ns. The chip's paths to and from the
block must fit in the same budgets, so that the two sides add up to one
period less the uncertainty.

===========================================  ============  ==================  ==================
Ports                                        Clock         Input delay         Output delay
===========================================  ============  ==================  ==================
smp_valid, smp_data                          clk           4.4 ns
trg_valid, trg_time                          clk           5.5 ns
rst_n                                        clk           5.5 ns
rd_ready, ack_valid, ack_segment             clk           5.0 ns
rd_valid, rd_data, rd_segment, rd_last       clk                               5.0 ns
hsel, haddr, htrans, hwrite, hsize, hwdata,  hclk          10 ns
hready, hresetn
hreadyout, hresp, hrdata                     hclk                              10 ns
scan_in[6:0], scan_out[6:0]                  clk           8 ns in scan_shift  8 ns in scan_shift
scan_in[7], scan_out[7]                      hclk          8 ns in scan_shift  8 ns in scan_shift
scan_en, test_mode                           clk and hclk  8 ns in scan_shift
===========================================  ============  ==================  ==================

Every input, clocks included, is timed with a
``sky130_fd_sc_hd__buf_4`` driving it, and every output with a load of
10 fF. A weaker driver or a larger load at chip level must be timed
again there. The scan ports, ``scan_en`` and ``test_mode`` are used only
in mode ``scan_shift``, and take a fifth of the period outside the block
there.

6 Scan
======

Every flip-flop of the block is on one of eight scan chains, as given in
the next table. The banks are on no chain.

======  =====  ============  =============
Chain   Clock  Input         Output
======  =====  ============  =============
0 to 6  clk    scan_in[6:0]  scan_out[6:0]
7       hclk   scan_in[7]    scan_out[7]
======  =====  ============  =============

The modes in which the block is timed are given in the next table. The
chains shift at up to 25 MHz in mode ``scan_shift``. Capture is not a
timed mode of the block.

==========  =======  =========  =========================
Mode        scan_en  test_mode  Clocks
==========  =======  =========  =========================
func        0        0          clk 11.111 ns, hclk 20 ns
scan_shift  1        1          both 40 ns
==========  =======  =========  =========================

Each chain stays within one clock. A chip that joins a chain of the
block to a chain of another clock must put a lockup latch between them.
The chain lengths are in the final netlist.

7 Power
=======

The block has one supply net and one ground net, VPWR and VGND. The
banks' ``vccd1`` and ``vssd1`` are joined to them inside the block. The
supply pins are the met5 straps at the core edge, and the chip connects
its grid to them there.

The block's static IR drop stays within 3% of the supply on each rail
(54 mV at 1.80 V), with each bank counted at 8 mW, or 64 mW for the
eight. This drop is measured from the block's own pins. The drop on the
chip's grid down to those pins adds to it, so the chip's IR budget must
be shared out so that both drops together stay within the chip's limit.

8 Hand-off views
================

``make handoff`` builds the hand-off views of both revisions from a
clean checkout, under ``build/handoff/zsw`` and
``build/handoff/zsw_eco``. The views are given in the next table.

===========  ================================  ===========================================
View         File                              Content
===========  ================================  ===========================================
Layout       zsw.gds                           Merged GDS with the banks and fill

Abstract     zsw.lef                           Outline, pins, obstructions and supply pins

Timing       zsw_ss_100C_1v60.lib,             One Liberty view per corner, in
             zsw_tt_025C_1v80.lib,             mode func
             zsw_ff_n40C_1v95.lib

Netlist      zsw.v                             Final netlist, scan included

Parasitics   zsw_ss_100C_1v60.spef,            Extracted at each corner's RC
             zsw_tt_025C_1v80.spef,
             zsw_ff_n40C_1v95.spef

Constraints  zsw_func.sdc, zsw_scan_shift.sdc  Constraints of each mode
===========  ================================  ===========================================

Each Liberty view is written with one corner loaded and without the
port driving cell, so the chip's own drivers time the inputs. The banks
have a typical timing view only, so every figure that rests on it, in
the timing views and the power figures, is an estimate.

9 ECO revision
==============

The revision ``zsw_eco`` sets the two reserved flags of header word 1
when a window fills a segment and continues in a new one (*ZSW segment
writer: specification*, section 10). It is an ECO on the base's routed
database, so its outline, pins, supply pins, grid and clock tree are
those of the base, and its LEF view is the same. Its timing views,
netlist, parasitics and GDS differ. Both revisions are delivered, and
the chip takes one of them without any other change.
