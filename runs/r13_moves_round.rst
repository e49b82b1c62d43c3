.. ----------------------------------------------------------------------
.. r13_moves_round.rst  Repair after routing on run 10: the moves round
.. ----------------------------------------------------------------------

=====================================================
Run 13: repair after routing on run 10's layout
=====================================================

Run 13 took the post-route repair stage (``flow/zsw/repair.tcl``, ``make
layout-repair``) to run 10's routed database, the delivered base of
runs 10 to 12, to burn down the failures that sign-off found there by
class. All tries ran at 8 threads on the same routed database, outside
``make`` and without the place-and-route tool's own options
(``tools/pnr/options.tcl``), which set the tree builder's options and
the cost of timing repair; the moves round calls neither.

Causes read from run 10
=======================

The violators of run 10's sign-off were traced to their nets in the
final database (routed length against the box of the net's pins, the
driver and its place):

* Bank 0's write data (slew up to 6.0 ns, 382 fF, and the one antenna
  net into ``din0[25]``). Each net runs from a crossbar register at
  y = 345 um to a bank pin at y = 371.6 um and a scan input beside it,
  but through a hold cell that legalization had put at y = 800 um, in
  the read gap above bank 0, because the foot's box beside bank row 0
  was full. 48 hold cells in all had no pin of theirs within 100 um.
  The antenna repair then put up to 37 diodes along those wires.
* Clock pins over 150 ps at the typical corner: five clkbuf_8 and
  clkbuf_4 leaves, which the port registers moved at the tree stage had
  overloaded (sink slew up to 160 ps).
* The rest of the slew violators: single-load nets of placement
  repair's buffers routed 1 to 3.7 mm, many of them at five times their
  box, round the spine.

Tries
=====

The tries and what each showed are given in the next table, in order.

====  ===========================================  ==========================================
Try   Stage as tried                               Result
====  ===========================================  ==========================================
1     Slew round; clock leaves with any clock      78 tree drivers counted, 62 resized;
      pin over 135 ps at the typical corner        legalization stopped (DPL-0038): the
      upsized                                      foot's box beside bank row 0 at 103%
2     As 1, only register and bank clock pins      17 leaf drivers; the first detailed
      counted, split fences joined again           route pass began at 26,967 violations;
                                                   stopped by hand
3     Hold cells moved in the same round as        Slew repair read the moved nets' old
      the slew repair                              extracted wires and put 18 buffers in the
                                                   read gap, which legalization carried 500
                                                   to 630 um into the write boxes; global
                                                   routing stopped (GRT-0232, 212% near
                                                   (676, 800) um)
4     Moves in a round of their own, then the      The moves round as 13a; the slew round
      slew round                                   again put 18 buffers in the read gap, on
                                                   bank 0's nets, whose diodes still held
                                                   the wires there; stopped by hand
5     As 4, chains of hold cells pulled to their   Setup -1.633 ns after the moves round
      ends, the moved nets' diodes removed
6     Cells of setup repair moved too (those       Setup -1.130 ns after the moves round (a
      outside their pins' box by 100 um)           remapped o21bai_1 left its load behind
                                                   and drove 0.133 pF); its slew round added
                                                   670 buffers, left 856 router violations,
                                                   needed 394 antenna buffers, left 14
                                                   antenna nets and stopped on the region
                                                   check (DPL-0033)
13a   Moves round alone: hold cells with no pin    Whole sign-off in both modes, DRC not
      within 100 um to the median of their pins,   run: slack, antenna, clock-pin slew and
      leaf drivers upsized                         LVS pass; slew 1,897, 340 and 160 pins
                                                   at ss, tt and ff; capacitance 13 pins
13b   As 13a, with the moved nets' antenna         Stage's own figures below; its sign-off
      diodes removed                               was stopped for run 14
====  ===========================================  ==========================================

The stage's own figures of 13b are given in the next table, against the
routed database before it. Slew and capacitance are pins over their
limits at the slow and fast corners; setup is read in the functional
mode and hold with the shift paths.

========================  ======  ======
Figure                    Before  13b
========================  ======  ======
Slew pins, slow corner    2,193   1,972
Capacitance, slow corner  32      5
Slew pins, fast corner    198     27
Setup (ns)                +0.240  +0.315
Hold (ns)                 +0.135  +0.062
========================  ======  ======

The moves round took 49 s; the slew rounds stay off (``eco_rounds``),
because on this layout they did not route.

Sign-off of 13a
===============

Excerpts of the sign-off of 13a, the moves round without the diode
removal (``signoff run signoff/zsw.toml``, stopped during DRC)::

    FAIL  antenna      1 of 2 items passed
            fail pending/nets: nothing fails under the pending row zsw*:antenna:nets: remove the row
    OPEN  electrical   9 of 19 items passed
            fail slew/func/ss_100C_1v60: 1897 pins over; worst g_bank[0].u_bank.u_sram/din0[23] 4.042 ns
            fail capacitance/func/ss_100C_1v60: 13 pins over; worst hold121205/X 205.7 fF
    PASS  slack        42 of 42 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/slew/*: nothing fails under the pending row zsw*:clocks:slew/*: remove the row
    PASS  lvs          10 of 10 items passed

The remaining bank 0 nets kept their diodes along the old wires at
y = 800 um, which 13b removes. Not run on 13b: the whole sign-off, DRC,
and the ECO's sign-off.
