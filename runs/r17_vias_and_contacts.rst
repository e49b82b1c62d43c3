.. ----------------------------------------------------------------------
.. r17_vias_and_contacts.rst  Via resistance, the sizing round, SET_B contacts
.. ----------------------------------------------------------------------

=====================================================================
Run 17: the vias' resistance, the sizing round and a missing contact
=====================================================================

Run 16i, the delivered base until this run, left 151 pins over the slew
limit at the slow corner, a clk skew of 0.764 ns on ``make targets``
against the specification's 0.75 ns, and one pin of ``zsw_eco`` over its
capacitance limit. Two findings started run 17.

* The flow's extractions had no via resistance. The kit's technology
  LEF gives its cut layers none, so every ``extract_parasitics`` of the
  flow (the repair stage's, the finish stage's and the hand-off SPEF)
  left the vias out, and the platform's estimates take 0.38 and 0.006
  ohm for via3 and via4, where the kit's models give 3.41 and 0.38 ohm.
  The finish stage also extracted with the platform's single rule file
  rather than the slow corner's rules. On run 16i's layout ``make
  targets`` read a clk skew of 0.764 ns on the finish stage's SPEF,
  0.881 ns on an extraction with the slow corner's rules and the kit's
  via resistances, and 1.023 ns on sign-off's own SPEF.
* The closing notes of the sign-off command, corrected since, say to
  write each corner's timing view in a session of its own. The hand-off
  build already did (``flow/zsw/views.tcl``), and they ask to try the
  ``tool:`` row again, which was done (below).

Runs
====

The runs are given in the next table. All ran at 8 threads with the
place-and-route tool's own options; 17f and 17h are layouts that ``make
signoff`` built from a clean checkout.

===  =======================================================================
Run  Change and result
===  =======================================================================
17a  The kit's cut resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41
     and via4 0.38 ohm) in every stage's estimates and in the database
     that extraction reads, and each corner extracted with its own rules
     in the finish stage (commit ``c57a7e0``), built from the floorplan.
     Placement gave 51,970 cells where 16i had 52,432, the global routes'
     sizing took 2,786 drivers up (1,437 in 16i), global routing ended
     with 8% of the die over 115% and no gcell edge short (16i: 14%, 42
     edges), and detailed routing closed in 114 s (877 s in 16i). Sign-off
     found 28 pins over the slew limit at the slow corner and none at the
     typical and fast corners, but its DRC failed on two ct.1_b markers.
17b  17a's routed layout with the repair stage's sizing round: 19 drivers
     sized up and 7 nets buffered with 13 buffers, and the incremental
     route closed with no violation. The stage's own count of slew pins
     at the slow corner fell from 46 to 0, and sign-off's electrical
     check passed, but hold fell to +0.053 ns and DRC found six ct.1_b
     markers.
17c  The contact that the set flip-flops' abstract lacks blocked on the
     mcon layer over all 236 of them, and the sizing round on, from
     global routing. Its route closed, but the sizing round left hold at
     +0.001 ns in the stage's own timing. Not judged.
17d  17c with hold repaired after the sizing round wherever it is under
     the repair's 50 ps margin (commit ``7b6639e``): hold +0.115 ns.
     Sign-off passed everything but DRC, which found 17a's two markers
     again: the router's access via overlapped the cell's contact
     through the blockage.
17e  On 17a's routed layout, each register of a bank port more than
     0.10 ns from its bank clock pin's arrival moved to a nearer-timed
     leaf in the repair stage's first round: 226 moved, the leaves they
     joined were loaded, clk skew rose to 0.857 ns, hold fell to
     -0.040 ns and the stage counted 245 slew pins. Not taken.
