.. ----------------------------------------------------------------------
.. r11_repair_stage.rst  The post-route repair stage as an ECO round
.. ----------------------------------------------------------------------

===========================================
Run 11: post-route repair as an ECO round
===========================================

Run 11 rebuilt the optional repair stage after routing (``make
layout-repair``, ``FINISH_FROM=5_3_repair``, commit ``b4bba87``) and ran
it on a rebuild of run 8's layout. The old stage stopped its routing
rounds at a time limit and did not repeat. The new one runs up to two
rounds, each with extraction at both sign-off corners, ``repair_design``,
setup or hold repair only where slack is below zero, legalization with
the unchanged cells locked, incremental global routing of the changed
nets, detailed routing without a time limit, a strong buffer on each net
that the router leaves with an antenna fault, and fill. Two runs at 8
threads gave byte-identical databases (DEF sha256 ``5870323b...d6db7``).

The violators of sign-off's electrical check were sorted by the cause
of their net, each net in the first class that fits: tie cell, hold
cell, bank pin, fanout over 16, antenna diodes, detour (routed more than
twice its bounding box), and long. The counts are given in the next
table, before the stage and after it, in pins.

==================  ====  ======  ======  ======  ====  ====  ===  =====
Corner and check    Long  Detour  Diodes  Fanout  Bank  Hold  Tie  Total
==================  ====  ======  ======  ======  ====  ====  ===  =====
ss slew, before     622   150     646     80      10    9     45   1,562
ss slew, after      66    47      257     28      0     0     0    398
tt slew, before     5     7       238     0       0     6     0    256
tt slew, after      0     10      195     0       0     0     0    205
ff slew, before     0     2       99      0       0     3     0    104
ff slew, after      0     4       52      0       0     0     0    56
ss load, before     0     0       8       0       0     2     0    10
ss load, after      0     2       3       0       0     0     0    5
==================  ====  ======  ======  ======  ====  ====  ===  =====

Setup fell from +0.113 ns to -0.036 ns at one endpoint
(``g_channel[1].u_packer.close`` to ``u_segment_manager.freed[2]``),
through a chain of second-round buffers on a wire of 0.81 ns. The
stage's own timing read +0.014 ns on the same layout, about 50 ps above
sign-off. Hold stayed at +0.125 ns. The stage took 47 to 56 minutes,
longer than the detailed route itself, and the second round gained
little and made the fast corner worse (29 slew pins against 1).

The stage is kept, but the finish still reads the detailed route by
default, because it does not close slew and costs setup. The causes at
their source were listed for the next layout:

* 249 of the 403 failing nets were single-load nets driven by placement
  repair buffers, routed 866 to 1,609 um (median by buffer size).
* 52 of the 82 nets still failing after the stage have wires 200 um or
  more outside their pins' box, and 41 of them run out to a column at
  the die edge. Their pins lie at the spine's west side between the read
  and write gaps, where the spine's vertical tracks are used up.
* ``repair_antennas -ratio_margin 30`` put up to 39 diodes on one net,
  and 75 failing nets carry diodes.
* One tie cell drove 81 loads (45 failing pins), which the floorplan now
  splits (commit ``1a20e25``).

Not run on the repaired layout: the clocks, routing, DRC, LVS, antenna
and placement checks, and no GDS was made. In the first round one clock
net lost its detailed wires (GRT-1278) and was routed again, which the
clocks check has not judged.
