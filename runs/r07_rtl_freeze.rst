.. ----------------------------------------------------------------------
.. r07_rtl_freeze.rst  RTL freeze and the outline at 48% utilization
.. ----------------------------------------------------------------------

==================================
Run 7: RTL freeze and its outline
==================================

The RTL is frozen at commit ``a55dedd``. The last RTL changes before it
came from the placed timing (claims and openings decided at the foot,
``e529fca``) and from the second review of the plan (the register
request's fields held through an hclk reset, ``f6923e4``). A later RTL
change needs a reason from a report, a review or a failing test, named
in its commit message.

The frozen RTL synthesizes to 29,096 cells with 10,706 registers. Run 7
placed it at commit ``209993d`` with 35,503 cells and a standard-cell
area of 486,857 um2, without taps, fill and decap, and with placed setup
slack of -0.272 ns (TNS -0.352 ns) against the bound of -0.56 ns::

    utilization  37.3%  cells 486857 um2  core 3580398 um2  banks 2276308 um2
    worst slack max -0.272
    tns max -0.352

The outline that 48% utilization gives is derived in the next table. The
core keeps the width of two banks and the spine, and rows are 2.72 um.

===========================  ===================
Figure                       Value
===========================  ===================
Standard-cell area           486,857 um2
Bank area                    2,276,308 um2
Core area at 48%             3,290,593 um2
Core                         1,599.42 x 2,059.04 um (757 rows)
Die                          1,639.90 x 2,080.80 um
Aspect ratio (die)           1.269
Bands, core less banks       232.5 um
===========================  ===================

The block is not rebuilt on that outline. The bank stack takes
1,826.54 um of the core's height, so the south and north bands share
232.5 um. With the north band at its least (50 um, for the write buses of
row 3 and the pins), the south band holds at most 291,894 um2 of rows,
and the cells placed there in run 7 take 318,100 um2 at 100% density
before any of the routing channel's mouth or the ECO area is withheld.
Runs 1 to 4 placed the same partition at 45 to 52% and failed global
routing at the foot and the north band each time, and a region density
of 0.60 is the highest at which the foot has routed. Reaching 48% needs a
different partition of the cells, with part of the foot in the spine
beside rows 2 and 3, which is a new floorplan rather than a rebuild.
The delivered outline is therefore that of run 6 and run 7, a core of
1,599.42 x 2,238.56 um at 37.3%, and the miss stays in
``signoff/pending``.