17f  A run-time copy of the kit's cell LEF that gives the set
     flip-flops' SET_B the missing contact, in place of the blockage
     (commit ``c7455e9``), built by ``make signoff`` from a clean checkout
     of commit ``349a86f``. From the same floorplan and power grid it
     placed 52,236 components where 17d placed 51,970; its global routes
     had 12% of the die over 115%, detailed routing took 268 s, and after
     the sizing round (34 drivers sized, 43 buffers) the repair stage
     still counted 21 pins over the slew limit at the slow corner and
     setup at -0.078 ns. Sign-off's slack passed, but 20, 7 and 3 pins
     were over the slew limit at the slow, typical and fast corners
     (worst a bank address pin at 1.996 ns). Stopped before its DRC, and
     reverted (commit ``b32f66f``).
17g  17d's routed layout with ``u_registers.threshold[7]`` mirrored in
     the repair stage's first round, which routed its nets again with
     the round's other changes, 15 nets in all (commit ``d1b99a0``).
17h  The layout that ``make signoff`` built from a clean checkout of
     commit ``d1b99a0``, judged whole with the ECO revision on it.
===  =======================================================================

The via resistances
===================

The values are the kit's typical ones, those of its SPICE models
(``rcl1`` for mcon, ``rcvia`` to ``rcvia4``), which sign-off's own
extraction takes too. ``set_wire_values`` in ``flow/lib/common.tcl``
sets them in the technology of the open database, which
``extract_parasitics`` reads, and in the estimates. The hand-off build
sets them before it extracts each corner.

The flow's figures of the stages are given in the next table. Setup is
at the slow corner and hold at the fast corner, in the repair stage's
own timing after its last round; the pins over are the repair stage's
count on its own extraction.

==================================  ==================  ==================  ==================  ==================
Figure                              Run 16i             Run 17a             Run 17b             Run 17d
==================================  ==================  ==================  ==================  ==================
Drivers sized on the global routes  1,437               2,786               as 17a              2,873
Global route, after repair          14% over 115%,      8% over 115%,       as 17a              8% over 115%,
                                    42 edges short      0 edges short                           0 edges short
Detailed route                      877 s               114 s               as 17a              132 s
Slew pins, slow, before the round   198                 46                  46                  45
Sizing round                        off                 off                 19 sized,           22 sized,
                                                                            13 buffers          15 buffers
Slew pins, slow, after the stage    198                 46                  0                   0
Setup, hold after repair (ns)       +0.395, +0.117      +0.287, +0.125      +0.285, +0.004      +0.144, +0.115
==================================  ==================  ==================  ==================  ==================

The missing contact
===================

The set flip-flops ``sdfstp_1``, ``_2`` and ``_4`` join the first li1
strip of SET_B (6.64 to 7.065 um by 1.445 to 1.765 um in the cell) to
the pin's met1 strap with a contact at (6.64, 1.445) to (6.81, 1.615)
um. The cells' layouts hold it, and the kit's LEF abstract gives the
strip without it, while it gives the contact of the pin's second strip
and those of SCE. The router, seeing an li1 strip under the met1 strap,
dropped its own access via onto the strip, and its contact overlapped
the cell's: one contact 0.30 um long against ct.1_b's 0.17 um. The
markers met so far are given in the next table.

=====  ===========================================  =========  ======
Run    Cell                                         Master     Placed
=====  ===========================================  =========  ======
16b    ``u_segment_manager.time_count[11]``         sdfstp_2   MY
17a    ``u_registers.threshold[7]``                 sdfstp_2   MY
17b    ``u_registers.threshold[7]``                 sdfstp_2   MY
17b    ``u_timestamp.pair_count[7]``                sdfstp_4   MX
17b    ``u_timestamp.pair_count[9]``                sdfstp_1   R180
17d    ``u_registers.threshold[7]``                 sdfstp_2   MY
=====  ===========================================  =========  ======

