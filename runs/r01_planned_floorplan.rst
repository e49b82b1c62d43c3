.. ----------------------------------------------------------------------
.. r01_planned_floorplan.rst  First placement and route on the plan
.. ----------------------------------------------------------------------

============================================
Run 1: the planned floorplan without regions
============================================

The first full-size netlist (29,143 cells, ``D`` = 32) was placed on the
outline of the plan, a core of 1,599.42 x 2,031.84 um with a 150 um
south band and a 57 um north band, with no placement regions. The
placer's density was capped at 0.70 after a first try in which its
congestion pass raised its own target to 0.99 and packed the south band
to 85%.

Placement met timing at the slow corner, and the clock tree kept it.
Global routing failed. The router's summary was::

    [WARNING GRT-9012] 12% of the die asks for more than detailed routing
    can fill, up to 163% near (814.2, 979.8) um.
    [WARNING GRT-1285] 1436 nets must cross the edge of the area from
    (0.0, 621.0) to (1639.9, 1573.2) um, but at these settings the router
    counts 1242 tracks across it

The register positions by module (``r01_registers.png``) show the cause.
The placer spread the packers over the spine from 350 to 1,000 um, into
bank row 1, and the segment manager over the upper spine and along the
whole north band. Every net between them crossed rows 1 and 2, where the
spine is the only vertical path, since the banks block met1 to met4.

The figures before and after the density cap are given in the next
table.

================================  ==========  ==========  ==========
Figure                            First try   Capped      Clock tree
================================  ==========  ==========  ==========
Setup WNS, slow (ns)              -1.61       +0.120      +0.637
Hold WNS, fast (ns)                           -0.031      +0.150
Utilization (plan's definition)   50.5%       50.5%       51.6%
Global route                                              failed
================================  ==========  ==========  ==========

The fix that followed was to fence each unit's registers in the region
that the plan gives it (run 2). Detailed routing, fill and sign-off were
not run.
