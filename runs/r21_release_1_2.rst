.. ----------------------------------------------------------------------
.. r21_release_1_2.rst  Release 1.2 from a clean checkout
.. ----------------------------------------------------------------------

=========================================
Run 21: release 1.2 from a clean checkout
=========================================

Release 1.2 is run 20i's flow with two changes that this run called
for: the ECO buffers its long new nets, and the rows across the routing
channel take taps of their own (next section). Commit ``c378554`` was
cloned into an empty folder with an empty build folder, and the
prerequisites of ``make signoff`` (synthesis, layout, GDS, hand-off
views, the ECO and the equivalence proofs) were made in 28 minutes.
``signoff run --record`` judged both revisions on that build and wrote
``runs/signoff.csv``. Commit ``661b843`` adds that record, the ECO's
regenerated ``[frozen]`` table and the pending rows, and changes no
input of the build, so that ``make signoff`` on a checkout of it
rebuilt nothing; ``make signoff`` and ``signoff run --release`` for both
revisions then ran side by side on it, the release runs with 5 cores
each. ``make signoff`` took 76 minutes and ended with an error from
``make targets``, and the release runs 41 and 57 minutes.

The verdicts and the project's checks are given in the next table.

==========================  ============================================
Run                         Result
==========================  ============================================
make signoff, ``zsw``       SIGNOFF OPEN, 29 checks passed; goals open
make signoff, ``zsw_eco``   SIGNOFF OPEN, 29 checks passed; electrical
                            and goals open
--release, ``zsw``          SIGNOFF FAIL, 29 checks passed; goals failed
--release, ``zsw_eco``      SIGNOFF FAIL, 29 checks passed; electrical
                            and goals failed
make scan-sim               SCAN PASS, 8 chains, 3,162 shifts
make eco-scan-sim           SCAN PASS, 8 chains, 3,178 shifts
make targets                FAIL: utilization 45.14%, 11 of 16 bank
                            clock pins over 0.15 ns
make eco-count              PASS, 140 added, 21 moved
==========================  ============================================

The last lines of the two release runs read::

    SIGNOFF FAIL zsw (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL zsw_eco (not signed off): 29 passed; failed: electrical, goals; not applicable: rebuilt, levels, faults

The record check passed on both (21 of 21 figures within 2% of
``runs/signoff.csv``). The open items' excerpts read::

    fail die_area_um2: 3.6456e+06 (at most 3.4123e+06)
    fail slew/func/ss_100C_1v60: 2 pins over; worst eco__28603_/B1 0.7871 ns
    (at most 0.75), _28393_/Y 0.7871 ns (at most 0.75)

Under ``--release`` an item that ``signoff/pending`` lists as open
fails, which is the only difference between the two kinds of run.

Before that commit
==================

A first clean build of commit ``c6327a5``, 20i's flow, gave 20i's
layout: 77 gcell edges short at global routing, setup +0.395 ns and
hold +0.092 ns after repair with no pin over a limit, and the same
``make targets`` figures. ``signoff run --record`` on it gave SIGNOFF
OPEN on ``zsw`` with the die-area goal alone open, and SIGNOFF FAIL on
``zsw_eco``, whose slew check failed at the slow corner::

    fail slew/func/ss_100C_1v60: 4 pins over; worst
    g_channel[1].u_packer.slot_data[30]$_DFF_P_/D 1.193 ns (at most 0.75),
    eco__28599_/Y 1.189 ns (at most 0.75)

The ECO's placer puts a new cell beside the base cells whose nets it
reads, so that the long wires fall on the ECO's own nets (run 13). On
the new outline an o2111ai_4, the largest of its family, stood at
(267.3, 185.0) um and drove channel 1's slot register at (701.0, 206.7)
um. The stitch stage now buffers each changed net that is still over
its margin with its driver at the largest size. A buf_6 half way along
left the driver's own net at 0.887 ns; a quarter of the way along,
sign-off's electrical and slack groups passed on ``zsw_eco``, with
three nets buffered and 137 cells added (commit ``8d63ab1``).

CI then failed on the placed layout. The floorplan check still asked
for no row in the channel, and sign-off's early placement check, which
judges rows and not only cells, found the channel's rows without taps::

    fail tapped_rows: 15.887 % (at most 2), of the rows lie over 15 um
    from a tap, as a row at (712.24, 323.68)

The full placement check had passed, since it judges the distance of
each cell to a tap and the channel holds no cell. Taps in the channel
from the floorplan on stopped the legalizer (DPL-9532: fixed cells under
a placement blockage), so the place stage now adds them after its last
legalization, 2,781 in all, and makes the channel's blockage again as
strips between the tap columns (commit ``c378554``). The placed DEF is
otherwise the same as before, and the early check passes. A release
build of commit ``c1e6094`` was stopped for this change.

The taps did not leave the later stages as they were. The clock stage
placed its buffers differently, and the layout is a new one from there
on: 35 gcell edges short at global routing (77 on 20i), and after the
repair stage setup +0.047 ns, on the path from ``rd_ready`` to the
readout's ``rd_data[13]`` register, and hold +0.052 ns in the flow's
own timing (+0.395 and +0.092 ns on 20i), with no pin over a limit.
The ECO on this base left one base net into a new cell over the slew
limit (2 pins at 0.787 ns, sign-off's electrical group). With 50% in
hand in the stitch stage in place of 40%, 14 pins were over, so the
margin stays, and the net stands in ``signoff/pending``.

The sign-off figures of the base are given in the next table, against
release 1.1.

===============================  ===============  ===============
Figure                           Release 1.1      Release 1.2
===============================  ===============  ===============
Die area                         3,706,700 um2    3,645,627 um2
Utilization, placed and final    38.5%, 41.6%     39.8%, 45.1%
Setup, ss_100C_1v60              +0.119 ns        +0.036 ns
Hold, ff_n40C_1v95               +0.122 ns        +0.053 ns
Port-register skew, clk          0.258 ns         0.235 ns
Clock-pin slew, typical          141.4 ps         127.2 ps
IR drop, worst rail              0.423%           0.405%
Power, workload                  186.1 mW         187.3 mW
Final cells                      40,192           41,659
clk skew, insertion (targets)    0.622, 4.003 ns  0.741, 4.839 ns
Bank clock pins within 0.15 ns   5 of 16          5 of 16
ECO cells added, moved           128, 17          140, 21
===============================  ===============  ===============

Not run: a second draw of mutants, and a sizing round on the ECO's
routed database.
