.. ----------------------------------------------------------------------
.. r20_rows_and_outline.rst  Rows across the core and the outline in steps
.. ----------------------------------------------------------------------

=====================================================
Run 20: rows across the core and the outline in steps
=====================================================

Run 20 changed the floorplan in three ways: rows across the routing
channel, a smaller outline, and a test of grouping each bank clock pin
with its port's registers in the clock tree. Each trial ran the layout
stages at 8 threads from its own clone and build folder, with the
netlist of the frozen RTL, and was judged at placement and global
routing by the congestion report, the worst paths and the guides'
demand by cut. Trial 20i's flow and placement are those of release 1.2
(run 21), which adds taps in the channel's rows after placement and so
builds a different clock tree and routing.

Rows across the core
====================

Sign-off's placement check stopped on run 19's layout, because no row
crossed the channel beside bank rows 0 and 1 (``signoff/pending``, its
``tool:`` row, run 19). The floorplan now keeps rows over the channel
under a hard placement blockage, so that every row height of the core
has rows.

The first form (20a, 20b) placed the taps on the whole rows and then
removed those in the channel, since a tap under the blockage fails the
placer's row check. Sign-off's legality pass then ran and found nothing
(its note: nothing fails under the pending row), but its tap item
failed on 20b: the sky130hd taps stand in a checkerboard, 27.6 um apart
in each row, and a row beside the channel had lost the taps of the row
inside it::

    fail taps: 27.6 um (at most 15), from clkbuf_8_0__f_clk at (707.48, 1237.6)
    to a tap; 9 cells are too far

The second form (20e on) cuts the rows at the channel while the taps
are placed, so that the rows beside it get the taps of rows at an edge,
as before run 20, and then joins each cut row again across the channel,
less the banks' halos. Sign-off's placement check passes on 20h and
20i, four items of four, and its note asks for the ``tool:`` row to go.

The channel's rows need their rails fed, so the met4 straps at the
channel's two sides, which run 19 kept only at the channel's mouths, now
run along it. They take 18 met2 and 11 met4 tracks (via stacks and
straps), and the channel keeps 489 met2 and 243 met4 tracks free along
its whole length, 732 against run 19's 761 (counted on the power grid
of 20b and of run 19's layout by a script outside the repository).

The outline in steps
====================

Run 19's global routes were read by cut (the guides' demand on the
horizontal layers met1, met3 and met5 across each gap, against their
tracks less the adjustments). The read gaps carried at most 80 of 148
tracks and the write gap 169 of 327, while the north band carried 139
of 148 beside the spine and the south band up to 1,106 of 1,546 across
its busiest vertical cut. The east die margin holds the ring and the
east banks' port 1 address wires but no pins, and its guides asked at
most 19 tracks. So the first step took height from the gaps and width
from the east margin, and the second tried a denser south band.

=====  ===============================================  ===========  =========  ========  ==========  =====  ===========
Trial  Change                                           Die (um2)    WNS (ns)   Hold      Overflow    DRC    Utilization
                                                                     at GR      (ns)                         (placed)
=====  ===============================================  ===========  =========  ========  ==========  =====  ===========
20a    Rows across the core, taps removed in the        3,706,700    -0.339     +0.131    0 edges     n/a    38.7%
       channel, run 8's outline
20b    Step 1: read gaps 32.64 um, write gap 62.56      3,632,321    +0.510     +0.128    0 edges     0      40.2%
       um, east margin 10.88 um
20c    Step 2: 20b with the south band's regions at     3,601,276    -0.137     +0.112    10 edges    n/a    41.2%
       0.64 density
20d    20b's placement, bank clocks grouped             3,632,321    -0.160     +0.134    6 edges     0      40.2%
20e    Rows joined after the taps, bank clocks          3,632,321    +0.253     +0.137    218 edges   n/a    40.2%
       grouped
20f    20e with the tree as before                      3,632,321    -0.272     +0.137    7 edges     0      40.2%
20g    20e, north band 57.12 um                         3,645,627    -0.354     +0.060    2 edges     n/a    39.8%
20h    20f, north band 57.12 um                         3,645,627    +0.431     +0.099    51 edges    0      39.8%
20i    20h from its tree, sizing with 40% in hand at    3,645,627    +0.433     +0.085    77 edges    0      39.8%
       global routing, two sizing rounds after routing
=====  ===============================================  ===========  =========  ========  ==========  =====  ===========

WNS and hold are the global-route stage's own, in the layout's
constraints, where ``scan_en`` and ``test_mode`` are free. Overflow is
gcell edges short of free tracks at the end of global routing, DRC the
router's violations after detailed routing (n/a: not routed).
Utilization is the placed figure by the specification's definition.

