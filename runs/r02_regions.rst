.. ----------------------------------------------------------------------
.. r02_regions.rst  Placement regions by unit and the spine's demand
.. ----------------------------------------------------------------------

================================
Run 2: placement regions by unit
================================

Every register was fenced in the region of its unit: channels in the
south band under their sample pins, packers, crossbar multiplexers and
claim arbiter at the foot of the spine, the segment manager, trigger
match and readout in the upper spine and the north band, and the
crossbar output and read capture registers at their bank pins. Logic
takes the region of the registers that it feeds.

Five placements were needed before the regions held. Repair buffers
that joined no region were spread over the gaps, the T-shaped regions
lost cells over the banks, and the claim logic was drawn to the
channels. Each cause was fixed in turn (``flow/lib/regions.tcl``).

With the regions in place, global routing still failed, now with 31% of
the die over capacity. A cut across the spine beside row 1 counted about
740 nets that must cross it, against 621 tracks on each edge of the
middle area. The nets that crossed were, by kind:

===============================================  =======
Kind                                             Nets
===============================================  =======
Write buses to the banks of rows 1, 2 and 3      256
Claim, open and close links, ready segments      240
Configuration and status                         90
Read return and read address                     50
Time to the descriptors and the rest             100
===============================================  =======

With every layer adjustment at 0 the spine beside row 1 still
overflowed, so no placement could route that netlist. The fix that
followed was in the RTL: the segment manager derives start times itself,
the read return is an OR of four banks per read gap, aging uses 8
comparators, and the free map and ready segments moved to the foot
(commits ``5e6d6a0`` and ``cfb52b1``).

The placements are given in the next table.

=========  ==========================================  ========  ===========
Placement  Change                                      WNS (ns)  Utilization
=========  ==========================================  ========  ===========
2a         Regions, bands at 48%                       -24.7     48% (fails
                                                                 to legalize
                                                                 at 57 um
                                                                 north band)
2b         Repair buffers join their region            -5.8      45.4%
2c         Rectangular regions, settings with reader   -1.97     45.4%
2d         Outline at 48% (south band 168.6 um)        n/a       48%, 103
                                                                 sites short
2e         Bands from the placed area at 67%           -1.39     45.0%
=========  ==========================================  ========  ===========

The worst path of 2c and 2e ran in one cycle from a window builder
through the claim logic and the open decision into the descriptors in
the north, 2.5 mm there and back, which the pool at the foot removed.
``r02_congestion.png`` shows the global-route overflow of 2c.