Run 16i had mirrored the one cell of 16b before global routing; the
other cells show that the fault is the abstract's, in any orientation.
Runs 17c and 17d blocked the contact on the mcon layer over all 236 set
flip-flops from global routing to the finish stage. In the final DEF of
17d the net ``reset_0_leaf_19_net`` still ends in an ``L1M1_PR`` via at
(124.705, 142.970) um on ``u_registers.threshold[7]``, whose contact
spans x = 124.62 to 124.79 um, over the cell's contact at x = 124.75 to
124.92 um: the blockage was no obstacle to the router's access via. A
copy of the kit's merged LEF that gives the first strip its contact
(run 17f) changed the placement of the whole block and left a worse
layout, so it was reverted. Run 17g keeps 17d's routes and mirrors the
one cell in the repair stage's first round (``mirrored_cells`` in
``flow/zsw/setup.tcl``), where the round routes its nets again with its
other changes. The blockages stay, since the routes of 17d were drawn
with them.

Bank clock balance
==================

On 17a's layout the read clock pins fail the plan's 0.15 ns. Bank 5's,
for one, arrives at 4.046 ns on the finish stage's SPEF, while its 32
read data registers sit on four leaves of the gap beside it at 3.630,
3.646, 3.849 and 3.855 ns, and the readout's read address registers,
which all eight read ports share, at 3.922 to 4.045 ns. No pin arrival
lies within 0.15 ns of all of them. Run 17e moved each register of a
bank port more than 0.10 ns from its pin onto the nearer-timed leaf
among the 12 nearest, on the extracted wires, as the moves round does
for port registers; the 226 moves loaded those leaves, so that their
arrivals moved past the pins, and it was not taken.

Sign-off
========

The sign-off figures are given in the next table. Runs 17a, 17b and 17d
were judged whole on their scratch builds, and 17h by ``signoff run
--record`` on the build that ``make signoff`` made from a clean checkout
of ``d1b99a0``, beside ``make signoff``'s own run of it. Run 17g was
judged by the groups drc, electrical, slack and clocks only; its final
DEF is byte-identical to 17h's.

=============================  ===================  ===================  ===================  ===================  ===================
Figure                         Run 16i              Run 17a              Run 17b              Run 17d              Run 17h
=============================  ===================  ===================  ===================  ===================  ===================
Verdict                        OPEN                 FAIL (drc)           FAIL (drc, rows)     FAIL (drc, rows)     OPEN
Setup, ss (ns)                 +0.439               +0.238               +0.235               +0.119               +0.119
Hold, ff (ns)                  +0.099               +0.116               +0.053               +0.122               +0.122
Slew pins, ss / tt / ff        151 / 51 / 1         28 / 0 / 0           0 / 0 / 0            0 / 0 / 0            0 / 0 / 0
Capacitance pins, ss           0                    0                    0                    0                    0
Port skew, clk, ss (ns)        0.488                0.268                0.268                0.258                0.258
Clock-pin slew, tt (ps)        130.9                128.4                128.4                141.4                141.4
DRC                            clean                2 markers (ct.1_b)   6 markers (ct.1_b)   2 markers (ct.1_b)   clean
Static IR drop                 0.364%               0.422%               0.421%               0.423%               0.423%
Power, workload (mW)           187.2                186.1                186.1                186.1                186.1
Cell area (um2)                570,058              543,326              543,529              543,066              543,076
=============================  ===================  ===================  ===================  ===================  ===================

"Rows" means that sign-off asked for the slew rows of ``signoff/pending``
to go, since nothing failed under them any longer; they were removed in
commit ``349a86f``. The worst setup path of 17d and 17h runs from the
input ``rd_ready`` to the readout's output registers, whose budget
follows the tree. Run 17f's partial sign-off (slack and electrical, with
its DRC stopped) is in its row above.

Excerpts of ``zsw`` on 17h::

    OPEN  placement    3 of 4 items passed
            error legal: check_placement gave no verdict [open: tool: ...]
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        3 of 4 items passed
            fail die_area_um2: 3.7067e+06 (at most 3.4123e+06) [open: ...]
    SIGNOFF OPEN zsw (not signed off): 27 passed; open: placement, goals

