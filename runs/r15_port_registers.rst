.. ----------------------------------------------------------------------
.. r15_port_registers.rst  Port registers on the routed layout; delivered base
.. ----------------------------------------------------------------------

==================================================================
Run 15: port registers moved on the routed layout, and the rebuild
==================================================================

Run 14's rebuilt tree left clk's port skew at 0.587 ns against
sign-off's 0.5 ns, with 34 of 288 port registers over, although the
clock stage had moved them onto nearer-timed leaves on placement
estimates. Run 15 moved them again on the extracted wires of the routed
layout (commit ``1a20319``): the repair stage's first round now also
moves each port register further than 0.25 ns from its clock's mean to
the ungated leaf, among the 12 nearest it, whose registers' arrival
lies nearest the mean, and a second round sizes up the clock leaves
that are then overloaded. Both rounds are routed and extracted.

Run 15a took the stage to run 14's routed database. Run 15b is the
layout that ``make`` then rebuilt from the floorplan, because the new
script file is an input of every stage. Its placement is identical to
run 14's (the same DEF), but its tree is not: runs 14 and 15a ran the
stages outside ``make``, without the place-and-route tool's own options
(``tools/pnr/options.tcl``), so their tree builder had neither
``-no_timing`` nor ``-max_skew`` and gave 724 clock buffers, where the
``make`` build gave 685. A rerun of the clock stage on 15b's placement
with the options gave the same DEF as 15b, and two reruns without them
gave 724 buffers again. All stages ran at 8 threads.

Results
=======

The sign-off figures are given in the next table. Run 15a was judged by
the groups named in its note only; run 15b by the whole sign-off of both
revisions.

=============================  ====================  ====================  ====================
Figure                         Run 14                Run 15a               Run 15b
=============================  ====================  ====================  ====================
Port registers moved           none                  44                    19
Port skew, clk, ss (ns)        0.587, 34 over        0.556, 47 over        0.443, 0 over
Clock-pin slew, tt (ps)        149.5                 156.3, 37 over        130.7
Setup, ss (ns)                 +0.417                +0.409                +0.442
Hold, ff (ns)                  +0.037                +0.035                +0.067
Slew pins, ss / tt / ff        669 / 136 / 36        669 / 136 / 36        769 / 155 / 52
Capacitance pins, ss           0                     0                     4
Clock skew, insertion (ns)     1.053, 4.163          1.053, 4.163          0.823, 3.975
Bank clock pins within 0.15    9 of 16               9 of 16               10 of 16
=============================  ====================  ====================  ====================