20a. The worst paths at global routing ran from ``test_mode`` into
the reset tree's recovery checks (-0.339 ns) and from ``scan_en`` to a
clock gate's test enable (-0.237 ns), which the sign-off modes hold
constant, and from ``rd_ready`` to the readout's output registers
(-0.125 ns). Detailed routing still had 21 violations after 8 minutes,
and the trial was stopped, since 20b carried the same rows.

20b. Step 1. The global routes overflowed no edge, and the worst
functional path had +0.51 ns. Routed and repaired, sign-off's slack
passed (42 of 42 items), its placement check failed only on the taps
(above), and 9 pins stayed over the slew limit at the slow corner,
among them the clock port's net to the tree's root (0.863 ns) and the
net from the last flip-flop of scan chain 6 to its output buffer (1.05
ns). ``make targets`` read a clk skew of 0.770 ns against 0.75 and
44.56% final utilization. The gaps then carried at most 68 of 89 tracks
(read gaps) and 146 of 237 (write gap) at their busiest cuts.

20c. Step 2. At 0.64 the south band's regions came to 64%, and the
global routes left 10 gcell edges short, the tightest at the channel's
south mouth::

    [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill,
    up to 142% near (924.6, 289.8) um. With 3245 tracks over 115% and 10 gcell
    edges short of free tracks (0.4 tracks a crowded gcell)

The south band takes the foot's nets to the channel at that mouth, and
no trial routed the band above 0.60. The step was not routed, and the
band stays at 0.60.

20d to 20g. Bank clocks grouped in the tree (next section). 20e, the
second form of rows with the grouping, overflowed the north band beside
the spine (266 edges short at the first global route, up to 177% near
(579.6, 2125.2) um), and its global routes asked up to 186 of the north
band's 178 tracks beside the spine in 20f. The north band was raised to
57.12 um, near the 57.46 um of the plan.

20h. The north band's busiest cut then asked 198 of 208 tracks. The
global route left 51 edges short at 0.5 tracks a crowded gcell, the
detailed route closed with none, and sign-off's placement and slack
checks passed; but the repair stage found 128 pins over the slew limit
at the slow corner, and its sizing round left 36 (sign-off: 36 at the
slow corner, 1 at the typical).

20i. The sizing of drivers on the global routes keeps 40% in hand in
place of 30%. It sized 2,997 drivers, and the repair stage found 56
pins over; its first sizing round left 3, on nets of buffers that it
had added itself, and a second round left none. The repair stage ended with
setup +0.395 ns and hold +0.092 ns in its own timing and no pin over a
limit at the slow or fast corner. This is the delivered outline: die
1,630.54 x 2,235.84 um, 3,645,627 um2, 1.65% under run 8's and 6.8%
over the frozen 3,412,304 um2, at 39.8% placed and 45.3% final
utilization. Sign-off's placement check passed four items of four.
``make targets`` read a clk skew of 0.586 ns, an insertion delay of
4.805 ns against 5.0 ns (4.003 ns on run 17h), and 11 of 16 bank clock
pins more than 0.15 ns from their ports' registers.

Bank clocks grouped in the tree
===============================

In run 17h a read port's 32 capture registers hung on leaves up to 0.22
ns apart, and its 9 read address and select registers, which all eight
read ports share, arrived up to 0.41 ns after the earliest, so that no
pin could lie within 0.15 ns of all of them. Trials 20d, 20e and 20g
grouped each port's registers and pin in the tree as it was built: the
shared registers on one new buffer, on the upper net of the leaf near
them that left the least worst distance to the best leaf of each
sharing port, and each port's own registers and its pin on two new
buffers on the upper net of the leaf, among the 24 nearest, whose
arrival lay nearest. The write ports' registers stand behind clock
gates and stayed on their gates' trees. At the clock stage every port's
leaf lay within 0.151 ns of the shared registers'.

Routed (20d), the grouped registers stayed together (a read port's 42
registers within 0.20 to 0.27 ns), but the pins drifted from them on
their own long wires, and ``make targets`` found 12 of 16 bank clock
pins over 0.15 ns (9 on 20b with the tree as before), with a clk skew
of 0.843 ns. The repair stage found 234 pins over the slew limit after
its first two rounds, against 46 on 20b from the same placement. The
first try put the new buffers in the fence of the registers that they
drive; the legalizer carried them far from their leaves, and other
registers of the upper nets came up to 0.4 ns later, so the buffers
then joined the leaf's fence. The grouping is not kept: the tree is
built as in run 19, and the bank clock balance stays open with 20i's
figure.

Not run: sign-off's DRC, LVS, antenna, IR and power on any trial (run
21 makes them on 20i's flow from a clean checkout), the routing of 20a
to its end, 20c, 20e and 20g, any step below 20c's outline, a change of
the outline's aspect, and the RTL moves that could free the south band
(the channels' configuration on one narrow bus, a skid register on
``rd_ready``, the window builder's own valid bits), so the RTL stays
the one of release 1.1. The
demand by cut and the channel's track count come from scripts outside
the repository, on the trials' guides and databases.
