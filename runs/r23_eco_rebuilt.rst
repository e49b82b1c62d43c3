.. ----------------------------------------------------------------------
.. r23_eco_rebuilt.rst  Bounded clk trees and the ECO rebuilt on run 22c
.. ----------------------------------------------------------------------

=====================================================
Run 23: bounded clk trees and the ECO on run 22c
=====================================================

Run 23 tried two trees for the base's clk with bounded spans, which were
not delivered, and rebuilt the header-flag ECO on run 22c's base until
its route, LVS, antenna, DRC and cell count passed. The delivered base
is run 22c's: a clean checkout of this run's commit rebuilt it with the
same figures at every check (run 23c, given under Results).

The clk tree
============

Run 22c's tree runs from the pin at the south-west corner 1.67 mm to its
root, and two of its trunk nets span 1.36 and 1.43 mm. The tree builder
buffers a clock wire only beyond 2,996 um, so the wire from the pin is
left whole. At sign-off the tree gives 0.692 ns of port-register skew,
222.1 ps of clock-pin slew at the typical corner, and the trunk's pins
among the 37 over the slew limit at the slow corner.

Run 23a, from run 22c's placement, bounded the tree's buffer spacing and
the wire from the pin at 600 um each. At the clock stage the skew fell
from 1,687.8 to 266.5 ps and the latency was 4.11 to 4.38 ns; no port
register had to be moved onto a nearer leaf (179 were on run 22c). The
global routes left 95 gcell edges short (105 on run 22c) at +0.449 ns of
setup (+0.010 ns), and the repair stage read +0.517 ns of setup, +0.063
ns of hold and 160 slew pins at the slow corner on its first extraction.
Its first round moved cells on 13 nets, and their incremental route
stopped at 122 violations where the spine meets the gap between bank
rows 1 and 2 (919 to 950 um, 1,291 to 1,306 um), so the stage failed.

Run 23b, a clean checkout of commit ``cb7ff38``, routed such a round
again from a fresh global route of every signal net when its incremental
route did not close. The route stage closed in 1,049 s. The first round
closed only by that full route, 26 minutes long, and left hold at
-0.570 ns; the sizing round's full global route then stopped on
congestion. The commits of runs 23a and 23b were taken back
(``85f3c12``, ``2a2d0e0``, ``cd16e51``, ``6e76bfb``).

The common cause is the spine's mouth between bank rows 1 and 2, at
about x = 924 to 950 um and y = 1,237 to 1,306 um, where about 109 of
the repair stage's slew buffers and the readout's cells stand, and the
global routes give 24 to 30 horizontal tracks' worth of nets to gcells
with 16 to 21. Any round that routes some of its nets there again can
fail to close, whatever the tree.

Three estimates at the clock stage of run 23c's placement, not carried
to layouts: with the tree builder's skew bound of 0.15 ns taken off, its
skew fell from 1,687.8 to 888.4 ps at 3.58 to 4.47 ns of latency; with
a slew goal of 0.12 ns at the registers it was 493.8 ps at 6.41 to
6.91 ns; and the tool's own evening of the standing tree, with a skew
bound of 0.3 ns and a slew goal of 0.15 ns, changed no cell.

The ECO
=======

The ECO of run 22 left 107 violations after routing 705 changed nets
again among the base's wires (run 22). Run 23 changed it as follows.

* The cones rule (``cc6da2d``, ``c0f8f3f``): a start point that both
  netlists have no longer marks a net as changed. The changed endpoints
  fell from 96 to 64 and the new logic cells from 191 to 115.
* The route (``ec74415``, ``3b483ab``, ``f9525f0``, ``85f3c12``): every
  signal net is routed again from a fresh global route, with the route
  stage's adjustments; the clock nets keep their wires. The fill is
  taken out before antenna buffers are legalized, and each such buffer
  outside a fence first goes to a free span of a row. The first attempt,
  which reused the incremental guides, stopped at 7,275 violations.
* The reset roots (``00a8cec``): the stitch stage walks a reset net to
  its root through the repair's buffers and delay cells. It stopped at a
  ``dlygate4sd3_1`` and a ``bufbuf_8`` on the reset tree's south trunk,
  so the new flops took reset leaves 1.1 to 1.3 mm away, with -9.361 ns
  of recovery in the ECO's own timing. They now take leaves 6.9 to
  62.9 um away.
* The setup round (``8012802``): on this base the full route took
  functional setup from +0.114 to -0.482 ns, on the claim arbiter's
  ``grant_bank`` and ``held`` bits, whose path has a hold cell and a
  register driving 0.1 pF. The route stage now makes the base's last
  round once: it resized 32 cells, added 5 and routed 103 nets again,
  with no violation. Sizing the 70 drivers of the pins over the slew
  limit in that round as well, on a copy, changed 196 nets at the
  spine's mouths, and their route left 222 violations, so the round
  sizes for setup alone.
* Hold at the fast corner alone (``1317d6e``): the constraints take
  each clock's port budgets from the register nearest its mean arrival.
  With both corners loaded the route stage read +0.211 ns of hold at
  ``scan_out[4]``; with the fast corner alone, as sign-off times it,
  the register is another, 0.20 ns later, and hold was -0.043 ns. A
  second script on the finish stage opens it so and repairs hold with
  delay cells, every cell held: sizing buffers down for delay broke the
  slew limit at the slow corner on three nets (1.37 ns). It added 2
  cells and routed 4 nets with no violation, for +0.051 ns.
