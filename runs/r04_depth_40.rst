.. ----------------------------------------------------------------------
.. r04_depth_40.rst  Placement at the delivered depth, as CI builds it
.. ----------------------------------------------------------------------

=========================================
Run 4: placement at a depth of 40 samples
=========================================

The depth was set to 40 samples from the placed count of run 3
(34,284 cells at 32 samples, about 900 more for each 8 samples). This
run is the one that CI repeats: synthesis of commit ``102b7a6``'s RTL,
floorplan, power grid, scan swap, placement and scan stitching, then
the floorplan check and the early sign-off. The clock tree and global
routing were run beside it with the same scripts.

The placement gives the figures in the next table. It repeated exactly
in a second build from a clean checkout at 8 threads.

============================  =========  ==========
Figure                        Placement  Clock tree
============================  =========  ==========
Placed cells (no taps, fill)  35,567
Cell area (um2)               486,971    543,973
Utilization                   38.6%      43.2%
Setup WNS, slow (ns)          -0.823     +0.341
Setup TNS, slow (ns)          -15.6      0.0
Hold WNS (ns)                 -0.172     +0.150
============================  =========  ==========

The die is 1,639.9 by 2,233.1 um.

The five worst placed endpoints are the claim arbiter's ``held`` and
``grant`` registers and one bit of the readout's output register::

    u_bank_claim.held[7]$_DFF_PP0_/D    10.058   10.881   -0.823 (VIOLATED)
    u_bank_claim.grant[6]$_DFF_PP0_/D   10.095   10.780   -0.685 (VIOLATED)
    u_readout.rd_data[24]$_DFFE_PP0P_/D 10.074   10.720   -0.646 (VIOLATED)

The claim path leaves the pool's ready segments at the foot, turns in a
channel's window builder in the south band, and comes back to the
arbiter at the foot in one cycle. A change that masks the request in
the arbiter with its own holder table removed the round trip but lost
14 continuation segments in the bench's config run, so it was taken
back. The placed slack misses the 5% of the period (-0.56 ns) by
0.26 ns; the clock tree and repair close it.

The floorplan check passed every item, with utilization noted as
38.6% against 48% once the outline is frozen. The early sign-off passed
lock, placement, exceptions, constraints and the SDC. Global routing of
this placement stopped at detailed placement after repair::

    [ERROR DPL-0036] Detailed placement failed, 906 sites short

``layout.png`` is the clock-tree stage of this run.
