.. ----------------------------------------------------------------------
.. r05_detailed_route.rst  First detailed routes without and with D = 40
.. ----------------------------------------------------------------------

=============================================
Run 5: detailed routing after the foot spread
=============================================

The foot's regions were spread and the global-route settings tuned in
the layout runs that led to commit ``1a46ff1``. Two detailed routes
followed, on the same outline (die 1,639.9 by 2,233.1 um).

Run 5a used the D = 32 netlist of commit ``cfb52b1`` with scripts close
to those of ``1a46ff1``. Its detailed route converged::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 7 net violations.
    worst slack max 0.185
    worst slack min 0.077

Run 5b used the D = 40 netlist of commit ``102b7a6`` and the scripts of
``1a46ff1``. Global routing closed with no gcell edge short of tracks,
but the repair after it left a large setup miss, and the detailed route
did not converge in five rounds::

    [WARNING GRT-9012] 14% of the die asks for more than detailed routing
    can fill, up to 150% near (483.0, 289.8) um. With 8526 tracks over
    115% and 0 gcell edges short of free tracks
    worst slack max -7.061
    [WARNING DRT-9910] 1478 violations are left after 5 rounds; this
    layout does not close.
    [INFO ANT-0002] Found 247 net violations.

The finishing stage then stopped at extraction::

    [ERROR RCX-0577] 999 faults of the layout; no parasitics are kept.

The figures are given in the next table.

=======================  ============  ============
Figure                   Run 5a        Run 5b
=======================  ============  ============
Depth D                  32            40
Clock tree, setup (ns)   n/a           +0.233
Clock tree, hold (ns)    n/a           +0.150
Utilization, tree        n/a           40.8%
Global route, setup      n/a           -7.061
Router violations        0             1,478
Antenna nets             7             247
Setup WNS, routed (ns)   +0.185        -6.835
Hold WNS, routed (ns)    +0.077        +0.101
=======================  ============  ============

Run 5a shows that the floorplan at this outline can be routed clean;
it is not the delivered netlist, so it was not taken to GDS or
sign-off. The -7.061 ns of run 5b after global routing points at a net
that the global route took round the congestion near (483, 290) um,
south-west of bank 0, and must be read before the next run. Fill, GDS,
the antenna repair and the whole sign-off run remain open, and the
utilization of both runs is far below the specification's 48%.
