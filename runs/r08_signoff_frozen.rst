.. ----------------------------------------------------------------------
.. r08_signoff_frozen.rst  Whole sign-off run on the frozen RTL's layout
.. ----------------------------------------------------------------------

============================================
Run 8: whole sign-off run on the frozen RTL
============================================

Run 8 takes the layout of run 7 (the frozen RTL of commit ``a55dedd``,
flow of ``209993d`` through detailed routing) through finishing and the
GDS at commit ``31b7d49``, and runs the whole sign-off on it from a clean
checkout with ``signoff run signoff/zsw.toml --record``. The stages and
their figures are given in the next table. Setup is at the slow corner
and hold at the fast one, from the flow's own reports.

============  ========  ==========================================================
Stage         Time      Result
============  ========  ==========================================================
3_place       70 s      37.3%, 35,503 cells; setup -0.272 ns, TNS -0.352 ns
4_clock       23 s      setup +0.388 ns, hold +0.147 ns
5_1_global    115 s     109 gcell edges short after repair, up to 171% near
                        (676.2, 1324.8) um; setup +0.148 ns, hold +0.145 ns
5_2_route     1,558 s   0 router violations, 19 gates buffered against antennas,
                        0 antenna nets; setup +0.151 ns, hold +0.135 ns
6_finish      9 s       extracted: setup +0.041 ns, hold +0.124 ns (flow SDC)
============  ========  ==========================================================

The repair stage after routing (``5_3_repair``) was tried first on this
layout and stopped. It began with 1,626 slew violators at the slow
corner, changed 2,389 nets, and its time-limited reroutes ended at 12
router violations; its antenna rounds then worked from 1,091 faults of
the incremental global route and drove the detailed route to several
hundred violations::

    limits  before slow  slew 1626  capacitance  10  fanout   0
    repair  2389 nets changed, 1400 wires removed
    repair  router violations 12
    [INFO GRT-0012] Found 1091 antenna violations.
    [WARNING DRT-9910] 243 violations are left after 5 rounds; the router was stopped.

Finishing therefore reads the detailed route (``31b7d49``). A second try
of the stage on the same layout, with the diode rounds left out and only
strong buffers at the gates still over an antenna ratio, reached 0 router
violations after its reroutes, but the 48 antenna buffers left 6
violations and 38 antenna nets, and extraction then refused the layout::

    repair  router violations 0
    repair  48 gates buffered against antennas
    repair  antenna nets 38
    repair  810 cells added, 574 resized
    [ERROR RCX-0577] ...

The first round of the two tries ended at 294 and at 1 router violations
on the same inputs, because each round stops at a time limit, so the
stage does not repeat from run to run as the other stages do.

The sign-off verdict is SIGNOFF FAIL with 27 checks passed and two
failed, before the failures were listed in ``signoff/pending``::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    ERROR placement    3 of 4 items passed
        error legal: check_placement gave no verdict
    FAIL  electrical   11 of 19 items passed
        fail slew/func/ss_100C_1v60: 1562 pins over; worst _29080_/A2 2.343 ns (at most 0.75)
        fail capacitance/func/ss_100C_1v60: 10 pins over; worst load_slew110757/X 451.9 fF (at most 353.4)
        fail slew/func/tt_025C_1v80: 256 pins over; worst _32549_/A 1.513 ns (at most 0.75)
        fail slew/func/ff_n40C_1v95: 104 pins over; worst _32549_/A 1.081 ns (at most 0.75)
    SIGNOFF FAIL zsw (not signed off): 27 passed; failed: placement, electrical

With those failures listed in ``signoff/pending`` and the figures
recorded, the same whole run from a clean checkout of commit ``2e3dc60``
reads::

    PASS  record       21 of 21 items passed
    SIGNOFF OPEN zsw (not signed off): 28 passed; open: placement, electrical

The main figures of the run are given in the next table.

=================================  ====================================
Figure                             Value
=================================  ====================================
Setup slack, func, ss_100C_1v60    +0.113 ns
Hold slack, func, ff_n40C_1v95     +0.124 ns
Setup slack, scan_shift            +18.559 ns
Clock latency and skew (clk)       4.257 ns, 0.709 ns
Port-register skew                 0.450 ns (limit 0.5 ns)
Clock-pin slew, typical            145.3 ps (limit 150 ps)
Router violations, DRC markers     0, 0
Wire length                        3,784,288 um, 453,208 vias
Power, workload at tt_025C_1v80    186.0 mW (banks 103.9 mW)
Static IR drop                     0.349% (6.29 mV), limit 3%
Synthesized cells, registers       29,088, 10,706
Placed cells at finish             38,808 (with taps and repair cells)
Coverage, lines and branches       100%, 100%
Mutants caught                     29 of 30, 19 of 20
=================================  ====================================

The failures by class are one of placement (the legality pass of the
command stops on the floorplan's row gaps, a tool item with the
project's own check in its place) and eight of electrical (slew at three
corners and capacitance at the slow corner, in both modes). The
project's own checks on the same database gave: scan shift through all 8
chains, PASS; placement legality, PASS; port registers within 0.321 ns
of the mean at every corner, PASS, but 31 clock pins at 150 to 154 ps at
the typical corner; and of the targets, utilization 41.75% against 48%
and 7 of 16 bank clock pins more than 0.15 ns from their registers. The
control mutant that survives inverts ``deliver`` in one of the 64
descriptor updates; the acks run now acknowledges segments while they
drain, which catches that inversion when it reaches the drained segment
(17 segments in the run), but not for every segment number.
