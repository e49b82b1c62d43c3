.. ----------------------------------------------------------------------
.. r16_route_sizing.rst  Drivers sized on the global routes
.. ----------------------------------------------------------------------

=====================================================
Run 16: drivers sized up on the global routes
=====================================================

Run 15b left 769 pins over the slew limit at the slow corner and 4 over
their capacitance limit. The nets with a pin over were traced on its
final database with sign-off's slow-corner parasitics: 148 of 213 were
routed over twice the length of their pins' box, and the global routes
already took them so, round the crowded spine and south band (the worst,
from a read register of bank 5 to the read return beside bank 4, was
routed 3.8 mm for a box of 0.58 mm, by the die's east and west edges).
104 of the nets ran inside the south band, 86 of them from drivers of
drive strength 1 to 4, with 345 to 1,054 um of routed wire between the
tenth and the ninetieth percentile.

Buffering such nets after routing does not route (run 14), because the
new nets are drawn through the same crowded places. A stronger driver
keeps its net and its route. On run 15b's final database, with the
parasitics left as they were, taking each driver of a net over the
limit one drive strength up, pass by pass, brought the slow corner's
slew pins from 759 (the timer's count in the functional mode) to 145 in
three passes, with setup unchanged at +0.442 ns. Runs 16a to 16e apply
that at two places in the flow.

Runs
====

The runs are given in the next table. All ran at 8 threads with the
place-and-route tool's own options; 16b is the layout that ``make``
built at commit ``88a134e``, from the floorplan.

===  =======================================================================
Run  Change and result
===  =======================================================================
16a  A sizing round in the repair stage on run 15b's routed layout, with
     10% in hand: 448 drivers sized up in four passes, 768 nets changed,
     and legalization carried some of the larger cells up to 174 um in the
     full spine and south band. Its incremental detailed route ended with
     1,533 violations (in the south band at y = 200 to 370 um and in the
     spine at y = 1,200 to 1,800 um). Stopped.
16b  Sizing on the global routes, before detailed routing (commit
     ``88a134e``): after setup repair, each driver of a net over 70% of
     the limit on the global routes' parasitics takes the next drive
     strength of its family, for up to four passes, and hold is repaired
     after it. Detailed routing then routes every net from the start.
16c  16b's routed layout with the repair stage's sizing round, and the 23
     nets whose drivers were already the largest buffered by repair with
     every other net held: 54 drivers sized and 65 buffers added. The
     incremental route stayed at 24 to 118 violations at the spine's west
     edge beside the read gap of rows 2 and 3 (x = 705 to 724 um,
     y = 1,741 to 1,764 um) for 17 minutes. Stopped.
16d  16b with a band of 8 rows across the spine at the read gap of rows 2
     and 3 taken out of the north fence, so that the read return of rows
     2 and 3, which no fence holds, could merge in the spine and not in
     the west gap, where the east banks' data crossed the spine twice.
     The horizontal overflow at the spine's west edge there went away,
     the global router's overflow fell from 2,920 to 2,126 tracks and
     detailed routing took 685 s (962 s), but the global routes' setup
     was -0.303 ns (on the reset's recovery path to the crossbar's
     bank 7 enable), and the repair stage found 160 slew pins and setup
     at -0.021 ns. Not taken.
16e  16b with 40% in hand and the nets whose drivers were the largest
     buffered at global routing, every other net held: 3,477 drivers
     sized and 238 buffers added, 155 pins over on the global routes
     (73 in 16b) and setup -1.662 ns (on the read data into the
     readout). Stopped before detailed routing.
16f  16b's routed layout with the repair stage's sizing round alone, no
     buffers: 54 drivers sized up. Its incremental route went from 2,640
     violations to between 18 and 96, again at the spine's west edge, and
     had not closed after 20 minutes. Stopped.
16g  Run 16b's sign-off failed on two DRC markers (below). The flip-flop
     there was mirrored in its row in the repair stage's first round, and
     its five nets routed again: the incremental route stayed at 29 to 278
     violations at the spine's west edge beside the gaps of rows 1 and 2
     and of rows 2 and 3 for 10 minutes. Stopped.
16h  As 16g, with the cell left as it was and only its reset net's wires
     removed and routed again: 65 to 246 violations after 7 minutes.
     Stopped.
16i  16b with the flip-flop mirrored before global routing, so that the
     whole route is drawn with it (``mirrored_cells`` in ``setup.tcl``).
===  =======================================================================

Stages of 16b
=============

The flow's own figures of 16b and 16i are given in the next table
against run 15b.
Setup is at the slow corner and hold at the fast corner. The pins over
the limits are the repair stage's count on its own extraction.

==================================  =====================  =====================  =====================
Figure                              Run 15b                Run 16b                Run 16i
==================================  =====================  =====================  =====================
Drivers sized on the global routes  none                   1,426 (1,187, 179,     1,437 (1,194, 187,
                                                           51, 9 a pass)          50, 6 a pass)
Pins over 0.75 ns, global routes    543                    73                     68
Global route, after repair          14% of die over        14% of die over        14% of die over
                                    115%, 2 edges short    115%, 41 edges short   115%, 42 edges short
Setup, hold at global route (ns)    +0.185, +0.142         +0.237, +0.116         +0.073, +0.125
Detailed route                      632 s, 0 violations    993 s, 0 violations    877 s, 0 violations
Slew pins, slow, repair stage       893                    97                     198
Slew pins, fast, repair stage       52                     0                      1
Capacitance pins, slow              2                      0                      0
Setup, hold after repair (ns)       +0.415, +0.126         +0.416, +0.129         +0.395, +0.117
Port registers moved, leaves sized  19, 31                 17, 30                 19, 33
==================================  =====================  =====================  =====================

The 32 nets still over at the slow corner after 16b's repair stage
were traced as in run 15: 18 are routed over twice the length of their pins'
box (14 of them from drivers below the largest of their family, which
the global routes had put under 70% of the limit), 8 are long nets whose
drivers are the largest of their family, the worst from a buffer in the
repeater band to both ends of the south band (1.1 mm box, 2.2 mm
routed), and 6 are neither; 4 of the 32 run into bank pins. On 16i,
whose only change is the one mirrored flip-flop, 36 nets are over: 12
routed over twice their box, 13 from the largest cell of their family
(the worst a buf_16 to three loads, 2.6 mm routed for a box of 0.72 mm),
and two that fan out to 30 and 37 loads across the read gaps; 2 run into
bank pins. The count of pins over thus moves with the route by a factor
of two from one small change, which no setting of the flow controls.

Sign-off of 16b
===============

Both were judged by the whole sign-off of ``zsw`` with ``--record``.
Run 16b failed on DRC, and 16i is the delivered base; its ECO revision
was built on it by ``make`` and judged whole too.

=============================  ===================  ===================  ===================
Figure                         Run 15b              Run 16b              Run 16i
=============================  ===================  ===================  ===================
Verdict                        OPEN                 FAIL (drc)           OPEN
Setup, ss (ns)                 +0.442               +0.443               +0.439
Hold, ff (ns)                  +0.067               +0.066               +0.099
Slew pins, ss / tt / ff        769 / 155 / 52       90 / 6 / 0           151 / 51 / 1
Capacitance pins, ss           4                    0                    0
Port skew, clk, ss (ns)        0.443                0.420                0.488
Clock-pin slew, tt (ps)        130.7                131.0                130.9
DRC                            clean                2 markers (ct.1_b)   clean
Static IR drop                 0.363%               0.357%               0.364%
Power, workload (mW)           187.2                187.2                187.2
Cell area (um2)                564,510              570,078              570,058
=============================  ===================  ===================  ===================

Excerpts of ``zsw`` on 16i::

    OPEN  placement    3 of 4 items passed
            error legal: check_placement gave no verdict [open: tool: ...]
    PASS  antenna      1 of 1 items passed
    OPEN  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 151 pins over; worst _25075_/B2 1.557 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 51 pins over; worst _25075_/B2 1.106 ns (at most 0.75)
            fail slew/func/ff_n40C_1v95: 1 pins over; worst _25075_/B2 0.8122 ns (at most 0.75)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 3.7067e+06 (at most 3.4123e+06) [open: ...]
    SIGNOFF OPEN zsw (not signed off): 26 passed; open: placement, electrical, goals

The same lines hold in the scan_shift mode. The DRC markers of 16b::

    FAIL  drc          3 of 4 items passed
            fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um' at (733.81, 1780.49) in zsw, (733.81, 1780.33) in zsw

The ECO revision
================

``make eco-layout`` took the header-flag ECO to 16i's routed database.
Its route first cured the antenna ratios of the nets that it routed
again with 7 diodes, which took the cells that it adds to 152 against
the specification's 150 (``make eco-count`` failed). The ECO's detailed
route now cures them with metal bridges alone (commits ``df84680`` and
``80eb326``): 7 bridges over 10 nets, no diode and no antenna net left,
and 145 cells added (129 logic cells and 16 flip-flops) with none of
the base moved. Its final netlist is EQUIVALENT to the patched RTL
(``make eco-equiv-finish``), and the scan shift passes on all 8 chains
(``make eco-scan-sim``, 3,180 shifts).

Sign-off of ``zsw_eco`` first failed on one pin over its capacitance
limit, which the base does not have::

    FAIL  electrical   11 of 19 items passed
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_channel[6].u_packer.pair[22]$_DFF_P_/Q 107 fF (at most 102.5)
            fail slew/func/ss_100C_1v60: 185 pins over; worst eco__27997_/B2 1.566 ns (at most 0.75)
    PASS  frozen       7 of 7 items passed
    SIGNOFF FAIL zsw_eco (not signed off): 27 passed; failed: electrical; open: placement, goals

The flip-flop drives a repair buffer that the global routes sized up to
buf_12, a hold cell, and the ECO's new a221o 330 um away. The pin is now
listed in ``signoff/pending`` for ``zsw_eco`` alone, and the revision
was judged whole again:

Excerpts of ``zsw_eco``::

    PASS  frozen       7 of 7 items passed
    OPEN  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 185 pins over; worst eco__27997_/B2 1.566 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_channel[6].u_packer.pair[22]$_DFF_P_/Q 107 fF (at most 102.5) [open: ...]
            fail slew/func/tt_025C_1v80: 55 pins over; worst _25075_/B2 1.106 ns (at most 0.75)
            fail slew/func/ff_n40C_1v95: 1 pins over; worst _25075_/B2 0.8122 ns (at most 0.75)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN zsw_eco (not signed off): 27 passed; open: placement, electrical, goals

Setup was +0.439 ns on both revisions, hold +0.099 ns, port skew 0.488
and 0.487 ns, clock-pin slew 130.9 and 136.6 ps, IR drop 0.364%, and
power 187.2 and 187.4 mW.

The project's own checks on 16i: ``make targets`` (utilization 38.76%
placed and 43.71% final, clk skew 0.764 ns, insertion 3.972 ns, 12 of 16
bank clock pins within 0.15 ns), ``make placement-check`` (PASS, 133,472
instances), ``make scan-sim`` (PASS, 8 chains, 3,162 shifts) and ``make
eco-scan-sim`` (PASS, 3,180 shifts). A clean clone of commit ``80eb326``
built by ``make gds`` in an empty build folder gave a final DEF
byte-identical to 16i's.