Run 15a's note: ``signoff run --only parasitics,slack,clocks,electrical,antenna``.
The clock skew, insertion delay and bank clock pins come from ``make
targets``. The stage finds 272 port registers on clk where sign-off
counts 288, and on run 14's route its mean lay 0.13 ns above
sign-off's, which may be why 15a moved registers toward a later
arrival than sign-off measures from; the registers that sign-off
counts beyond these were not found on the timing graph either. On 15b's
tree the spread was smaller before the moves (4.226 to 4.720 ns in the
stage's timing).

On 15a the leaves round did not keep clock-pin slew: sign-off found 37
pins up to 156.3 ps (worst u_readout.rd_data[30], a port register), which
the stage's own extraction at the typical corner had put under its
135 ps goal. On 15b it passes at 130.7 ps.

The stage's own figures for 15b: 14 hold cells moved, 19 port registers
moved, 31 clock leaves sized up; slew pins at the slow corner 893 before
the stage and 857 after it, capacitance 2, setup +0.415 ns and hold
+0.126 ns; 66 s. Detailed routing took 632 s to 0 violations.

Slew and capacitance on 15b
===========================

The nets with a pin over the slew limit at the slow corner were traced
in the final database, each in the first class that fits: 6 driven by
hold cells, 8 by tie cells, 132 into bank pins, 155 routed over twice
the length of their pins' box, 18 with antenna diodes and 32 long; 351
in all. The detours run round the spine's edge beside bank rows 1 to 3,
where the router reports more nets than tracks. The four pins over
their capacitance limit are repair buffers whose nets are routed 4 to 7
times the length of their pins' box.

Sign-off of 15b
===============

Both revisions were judged whole in both modes, with ``--record``.
Excerpts of ``zsw``::

    OPEN  placement    3 of 4 items passed
            error legal: check_placement gave no verdict [open: tool: ...]
    PASS  antenna      1 of 1 items passed
    OPEN  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 769 pins over; worst load_slew112757/A 2.456 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 4 pins over; worst load_slew116736/X 291.9 fF (at most 198.7)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 3.7067e+06 (at most 3.4123e+06) [open: ...]
    SIGNOFF OPEN zsw (not signed off): 26 passed; open: placement, electrical, goals

Excerpts of ``zsw_eco``::

    PASS  frozen       7 of 7 items passed
    OPEN  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 821 pins over; worst load_slew112757/A 2.456 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 5 pins over; worst load_slew116736/X 291.9 fF (at most 198.7)
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN zsw_eco (not signed off): 27 passed; open: placement, electrical, goals

Setup was +0.442 ns on both, hold +0.067 ns (``zsw``) and +0.068 ns
(``zsw_eco``) at ff_n40C_1v95, port skew 0.443 and 0.441 ns, clock-pin
slew 130.7 and 136.6 ps, IR drop 0.363%, and power 187.2 and 187.3 mW.

The ECO on 15b added 150 cells and moved none (``make eco-count``), the
most that the specification allows; its final netlist is EQUIVALENT to
the patched RTL (``make eco-equiv-finish``), and the scan shift passes
on all 8 chains (``make eco-scan-sim``). The project's checks on the
base: ``make targets`` (utilization 38.76% placed and 43.29% final),
``make placement-check`` (PASS, 134,878 instances), ``make scan-sim``
(PASS, 8 chains), ``make equiv-finish`` (EQUIVALENT) and ``make
xcheck`` (PASS). ``make handoff`` built and read back every view of
both revisions; ``doc/integration.rst`` carries its figures.

Release 1.0 from a clean checkout
=================================

Commit ``74dba86`` was cloned into an empty folder, with an empty build
folder, and ``make signoff`` was run there: synthesis, the layout, its
GDS, the hand-off views, the ECO, both sign-offs and the project's own
checks. Synthesis, placement and the clock stage gave the same files as
run 15b's build, and the final DEF of the base was byte-identical to
15b's. Both revisions were then judged by ``signoff run --release``.

The verdicts and the project's checks are given in the next table.

==========================  ============================================
Run                         Result
==========================  ============================================
make signoff, ``zsw``       SIGNOFF OPEN, 27 checks passed; placement,
                            electrical and goals open
make signoff, ``zsw_eco``   SIGNOFF OPEN, 28 checks passed; the same open
--release, ``zsw``          SIGNOFF FAIL, 27 checks passed; placement,
                            electrical and goals failed as open items
--release, ``zsw_eco``      SIGNOFF FAIL, 28 checks passed; the same
make scan-sim               SCAN PASS, 8 chains, 3,162 shifts
make eco-scan-sim           SCAN PASS, 8 chains, 3,180 shifts
make targets                FAIL: utilization 43.29%, clk skew 0.823 ns
make placement-check        PASS, 134,878 instances
make eco-count              PASS, 150 added, 0 moved, 53 removed
==========================  ============================================

The record check passes here (27 checks on ``zsw`` and 28 on ``zsw_eco``,
against 26 and 27 in the judging of 15b with ``--record``, where it has
nothing to compare), so the figures are those of ``runs/signoff.csv``.
``make signoff`` ends with an error, from ``make targets``. The two ``--release`` runs ran
beside the sign-offs of ``make signoff`` with 5 cores each.
