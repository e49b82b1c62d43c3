.. ----------------------------------------------------------------------
.. r09_partitions_48.rst  Four partitions at the frozen outline
.. ----------------------------------------------------------------------

=========================================
Run 9: four partitions at 48% utilization
=========================================

Run 9 tried four partitions of the frozen RTL's cells on the outline fixed
at RTL freeze (48% of 486,857 um2 of cells, a die of at most
3,412,304 um2). Each was judged at placement and global routing, on the
flow of commit ``ea5cb9d`` with the changes below. None reached a global
route that detailed routing could close, so the delivered layout keeps
the partition of run 8 at 37.3%. Trial 9d is kept in the history as
commit ``8c3db13``. The others were run from copies of the flow and are
described here only.

The results are given in the next table. Crossing nets are the signal
nets with pins both below and above the south band's top edge, counted
on the placed database. Short edges are gcell edges with more wires than
free tracks after the global router's congestion passes.

=====  ====================================  ===========  ========  ========  ==========  ===============  ==========================
Trial  Partition                             Utilization  WNS (ns)  TNS (ns)  Crossing    Short edges      Global route
=====  ====================================  ===========  ========  ========  ==========  ===============  ==========================
8      Run 8 for comparison (37.3% outline)  37.3%        -0.272    -0.352    678         123              routed, 0 violations
9a     Foot in the spine beside rows 0, 1    47.5%        -0.307    -0.522    1,328       10,976           22% of die, peak 759%
9b     Histories in the spine, foot strip    48.3%        -0.324    -3.509    1,241       not reached      pins overlap (see below)
9c     Banks turned, landscape die           48.5%        -1.162    -13.19    n/a         51,657           61% of die, peak 526%
9d     9a with claim, pool, timestamp below  47.7%        -0.455    -3.331    1,625       15,985           26% of die, peak 1,323%
=====  ====================================  ===========  ========  ========  ==========  ===============  ==========================

9a. Rows across the whole spine. The south band (171.36 um) holds only
the channels and the west end, at 63% of its rows. The foot (packers,
crossbar, claim arbiter, segment pool, timestamp) takes the spine from
the band up to 1,202 um, and the north takes the rest of the spine and
the north band (61.14 um), both at 56% before buffering. Every net
between a channel's window builder and its packer now climbs into the
spine, and the worst gcells are at its mouth::

    [WARNING GRT-9012] 22% of the die asks for more than detailed routing can fill,
    up to 759% near (662.4, 193.2) um. ... 10976 gcell edges short of free tracks

9b. The histories (109,105 um2 placed, 22% of the cells) were taken for
the part of the south band with the narrowest interface and moved into
the spine beside rows 0 and 1, with the foot strip kept in the band. The
history is not narrow: the packers and window builders read its stages,
and 1,241 nets crossed the band's edge. The foot strip filled 77.5% of
its rows at placement, well above the 60% at which the foot has routed.
Global routing stopped on overlapping sample pins, because the channel
slices shrank to 47 um for 24 pins at 2.76 um, so this trial was judged
at placement.

9c. The banks were turned a quarter, in four columns of two on a
2,097.60 x 1,623.84 um die (aspect 1.29), so that three vertical gaps
and two edge channels open onto the south band instead of one spine.
The foot took the gaps' lower halves and a strip of the band, and the
north their upper halves, the middle gap and the north band. Placement
met 48.5%, but the wires through the gaps and along the band overflowed
61% of the die. The power grid also failed to reach the turned banks
(PDN-0232 and PDN-0233 on every bank grid), so the trial ran without the
bank grid.

9d. As 9a, but the claim arbiter, segment pool and timestamp (23,224 um2)
stay in a box of the south band under the spine, so that the grants and
segment numbers to the window builders do not cross. The foot then
talks to the claim box and to the registers across the edge, and the
crossing grew to 1,625 nets::

    [WARNING GRT-9012] 26% of the die asks for more than detailed routing can fill,
    up to 1323% near (938.4, 207.0) um. ... 15985 gcell edges short of free tracks

The cause is the same in every trial. The south band must shed about
130,000 um2 of its 314,000 um2 of cells to fit the frozen outline, and
every unit in it (front end, history, window builder, packer, claim
arbiter) has hundreds of nets to its neighbours. The only way up from
the band is the spine, since the banks block met1 to met4 over their
whole area (the bank's met4 obstructions add up to 278,164 um2 of
its 284,538 um2), and the spine's 226 um hold about 490 met2 and 245 met4
tracks. Run 8 puts 678 nets through that mouth with no cells in it;
each trial put 1,241 to 1,625 nets through it beside cells at 55 to 77%
of their rows. The turned banks of 9c spread the mouths but lengthen
every bus. Reaching 48% needs narrower interfaces between the channel
units and the foot in the RTL, which is frozen.

The placements of trials 9a and 9c are shown below.

.. image:: r09_trial_1.png
.. image:: r09_trial_3.png

Not run: detailed routing of any trial, since none reached a global
route without short edges, and a fifth partition.
