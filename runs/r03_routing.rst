.. ----------------------------------------------------------------------
.. r03_routing.rst  Global and detailed routing of the reduced netlist
.. ----------------------------------------------------------------------

==================================
Run 3: routing the reduced netlist
==================================

The netlist after the wiring cuts and the pool split (28,464 cells,
``D`` = 32) was placed in the regions of run 2. The bands were derived
from the placed area by region, and the outline was allowed to grow
until global routing closed, to find where the overflow lives.

At 39.5% utilization global routing still left 5,289 gcell edges over
capacity, and at 38% with sparse met4 straps at the spine's mouths
3,108 (``r03_congestion.png``). The overflow was no longer in the
spine beside rows 1 and 2, which the cuts had cleared. It sat at the
foot, where the packers, the crossbar multiplexers and the pool meet
the channels' outputs at the spine's mouth, and in the north band and
upper spine under the descriptors and the trigger match. Both are
local demand of dense logic, not through traffic.

One placement at 37.2% routed globally with no gcell edge short of
tracks::

    [WARNING GRT-9012] 12% of the die asks for more than detailed routing
    can fill, up to 150% near (676.2, 262.2) um. With 4124 tracks over
    115% and 0 gcell edges short of free tracks

Detailed routing of it stopped after four rounds::

    [WARNING DRT-9910] 5326 violations are left after 4 rounds; this call
    does not close the route.
    [INFO ANT-0002] Found 1169 net violations.

The figures of that run are given in the next table.

==============================  ===========  ===========  ============
Figure                          Placement    Clock tree   Global route
==============================  ===========  ===========  ============
Setup WNS, slow (ns)            -0.371       +0.155       -1.451
Hold WNS, fast (ns)             -0.095       +0.146       +0.064
Utilization                     37.2%        41.2%        42.4%
Router violations                                         5,326
==============================  ===========  ===========  ============

The timing repair after global routing lost 1.6 ns on paths that the
rerouted wires lengthened, and the detailed route did not converge
near the foot. The target of 48% is missed by this and every earlier
attempt: the planned floorplan (run 1), regions by unit (run 2) and the
reduced netlist (this run). The next step is to spread the foot over the
empty spine beside bank row 0, where the picture of run 4 shows no
cells, and to give the descriptors more of the north band. Fill, GDS
and sign-off were not run on this database.
