.. ----------------------------------------------------------------------
.. r14_placement_margins.rst  Placement repair margins and joined fences
.. ----------------------------------------------------------------------

==============================================================
Run 14: slew repaired at placement, fences joined after it
==============================================================

Run 14 rebuilt the layout from placement on run 10's floorplan and
netlist, with two changes at their source (commit ``409920a``):

* Placement repair keeps 40% in hand on slew and load (20% before) and
  buffers every net over 800 um. In run 10, 1,635 nets were still over
  600 um at placement, and most of the nets that broke the slew limit
  once routed were single-load nets of placement repair's own buffers,
  routed 866 to 1,609 um (runs 10 and 11).
* The foot and north fences, which placement splits into one region a
  box, are joined again at the clock stage, so that the legalizer finds
  room beside a full box. In run 10 the foot's box beside bank row 0
  was full, and hold cells went 460 um away.

The repair stage after routing was 13b's moves round (commit
``e1469e0``). All stages ran at 8 threads, but outside ``make`` and
without the place-and-route tool's own options
(``tools/pnr/options.tcl``): the tree builder had neither ``-no_timing``
nor ``-max_skew``, and timing repair lacked the tool's area-per-period
setting. Placement gave the same DEF as with the options (run 15b), but
the tree (724 clock buffers) and everything after it differ from what
``make`` builds; run 15b gives those figures.

Stages
======

The flow's own figures are given in the next table against run 10.
Setup is at the slow corner and hold at the fast corner.

==============================  =====================  =====================
Figure                          Run 10                 Run 14
==============================  =====================  =====================
Placement repair buffers        5,580                  8,057
Setup after the tree (ns)       +0.461                 +0.439
Setup at global route (ns)      -0.165                 +0.140
Global route                    13% of die over 115%,  14% of die over 115%,
                                20 edges short         0 edges short
Detailed route                  853 s                  854 s, 0 violations
Slew pins, slow, before repair  2,193                  826
Slew pins, slow, after repair   1,972 (13b)            783
Capacitance pins, slow          5 (13b)                0
==============================  =====================  =====================

A slew repair round after the moves round was tried on this layout: it
added 310 buffers and resized 380 cells, legalization carried 8 of them
up to 588 um, and its detailed route left 1,610 violations after five
rounds ("more nets than tracks" at the spine's west edge, x = 703 to
720 um, beside bank rows 1 to 3). It was stopped, and the round stays
off.

Sign-off
========

Both revisions were judged whole (``signoff run``, both modes), with the
pending rows of run 10 still in place. Excerpts of ``zsw``::

    FAIL  antenna      1 of 2 items passed
            fail pending/nets: nothing fails under the pending row zsw*:antenna:nets: remove the row
    FAIL  electrical   13 of 20 items passed
            fail pending/capacitance/*: nothing fails under the pending row zsw*:electrical:capacitance/*: remove the row
            fail slew/func/ss_100C_1v60: 669 pins over; worst g_bank[1].u_bank.u_sram/din0[18] 1.877 ns
            fail slew/func/tt_025C_1v80: 136 pins over; worst _25087_/B 1.285 ns
            fail slew/func/ff_n40C_1v95: 36 pins over; worst _25087_/B 0.8988 ns
    PASS  slack        42 of 42 items passed
    FAIL  clocks       15 of 17 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.58689 ns (at most 0.5), u_readout.rd_data[5]$_DFFE_PP0P_/CLK at 5.054, mean 4.467; 34 of 288 port registers over
            fail pending/slew/*: nothing fails under the pending row zsw*:clocks:slew/*: remove the row
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed

Setup was +0.417 ns, hold +0.037 ns at ff_n40C_1v95 (a scan path into
``u_segment_manager.start[505]``), IR drop 0.449%, power 187.4 mW, and
clock-pin slew 149.5 ps at the typical corner. The antenna and
capacitance failures of run 10 are gone, and clock-pin slew passes; the
port skew on clk fails, which run 15 takes up.

``zsw_eco`` on this base (142 cells added, 0 moved) passed slack
(+0.415 ns), frozen and DRC, which removes both of run 12's own
failures: the setup miss and the two ct.1_b markers.

The project's checks on this build: ``make targets`` gave utilization
43.33% final, clk skew 1.053 ns and insertion delay 4.163 ns, and 9 of 16
bank clock pins within 0.15 ns; ``make placement-check`` passed with
134,530 instances; scan shift passed on both revisions; both final
netlists are EQUIVALENT.
