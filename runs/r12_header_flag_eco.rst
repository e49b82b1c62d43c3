.. ----------------------------------------------------------------------
.. r12_header_flag_eco.rst  The header-flag ECO on the delivered base
.. ----------------------------------------------------------------------

========================================
Run 12: the header-flag ECO on run 10
========================================

Run 12 took the revision ``zsw_eco`` as the scripted ECO of ``flow/eco``
on the final database of run 10's delivered base, at commit
``d973776``. The patched RTL (``eco/rtl.patch``) adds two flag
flip-flops per channel in the packer's header stage (interface section
12, specification section 10). The stages and their results are given
in the next table.

==========  ======  =====================================================
Stage       Time    Result
==========  ======  =====================================================
1_patch     51 s    64 changed endpoints found by simulating both
                    netlists' cones; 120 logic cells and 16 flip-flops
                    added, 49 dead cells swept
2_place     4 s     136 cells placed, no cell of the base moved; 10, 4
                    and 1 cells needed a second, third and fourth round
3_stitch    3 s     16 flip-flops on existing clock, reset and scan
                    enable leaves, and in the scan chains
6_finish    31 s    changed nets routed again, 0 router violations, 0
                    antenna nets, filled
==========  ======  =====================================================

On this base the flags of channel 6 first found no room in five
rounds: their start points lay in a small box of the foot's fence beside
bank row 0, whose rows are full. The stage was changed so that a cell
that finds no room moves to the largest box of its unit's fence (commit
``d7a2d10``), and all 136 cells were then placed. Two other rules were
tried after it (the nearest box of any fence, and fences opened to the
new cells) and both left cells without room, so they were not kept.

The project's own checks on the ECO database passed:

* ``make eco-count``: 136 cells added (limit 150), 0 moved (limit 300),
  49 removed; ``make eco-count-bad`` fails on 151 added and on 301
  moved.
* ``make eco-equiv-finish``: the final netlist is EQUIVALENT to the
  patched RTL, with scan_en held low.
* ``make eco-scan-sim``: SCAN PASS, 8 chains, 3,178 shifts; chains 2 to
  4 and 7 are longer by the new flip-flops.
* ``make handoff-zsw_eco``: every view written and read back.

The whole sign-off of ``zsw_eco``, in both modes, gave SIGNOFF FAIL: 23
checks passed, among them frozen (no port, pin, outline, placement or
clock-tree change beyond the 49 removed cells and 16 new sinks listed),
equivalence, the testbench with the flag checks, coverage, mutants,
LVS, power and IR drop. It failed on what the base fails (slew,
capacitance, clock-pin slew, the antenna net into bank 0, the die-area
goal, and the placement check that the command cannot run) and on two
failures of its own::

    FAIL  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.66604 ns (at least 0),
            g_channel[6].u_packer.newest/Q to u_segment_pool.free_map[35]/D;
            9 of 24824 endpoints miss, by 2.142 ns in all
    FAIL  drc          3 of 4 items passed
            fail rule/ct.1_b: 2 of 'ct.1_b : maximum length of mcon : 0.17um'
            at (1360.57, 341.27) in zsw, (1360.57, 341.11) in zsw
    SIGNOFF FAIL zsw_eco (not signed off): 23 passed; failed: placement,
    antenna, drc, slack, clocks, electrical, goals

The setup miss comes from the rule that let channel 6's flags be placed:
one of the new cells stands in the largest box of the foot's fence, 333
um from the nand4 that drives a base net that it reads, and that net's
extra wire slows the base path through it. Two other rules were tried
on this base and left cells without room: the nearest box of another
fence, eight rounds, four cells left; and freeing the base cells beside
each new cell so that they could move, which stopped at once, because
the small box is full (DPL-0038). A buffer at the base driver for the
new branch, or room kept in that box at placement, would cure it; neither
was tried. The DRC markers lie in the rerouted wiring beside bank row 0,
where the router's own check found nothing.

The main figures are given in the next table, against the base.

================================  ==================  ==================
Figure                            ``zsw`` (run 10)    ``zsw_eco``
================================  ==================  ==================
Setup, ss_100C_1v60               +0.138 ns           -0.666 ns
Hold, ff_n40C_1v95                +0.133 ns           +0.121 ns
Slew pins over, ss / tt / ff      1,987 / 384 / 200   2,077 / 384 / 200
Capacitance pins over, ss         31                  31
Cells added, moved, removed       n/a                 136, 0, 49
Power, workload, typical          187.6 mW            187.7 mW
IR drop, VPWR / VGND              0.405% / 0.346%     0.405% / 0.346%
DRC markers                       0                   2
================================  ==================  ==================
