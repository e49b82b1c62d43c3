.. ----------------------------------------------------------------------
.. index.rst  Table of the layout runs of the ZSW block
.. ----------------------------------------------------------------------

========================
ZSW segment writer: runs
========================

Each run that decided something has a record beside this table. Figures
are at the slow corner for setup and the fast corner for hold, from the
flow's own reports. Overflow is the global router's count of gcell edges
short of tracks. Utilization is the plan's figure, standard-cell area
without taps, fill and decap over the core less the banks.

The runs are given in the next table.

===  =======================================  ==============  ========  ========  =========  ==========  =====  ===========
Run  Change                                   Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow    DRC    Utilization
===  =======================================  ==============  ========  ========  =========  ==========  =====  ===========
1    Planned floorplan, no regions, D = 32    global route    +0.637    0.0       +0.150     12% of die  n/a    51.6%
2c   Regions by unit, bands at 48%            placement       -1.97     n/a       n/a        n/a         n/a    45.4%
2e   Bands from placed area by region         global route    -1.39     -315      n/a        31% of die  n/a    45.0%
3    Reduced netlist and pool, outline grown  detailed route  -1.451    n/a       +0.064     0 edges     5,326  42.4%
4    D = 40, the CI build                     global route    +0.341    0.0       +0.150     n/a         n/a    43.2%
5a   Foot spread, D = 32                      detailed route  +0.185    n/a       +0.077     0 edges     0      37%
5b   Foot spread, D = 40                      detailed route  -6.835    n/a       +0.150     0 edges     1,478  40.8%
===  =======================================  ==============  ========  ========  =========  ==========  =====  ===========

The records are ``r01_planned_floorplan.rst``, ``r02_regions.rst``,
``r03_routing.rst``, ``r04_depth_40.rst`` and ``r05_detailed_route.rst``.
Run 4's WNS and hold are after the clock tree; its placed WNS is
-0.823 ns. Run 5b's WNS is after detailed routing. No run has reached
GDS or a whole sign-off run yet.
