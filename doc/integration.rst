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
die is 1,630.54 x 2,235.84 um, as the abstract view of the hand-off
build gives it (section 8). The block routes signals on met1 to met5,
which is every metal layer of the kit, so no chip wire may cross it.

Two revisions are delivered, ``zsw`` and ``zsw_eco``, with the same
outline, pins and supplies (section 9). Everything in sections 2 to 7
holds for both.

2 Pins
======

Signal pins are on the south and north edges on met2 and on the west
edge on met3. The east edge has none. The sample pins of each channel
sit above the input registers that take them, so the ADC back-ends must
bring each channel's bits to the place that the first table gives. Bits
rise from west to east and from south to north.

.. include:: integration_pins.inc

The supply pins are the met5 straps that cross the whole core from
west to east, together with the two sides of the met5 ring. The chip
joins its grid to them at their west and east ends, 10.54 um inside the
die edge. The banks' ``vccd1`` and ``vssd1`` are joined to VPWR and
VGND inside the block.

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
clock insertion delay as its clock tree path, so the chip balances its
own registers against that arrival when it builds its trees. The
insertion of a rising edge at the registers is given in the next table,
from the base's Liberty views of the hand-off build of run 23 (the
layout of run 22c) at a transition of 0.1 ns at the clock pin; those of
``zsw_eco`` lie within 6 ps of them.

=============  =================  =================
Corner         clk                hclk
=============  =================  =================
ss_100C_1v60   3.925 to 5.319 ns  0.651 to 0.664 ns
tt_025C_1v80   2.130 to 2.924 ns  0.377 to 0.384 ns
ff_n40C_1v95   1.401 to 1.910 ns  0.259 to 0.264 ns
=============  =================  =================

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

===========================================  ============  =====================  =====================
Ports                                        Clock         Input delay            Output delay
===========================================  ============  =====================  =====================
smp_valid, smp_data                          clk           4.4 ns
trg_valid, trg_time                          clk           5.5 ns
rst_n                                        clk           5.5 ns
rd_ready, ack_valid, ack_segment             clk           5.0 ns
rd_valid, rd_data, rd_segment, rd_last       clk                                  5.0 ns
hsel, haddr, htrans, hwrite, hsize, hwdata,  hclk          10 ns
hready, hresetn
hreadyout, hresp, hrdata                     hclk                                 10 ns
scan_in[6:0], scan_out[6:0]                  clk           20% of the period      20% of the period
scan_in[7], scan_out[7]                      hclk          20% of the period      20% of the period
scan_en, test_mode                           clk and hclk  20% of the period
===========================================  ============  =====================  =====================

The budgets hold in both modes. A fifth of the period is 2.22 ns (clk)
and 4 ns (hclk) in mode ``func`` and 8 ns for both clocks in mode
``scan_shift``, where the scan ports are used.

The budgets assume the driver and load that sign-off times every port
with, in both modes. Every input, clocks included, is driven by a
``sky130_fd_sc_hd__buf_4``, and every output is loaded with 10 fF. A
weaker driver or a larger load at chip level must be timed again there.
The hand-off constraints hold the same drivers, loads and budgets as
numbers, each budget counted from the clock pin of the register that
lies nearest the mean clock arrival at every corner.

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

The block has one supply net and one ground net, VPWR and VGND, whose
pins are given in section 2. Its own static IR drop, from the ends of
its met5 straps to its cells, is held to 3% of the supply on each rail
(54 mV at 1.80 V) at the workload's power, with each bank counted at
8 mW. Run 22 measured 0.388% (6.98 mV) on VPWR and 0.494% (8.90 mV) on
VGND on the delivered base (22c). The workload drew 187.6 mW at
tt_025C_1v80 in run 22, about 104 mA from the 1.80 V supply, of which
the banks took 103.9 mW.

The drop on the chip's grid down to the strap ends adds to the block's
own. The chip's IR budget must therefore leave the block its 3%, so
that both drops together stay within the chip's limit.

8 Hand-off views
================

8.1 Views and how they are built
--------------------------------

``make handoff`` builds the views of both revisions, each from the
finish database of its own layout. The base ``zsw`` is taken from
``build/layout/6_finish`` and written to ``build/handoff/zsw``. The
revision ``zsw_eco`` is taken from ``build/eco/layout/6_finish``, which
the ECO stages write under the same file names, and written to
``build/handoff/zsw_eco``. Until that database exists, ``make handoff``
builds the base views and then fails. ``make handoff-zsw`` builds the
base alone. The views are given in the next table.

===========  ================================  ==================================================================
View         File                              How it is built
===========  ================================  ==================================================================
Layout       zsw.gds                           The final DEF merged with the kit's cell and bank layouts, the
                                               same GDS that sign-off reads