* The reset delay of clk alone is timed on the ECO's finished layout
  too (``b58bf39``, ``e007060``), and ``eco-targets-reset-bad`` shows it
  failing on a copy of the ECO's database with thirty delay cells in
  front of the synchronizer (43.842 ns).

A clean checkout of commit ``b58bf39``, with the three first changes,
ran ``make signoff SIGNOFF_ARGS=--record`` whole. Its ECO passed
routing, LVS, antenna, DRC and the cell count (133 added, 23 moved), and
failed setup (-0.290 ns at ``grant_bank[23]``), hold at the fast and
typical corners (-0.089 and -0.074 ns, ``slot_data[30]``) and 69 slew
pins at the slow corner; ``eco-targets-reset`` could not run, since it
named the views in the ECO's folder. The last two changes mend those.

Results
=======

A clean checkout of commit ``b58bf39`` built both revisions, and
``make signoff SIGNOFF_ARGS=--record`` ran whole on it. The checkout
was then pulled to ``1317d6e`` and ``e12639f`` for the ECO's stages,
each pull redoing the ECO's route and what follows it and none of the
base's stages, and last to ``e0abd15``, which brings the pending rows,
the ECO's frozen table and ``runs/signoff.csv`` to the result and
changes no input of the build, so that ``make signoff`` rebuilt
nothing. On ``e0abd15``, ``make signoff SIGNOFF_ARGS=--record`` gave::

    SIGNOFF OPEN zsw (not signed off): 26 passed; open: clocks, electrical, goals
    SIGNOFF OPEN zsw_eco (not signed off): 27 passed; open: clocks, electrical, goals

The open items of ``zsw_eco`` read::

    fail slew/func/ss_100C_1v60: 66 pins over; worst antenna_buffer150560/A 1.307 ns (at most 0.75), load_slew113086/X 1.306 ns (at most 0.75)
    fail port_skew/func/ss_100C_1v60/clk: 0.68237 ns (at most 0.5), u_segment_manager.u_trigger_match.trigger_time[2]$_DFF_P_/CLK at 6.416, mean 5.734; 14 of 288 port registers over
    fail slew/func/tt_025C_1v80: 227.34 ps (at most 150), g_channel[2].u_frontend.port_pair[4]$_DFF_P_/CLK; 193 of 10726 pins over
    fail die_area_um2: 3.6456e+06 (at most 3.4123e+06)

and those of ``zsw`` are run 22c's (0.6917 ns, 222.12 ps, 37 slew pins
at the slow corner and 1 at the typical one, and the die area). The
run on ``e12639f``, with the pending rows of run 22, gave SIGNOFF FAIL
on ``zsw_eco`` only because those rows matched nothing. The project's
own checks gave SCAN PASS on both revisions (3,162 and 3,174 shifts),
``PASS  eco count: 140 cells added and 38 moved``, and these lines of
``make targets`` and ``make eco-targets-reset``::

    FAIL  utilization 46.33% (cells 586083 um2, core 3541244 um2, banks 2276308 um2), target 48.0%
    PASS  reset of clk alone: rst_n to the acknowledge register 8.468 ns, to its synchronizer 9.013 ns, setup 0.683 ns, need 10.0 ns
    PASS  reset of clk alone: rst_n to the clk_ready register 8.468 ns, to its synchronizer 8.977 ns, setup 0.670 ns, need 20.0 ns
    FAIL  clk skew 1.395 ns, bound 0.75 ns
    FAIL  clk insertion delay 5.489 ns (mean), bound 5.00 ns

    PASS  reset of clk alone: rst_n to the acknowledge register 8.385 ns, to its synchronizer 8.933 ns, setup 0.683 ns, need 10.0 ns
    PASS  reset of clk alone: rst_n to the clk_ready register 8.385 ns, to its synchronizer 8.893 ns, setup 0.669 ns, need 20.0 ns

``make signoff`` ends with an error from ``make targets`` on the base's
utilization, tree skew, insertion delay and 13 bank clock pins.

A clean checkout of commit ``c0cae27``, which adds this record to
``e0abd15``, ran ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder in 85 minutes. The final DEFs of both revisions were byte
for byte those of the run above, and the verdicts, the record's figures,
the frozen table, the scan shifts, the ECO's count and the lines of
``make targets`` and ``make eco-targets-reset`` were the same.

The ECO's figures are given in the next table, against run 22.

===============================  ===================  ===================
Figure                           Run 22               Run 23
===============================  ===================  ===================
Nets routed again                705 of the patch     every signal net
Router violations, LVS           107, 37 shorts       0, clean
Antenna nets                     67                   0
Setup, ss_100C_1v60 (sign-off)   -0.120 ns            +0.292 ns
Hold, ff_n40C_1v95 (sign-off)    -0.092 ns            +0.053 ns
Recovery (sign-off)              -4.595 ns            met
Slew pins over, slow corner      116                  66
Port-register skew, clk          0.686 ns             0.682 ns
Clock-pin slew, typical          222.1 ps             227.3 ps
Cells added, moved               214, 26              140, 38
Reset of clk alone, acknowledge  not measured         9.62 ns
ECO stage time (8 threads)       n/a                  1,081 s route, 14 s hold
===============================  ===================  ===================

The layout picture of the ECO's finished database is
``runs/r23_eco_layout.png``; the base's is ``runs/layout.png``, run
22c's. Not run: ``signoff run --release``. Runs 23a and 23b ran from run
22c's placement, each stage as in ``make`` but outside it, with the
place-and-route tool's own options. The estimates of the clock stage
and the ECO trials (sizing the slew pins' drivers, and the hold repair
with sizing allowed) ran on copies of this run's stages.
