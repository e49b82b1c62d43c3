.. ----------------------------------------------------------------------
.. r18_frozen_outline.rst  Narrowed channel interface on the frozen outline
.. ----------------------------------------------------------------------

============================================================
Run 18: the narrowed channel interface on the frozen outline
============================================================

Run 9 found that every unit of the south band has hundreds of nets to
its neighbours, and that a partition at 48% would need narrower
interfaces between the channels and the foot. Run 18 made that change in
the RTL, tried four partitions with it on the outline frozen at RTL
freeze (core 1,599.42 x 2,059.04 um, die 3,412,304 um2), and a fifth
with the region labels narrowed instead. None reached a global route
that detailed routing could close, so the delivered layout stays run
17h's, on run 8's outline, and the RTL change is not kept.

Interfaces
==========

The interfaces that a partition can cut were counted first, on the
frozen netlist and on trial 9d rebuilt from commit ``8c3db13`` (9a's
flow was not kept). The table stands in the specification, section 5.4.
Where a register drives a port, the netlist has exactly the port's
width. The large counts of run 9 came from the flow's region labels:
shared logic (the window builders' comparisons with the window limit,
the read-back and write data of the channels' registers) counted the
votes of several channels for the foot, so it stood above the band's
edge while its registers stayed below. Of 9d's 1,933 crossing nets,
1,168 were such split units, and only 26 were repair buffers placed
across the line. Placed again with every vote counted as cast, 9d
crossed with 1,060 nets.

The history fed all 20 of its stage valid bits to the window builder, so
the two could not stand apart. Commit ``3e7489f`` gives the window
builder its own copy of the valid bits, shifted from the pedestal
stage's valid, and the history exports only its last stage. A channel
can then be cut at the front end's output (26 nets) and at the
history's output (25 nets). The locked testbench passes on it with
coverage and mutants (29 of 30 caught, the same survivor), and synthesis
gives 31,461 cells and 10,870 registers, 160 more than the frozen RTL.
The ECO's RTL patch was rebased on it with the same changes.

Trials
======

Trials 18a to 18c and 18e put each channel's history in the spine beside rows 0
and 1 as a column of its own, widen the write gap between rows 1 and 2
into a middle band for the window builders, packers, crossbar, claim
arbiter, segment pool and timestamp, keep the front ends and the west
end in the south band, and leave the segment manager in the spine beside
rows 2 and 3. Their flow is commit ``c6679ac`` (18c's settings). The
trials ran at 8 threads and were judged at global routing. Trial 18d is
trial 9d of run 9 (commit ``8c3db13``) with the labels counted as cast
and without the smoothing rounds, on the frozen RTL, and trial 18e is
18c with the changes that its table gives. Both ran from copies of the
flow at 4 threads and are described here only.

The results are given in the next table. Overflow is gcell edges short
at the end of global routing, which failed in every trial.

=====  ===========================================  ===========  =========  =========  =================
Trial  Change                                       Utilization  WNS (ns)   Overflow   Die over capacity
                                                    (placed)     (placed)
=====  ===========================================  ===========  =========  =========  =================
18a    Middle band 188 um, south band 72 um, north  50.7%        -2.021     35,354     42%, peak 1,238%
       band 52 um, read gaps 40.46 um
18a2   18a with the window limits' registers at     50.8%        -0.890     28,965     40%, peak 404%
       the west end and the readout in a box of
       the north band
18a3   18a2 with channel votes counted as cast      n/a          n/a        11,194     25%, peak 545%
18b    Middle band 211 um, north band 46 um, read   48.9%        -1.836     11,555     26%, peak 724%
       gaps 32 um, readout at the spine's top,
       placement repair with 25% in hand
18c    18b with rows 0 and 3 turned, so that every  48.5%        -1.401     9,852      25%, peak 797%
       write port faces an inner gap; read gaps
       48 um, south band 68 um, north band 40 um
18d    Trial 9d (foot in the spine beside rows 0    47.5%        -0.608     4,654      19%, peak 410%
       and 1) with the labels counted as cast and
       not smoothed, frozen RTL, 4 threads
18e    18c with the review's fix (PT-1): segment    48.5%        -1.074     14,709     27%, peak 583%
       manager in the spine, readout in the north
       band, register file between channels 3 and
       4, the crossbar's bank select in a hub over
       the spine, 4 threads
=====  ===========================================  ===========  =========  =========  =================

18a. The first placement took 780 repair-buffer nets through the history
columns. Traced back, 200 of them were the write data multiplexers of
the channels' pedestal and threshold registers, which the labels had put
in the middle band: the window limits' registers stood with the packers,
and the rule that counts the votes of several channels for the foot drew
the registers' shared decode after them. The limits' registers went back
to the west end (18a2), and the rule was dropped so that channel votes
count as cast (18a3), which cleared the spine. 18a3's placement was not
read before the next trial replaced it.

18a3 and 18b. With the labels mended, the history columns carried their
nets with little overflow, and the congestion moved to the bands::

    [WARNING GRT-9012] 26% of the die asks for more than detailed routing can fill,
    up to 724% near (938.4, 1987.2) um. With 36576 tracks over 115% and 11555 gcell
    edges short of free tracks (1.9 tracks a crowded gcell), it is unlikely to close

A taller middle band in 18b moved the overflow into the north band,
which fell to 42 um inside its halo. The readout, first spread up the
spine, took ``rd_ready``'s path to the output registers 2 ns over, and
its own box at the spine's top still left -1.8 ns at placement, which
the clock stage's repair met only by adding 50,000 um2 (53.7% after the
tree).

18c. Its first two placements stopped in legalization (DPL-0036, 1,222
sites short), because the capture registers' boxes of rows 0 and 3, now
in the bands, overlapped the west end's and the front ends' regions;
they are taken out of the other regions since. Turning rows 0 and 3 took
the write registers and buses of rows 0 and 3 out of the bands into the
read gaps, which carried them with no overflow. The bands still
overflowed, as the next table shows by place (overflow of the congestion
report summed over its gcells, H horizontal and V vertical; the bands
and spines are bounded by the banks' edges).

=============================================  =====  =====
Place                                          H      V
=============================================  =====  =====
South band, west of x = 800 um                 3,450  212
South band, east of x = 800 um                 195    4
Spine beside rows 0 and 1                      115    182
Middle band, at and east of the spine          3,363  734
Middle band, west of the spine                 749    15
Spine beside rows 2 and 3                      710    4,266
North band                                     2,491  78
Over the banks, routes pushed off the bands    4,800  6,505
=============================================  =====  =====

18d. The foot's packers and crossbar stand in the spine beside rows 0
and 1, and the channels, the west end and the claim arbiter, pool and
timestamp in a south band of 182 um. With the labels counted as cast,
1,060 nets cross the band's edge (1,933 in 9d), and the bands overflow
far less than in the other trials (south band 890 horizontal and 515
vertical, north band 1,362 horizontal). The spine beside rows 0 and 1
now holds the foot at 53% and carries those nets past it, and overflows
vertically (10,333 of the trial's 14,574).

The nets through each cut of 18c stand in the specification, section
5.5: the spine beside rows 0 and 1 carries 439 nets on 713 free tracks,
but the south band 381 on 201, the middle band 848 on 487 and the north
band 276 on 152 at their busiest cuts, counting met3 and met5 and the
met5 over the next bank row. The bands of this outline total 297 um and
would need up to twice that, and the banks leave the outline 393 um of
height in all.

The specification's section on 18c was then reviewed by a reader given
only the requirements and that section (``doc/design_review.rst``,
section 2). Its first finding (PT-1) was that the cut counts follow from
where 18c put the segment manager, the registers' read-back and the
crossbar's bank select, not from the outline. Trial 18e made those
changes. The south band's overflow fell by 44% and the north band's by
78%, but the middle band, which now takes the hub's slot buses from the
packers on both sides and its write buses to four banks, overflowed 2.7
times as much (6,911 and 4,374 horizontal, west and east of the spine's
edge), and the routes pushed over the banks grew from 11,305 to 15,048.

.. image:: r18_trial_c.png
   :width: 420

Arrangements not tried
======================

Turned banks in four columns of two would need a die at least 1,844 um
wide with three channels between the columns, and 4.08 mm2 at the least
aspect of 1.2, over the frozen area.
Placing the foot in the south band with the histories in the spine (as
trial 9b) would put 183,000 um2 of cells into a band of 273,000 um2, 67%
before buffering, where 9b's strip reached 77.5% and no band here routed
above 63%. Every remaining arrangement of two columns of four shares the
393 um of height between the same three bands and two read gaps.

Outcome
=======

The narrowed interface did what it was for: the spine beside rows 0 and
1 carried the histories with 1% of 18c's overflow. Whatever holds the
spine beside rows 0 and 1, the outline cannot carry the wiring: with the
histories there the bands overflow (18a to 18c and 18e), and with the
foot there the spine does (18d), with 4,654 gcell edges short at the
least, so utilization and the die-area goal stay open
(``signoff/pending``), with run 17h's figures (38.5% placed, 41.6%
final, 3,706,700 um2). Commit ``8d2b524`` reverts the trials' flow and
the RTL change: in run 17h's partition the window builder stands beside
its history, and the copy of the valid bits would only add 160
flip-flops. The RTL freeze stays at ``a55dedd`` with the AHB-Lite fix
``2f78548``.

Not run: detailed routing and sign-off of any trial, and the reading of
18a3's placement. The section of the specification that describes 18c
(5.5) was written after the trials, not before them, and reviewed then.
The ECO patch rebased on the narrowed RTL was checked to apply after the
locked bench patch, and was not synthesized or placed. The counts of
nets through the cuts and of 9d's crossing nets come from scripts run
outside the repository, on the trials' databases.