Abstract     zsw.lef                           Abstract of the routed database: outline, signal and supply pins,
                                               and every layer in use blocked over the die

Netlist      zsw.v                             Written from the routed database without fill, decap and tap
                                               cells. Scan, clock tree, repair buffers and antenna diodes stay

Parasitics   zsw_ss_100C_1v60.spef,            Extracted from the routed database with the kit's rules for each
             zsw_tt_025C_1v80.spef,            corner: maximum RC at ss_100C_1v60, nominal at tt_025C_1v80 and
             zsw_ff_n40C_1v95.spef             minimum RC at ff_n40C_1v95, and the kit's resistance of each via
                                               cut (from run 17 on; the views of earlier runs had none)

Timing       zsw_ss_100C_1v60.lib,             One Liberty cell ``zsw`` per corner, written in mode ``func`` in
             zsw_tt_025C_1v80.lib,             a session that loads only that corner and its own parasitics.
             zsw_ff_n40C_1v95.lib              The library of revision R at corner C is named ``R_C``

Constraints  zsw_func.sdc, zsw_scan_shift.sdc  The constraints of each mode, read on the routed database with
                                               the three corners' parasitics and written back as plain SDC

Manifest     manifest.txt                      Commit, source database and its hash, and each view's size, hash
                                               and source
===========  ================================  ==================================================================

Each Liberty view is written from constraints without the port driving
cell, so the chip's own drivers time the inputs. With several corners
loaded, a view takes the slow corner's clock to output, so each corner
has a session of its own. The Liberty views are of mode ``func`` only,
so the chip times mode ``scan_shift`` from the netlist, the parasitics
and ``zsw_scan_shift.sdc``. The Liberty views leave out the exceptions
between clk and hclk, which bound only the crossings inside the block.

The hand-off constraints carry no comments beyond a header that names
the block's own constraints, where the reason for each case analysis
and exception is given.

8.2 Read-back check
-------------------

Every view is read back in OpenROAD before the manifest is written, in
one session a mode. The abstract is read with the kit's LEF, and the
three Liberty views with the kit's cells and the banks. The netlist is
then linked and each corner's parasitics are read against it, and the
mode's constraints are read and timed. A check fails, and the manifest
is not written, when any of the following holds:

- a view is missing or empty,
- the abstract has no block ``zsw`` with VPWR and VGND,
- a Liberty view does not load, or its pins differ from the abstract's
  signal pins, or it lacks clock-to-output, setup or hold arcs,
- the netlist's ports differ from the abstract's signal pins, or it
  still holds fill, decap or tap cells,
- a corner's parasitics do not load, hold fewer nets than another
  corner's, or leave a net with a load without parasitics, or
- a mode's constraints do not load or leave no slack to report.

``make handoff-check-bad`` runs the check on a copy of the base views
whose abstract has lost the pin ``rd_last``, and passes only if the
check fails there.

8.3 Results of the hand-off build
---------------------------------

The hand-off views of both revisions were built by ``make signoff``
from a clean checkout (run 23): the base is the layout of run 22c,
rebuilt by the flow of commit ``b58bf39`` with the same figures, and the
ECO is that of commit ``e12639f``. All figures of this section come from
that build. The sizes of the views are given in the next table.

===========  ================================  ===============================  ===============================
View         File                              ``zsw``                          ``zsw_eco``
===========  ================================  ===============================  ===============================
Layout       zsw.gds                           99.3 MB                          98.1 MB
Abstract     zsw.lef                           167 kB, 366 signal pins          168 kB, 366 signal pins
Netlist      zsw.v                             7.3 MB, 42,640 instances,        7.3 MB, 42,723 instances,
                                               8 banks                          8 banks
Parasitics   zsw_ss_100C_1v60.spef             114.5 MB                         112.5 MB
             zsw_tt_025C_1v80.spef             110.6 MB                         108.6 MB
             zsw_ff_n40C_1v95.spef             105.4 MB                         103.5 MB
Timing       zsw_ss_100C_1v60.lib              0.86 MB                          0.86 MB
             zsw_tt_025C_1v80.lib              1.01 MB                          1.01 MB
             zsw_ff_n40C_1v95.lib              1.01 MB                          1.02 MB
Constraints  zsw_func.sdc, zsw_scan_shift.sdc  185 kB each                      184 kB each
===========  ================================  ===============================  ===============================

The worst arcs of the base's Liberty views over the functional pins are
given in the next table, at a transition of 0.1 ns on clock and data
pins and a load of 10 fF; those of ``zsw_eco`` differ by at most 46 ps
(clock to output at ss_100C_1v60, 7.525 against 7.481 ns). The scan ports and ``scan_en`` and ``test_mode`` are
left out. The clock-to-output times count from the clock pin, so they
hold the insertion delay of section 3.