The legality pass of the placement check was tried again on 17d and 17h
with signoff 1.6d and stopped the same way (``__n`` 756 against 532), so
the ``tool:`` row stays with ``make placement-check`` in its place (PASS,
135,012 instances on 17h).

Clock tree targets
==================

``make targets`` on 17h, on the finish stage's slow-corner SPEF: clk
skew 0.622 ns (bound 0.75 ns), mean insertion delay 4.003 ns (bound
5.0 ns), 5 of 16 bank clock pins within 0.15 ns of their ports'
registers, utilization 38.49% placed and 41.64% final. On sign-off's
own slow-corner SPEF of the same layout the skew is 0.555 ns, the
insertion delay 4.068 ns, and 9 of 16 bank clock pins are within
0.15 ns.

The ECO revision
================

On run 16i's base the ECO's new a221o read ``g_channel[6].u_packer.pair[22]``
from 330 um away, which put that flip-flop's Q over its capacitance
limit (107 fF against 102.5 fF), and the changed nets held 34 more pins
over the slew limit at the slow corner than the base (185 against 151).
The stitch stage now judges the nets that the patch changed on
placement estimates and sizes up the driver of each net over a limit,
base drivers included, which the legalizer then places with the new
cells that grew (commit ``ade0637``). The ECO runs on the way are given
in the next table, each judged by sign-off's electrical group (and
frozen where its table was written).

==============  =======  ============  ==========================  =================================
Base            Margin   Base sized,   Pins over, slow corner      Note
                         moved
==============  =======  ============  ==========================  =================================
16i             30%      8, 6          169 slew, 0 capacitance     base alone: 151 slew
17b             30%      10, 6         2 slew, 0 capacitance       a new cell of channel 7 first
                                                                   went to channel 3's fence
17d             30%      11, 5         2 slew (0.771 ns)           frozen passed
17d             40%      26, 17        none                        frozen passed
17h             40%      26, 17        none                        ``make signoff``
==============  =======  ============  ==========================  =================================

On 17b's base the placement stage first failed: a new o21ai of channel 7,
started beside its base driver, was taken to the largest fence among
``channel_0`` to ``channel_7`` as if they were boxes of one split fence,
and found no room there. Only the fences that placement splits and joins
again (``foot`` and ``north``) now count so.

``make eco-count`` on 17h: 128 cells added (limit 150), 17 moved (limit
300), 49 removed and 26 resized. Sign-off judged ``zsw_eco`` whole on
17h: SIGNOFF OPEN with 29 checks passed in ``make signoff``'s run (28
and the record check's N/A in the ``--record`` run), placement and goals
open as on the base. Setup +0.116 ns, hold +0.120 ns, port skew 0.261
ns, clock-pin slew 141.4 ps, no slew or capacitance pin over at any
corner, DRC and LVS clean, and ``[frozen]`` passed with its table
allowing 66 placement changes (49 removed cells and 17 moved base
drivers) and 16 new clock sinks. The scan shift passes on all 8 chains
(3,176 shifts), and the ECO netlist is proved equal to the patched RTL
(``make eco-equiv-finish``).

Excerpts of ``zsw_eco`` on 17h::

    PASS  frozen       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    OPEN  goals        5 of 6 items passed
            fail die_area_um2: 3.7067e+06 (at most 3.4123e+06) [open: ...]
    SIGNOFF OPEN zsw_eco (not signed off): 29 passed; open: placement, goals

``make signoff`` from the clean checkout took 107 minutes and ended with
an error, because ``make targets`` fails on utilization and the bank
clock pins; its other own checks passed (scan shift of both revisions,
``make placement-check``, ``make eco-count``). Sign-off's ``zsw`` run in
it gave SIGNOFF OPEN with 28 checks passed.