=============  ============================  ============================  ===========================  ==============================
Corner         Clock to output, latest       Clock to output, earliest     Setup, largest               Hold, largest
=============  ============================  ============================  ===========================  ==============================
ss_100C_1v60   7.481 ns (rd_data[26], clk)   1.624 ns (hrdata[17], hclk)   4.137 ns (haddr[8], hclk)    3.530 ns (smp_data[64], clk)
tt_025C_1v80   4.010 ns (rd_data[26], clk)   0.870 ns (hrdata[17], hclk)   1.945 ns (haddr[8], hclk)    1.974 ns (smp_data[64], clk)
ff_n40C_1v95   2.561 ns (rd_data[26], clk)   0.575 ns (hrdata[17], hclk)   1.111 ns (haddr[8], hclk)    1.276 ns (smp_data[64], clk)
=============  ============================  ============================  ===========================  ==============================

The worst slack of the hand-off set alone (netlist, each corner's
parasitics and the written constraints, timed in OpenROAD) is given in
the next table. Sign-off extracts its own parasitics and read setup
+0.413 ns at ss_100C_1v60 and hold +0.059 ns at ff_n40C_1v95 on
``zsw``, and +0.292 ns and +0.053 ns on ``zsw_eco``.

=============  ========  ==============  =============  ===================  ==================
Corner         Revision  Setup, func     Hold, func     Setup, scan_shift    Hold, scan_shift
=============  ========  ==============  =============  ===================  ==================
ss_100C_1v60   zsw       +0.116 ns       +0.416 ns      +18.643 ns           +0.416 ns
tt_025C_1v80   zsw       +2.898 ns       +0.143 ns      +18.949 ns           +0.143 ns
ff_n40C_1v95   zsw       +3.716 ns       +0.061 ns      +18.984 ns           +0.061 ns
ss_100C_1v60   zsw_eco   +0.056 ns       +0.415 ns      +18.660 ns           +0.415 ns
tt_025C_1v80   zsw_eco   +2.905 ns       +0.143 ns      +18.961 ns           +0.143 ns
ff_n40C_1v95   zsw_eco   +3.724 ns       +0.061 ns      +18.992 ns           +0.061 ns
=============  ========  ==============  =============  ===================  ==================

Of the drivers in either netlist, 486 have no parasitics, and none of
them drives a load. They are the banks' unused read data of the write ports
(256), the unused outputs of tie cells (140) and of adders' carries
(63), 26 antenna buffers whose outputs are open and one clock leaf
buffer that is left without sinks.

9 Revisions
===========

The revision ``zsw_eco`` differs from ``zsw`` only in the two reserved
flags of header word 1 of each segment (*ZSW segment writer:
interface*, section 12). They are given in the next table.

======  ====  =============  ================================================================  ================
Word    Bit   Name           Set in ``zsw_eco`` in a segment that                              In ``zsw``
======  ====  =============  ================================================================  ================
1       31    CONTINUED      filled (82 pairs) while its window went on past its last pair     always 0
1       30    CONTINUATION   is a continuation, opened by the pair after a fill                always 0
======  ====  =============  ================================================================  ================

Bits 29:27 of that word stay 0 in both. A reader that ignores bits 31
and 30 can take either revision.

``zsw_eco`` is an ECO on the base's routed database, so its outline,
pins, supply pins, grid and clock tree are those of the base. Its
netlist, parasitics, timing views and GDS differ. Both revisions are
delivered as folders with the same file names and the same cell name
``zsw``, so the chip takes one of them without any other change. Only
the Liberty library names differ, ``zsw_C`` against ``zsw_eco_C`` at
corner C.

10 Estimates
============

The kit gives the banks a typical timing view only (1.8 V, 25 C), and
sign-off derates them by 10% at every corner. The following figures
rest on that view and are estimates:

- the timing of the paths into and out of the banks at ss_100C_1v60
  and ff_n40C_1v95, which is part of every slack figure of section 8.3
  and of runs 8 to 17,
- the clock insertion delay of section 3 and the clock-to-output
  times of section 8.3 at ss_100C_1v60 and ff_n40C_1v95, to the extent
  that the banks' clock pins load the clock tree,
- the power of section 7 (the banks' 103.9 mW of run 22), and
- the IR drop of section 7, where each bank is counted at 8 mW.

Every output comes from a register, and every input reaches a register
before any bank (interface, section 2, and specification, section 8.1),
so no arc of the Liberty views passes a bank.
