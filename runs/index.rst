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

====  =======================================  ==============  ========  ========  =========  ==========  =====  ===========
Run   Change                                   Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow    DRC    Utilization
====  =======================================  ==============  ========  ========  =========  ==========  =====  ===========
1     Planned floorplan, no regions, D = 32    global route    +0.637    0.0       +0.150     12% of die  n/a    51.6%
2c    Regions by unit, bands at 48%            placement       -1.97     n/a       n/a        n/a         n/a    45.4%
2e    Bands from placed area by region         global route    -1.39     -315      n/a        31% of die  n/a    45.0%
3     Reduced netlist and pool, outline grown  detailed route  -1.451    n/a       +0.064     0 edges     5,326  42.4%
4     D = 40, the CI build                     global route    +0.341    0.0       +0.150     n/a         n/a    43.2%
5a    Foot spread, D = 32                      detailed route  +0.185    n/a       +0.077     0 edges     0      37%
5b    Foot spread, D = 40                      detailed route  -6.835    n/a       +0.150     0 edges     1,478  40.8%
6     Fenced band, deeper write boxes          GDS, sign-off   +0.006    0.0       +0.129     60 edges    0      37.3%
7     Frozen RTL, balanced tree                detailed route  +0.151    0.0       +0.135     109 edges   0      37.3%
8     Run 7 finished, whole sign-off           GDS, sign-off   +0.113    0.0       +0.124     109 edges   0      37.3%
9a    Foot in the spine, frozen outline        global route    -0.307    -0.522    n/a        10,976      n/a    47.5%
9b    Histories in the spine                   placement       -0.324    -3.509    n/a        n/a         n/a    48.3%
9c    Banks turned, landscape die              global route    -1.162    -13.19    n/a        51,657      n/a    48.5%
9d    9a, claim box in the band                global route    -0.455    -3.331    n/a        15,985      n/a    47.7%
10a   Ties split, bank clock leaves             GDS, timing     +0.481    0.0       -0.026     103 edges   0      37.3%
10b   Handshake fix, port registers moved      GDS, sign-off   +0.138    0.0       +0.133     20 edges    0      37.5%
10c   Leaf buffer copies                       detailed route  n/a       n/a       n/a        0 edges     56     37.4%
11    Post-route repair stage on run 8         repair, slack   -0.036    n/a       +0.125     n/a         0      37.3%
12    Header-flag ECO on run 10b               GDS, sign-off   -0.666    -2.142    +0.121     n/a         2      37.5%
13a   Moves round on run 10b                   partial run     pass      0.0       pass       n/a         n/a    37.5%
13b   13a with the moved nets' diodes removed  repair          +0.315    n/a       +0.062     n/a         0      37.5%
14    Placement margins, fences joined         GDS, sign-off   +0.417    0.0       +0.037     0 edges     0      38.8%
15a   Port registers moved, on run 14          partial run     +0.409    0.0       +0.035     n/a         0      38.8%
15b   15a rebuilt from placement               GDS, sign-off   +0.442    0.0       +0.067     0 edges     0      38.8%
15c   Release 1.0 from a clean checkout        GDS, release    +0.442    0.0       +0.067     0 edges     0      38.8%
16a   Sizing round after routing, on 15b       repair stopped  n/a       n/a       n/a        n/a         1,533  38.8%
16b   Drivers sized on the global routes       GDS, sign-off   +0.443    0.0       +0.066     41 edges    2      38.8%
16c   16b, sizes and buffers after routing     repair stopped  n/a       n/a       n/a        n/a         54     38.8%
16d   16b, read band across the spine          repair stage    -0.021    -0.021    +0.114     20 edges    0      n/a
16e   16b, 40% in hand, buffers on global      global route    -1.662    -2.158    +0.100     n/a         n/a    38.8%
16f   16b, sizes alone after routing           repair stopped  n/a       n/a       n/a        n/a         96     38.8%
16g   16b, flip-flop mirrored after routing    repair stopped  n/a       n/a       n/a        n/a         34     38.8%
16h   16b, its reset net routed again          repair stopped  n/a       n/a       n/a        n/a         246    38.8%
16i   16b, flip-flop mirrored before routing   GDS, sign-off   +0.439    0.0       +0.099     42 edges    0      38.8%
17a   Kit's via resistances, per-corner RC     GDS, sign-off   +0.238    0.0       +0.116     0 edges     2      38.5%
17b   17a with the sizing round after routing  GDS, sign-off   +0.235    0.0       +0.053     0 edges     6      38.5%
17c   SET_B contacts blocked, sizing round     repair stage    +0.144    0.0       +0.001     0 edges     0      38.5%
17d   17c, hold repaired after the round       GDS, sign-off   +0.119    0.0       +0.122     0 edges     2      38.5%
17e   17a, bank port registers moved           repair stage    +0.135    n/a       -0.040     n/a         0      38.5%
17f   Cell LEF with the SET_B contact, clean   partial run     pass      0.0       pass       0 edges     n/a    38.7%
17g   17d, one set flip-flop mirrored after    partial run     +0.119    0.0       +0.122     0 edges     0      38.5%
      routing
17h   17g from a clean checkout                GDS, sign-off   +0.119    0.0       +0.122     0 edges     0      38.5%
18a   Middle band, histories up the spine      global route    -2.021    n/a       n/a        35,354      n/a    50.7%
18a2  18a, limits' registers west, readout     global route    -0.890    -10.056   n/a        28,965      n/a    50.8%
18a3  18a2, channel votes counted as cast      global route    n/a       n/a       n/a        11,194      n/a    n/a
18b   Taller middle band, readout at the top   global route    -1.836    -17.433   n/a        11,555      n/a    48.9%
18c   18b, every write port to an inner gap    global route    -1.401    -26.112   n/a        9,852       n/a    48.5%
18d   9d with the labels counted as cast       global route    -0.608    -1.758    n/a        4,654       n/a    47.5%
18e   18c, hub, register file, north in spine  global route    -1.074    -17.010   n/a        14,709      n/a    48.5%
19    17h from a clean checkout, release 1.1   GDS, release    +0.119    0.0       +0.122     0 edges     0      38.5%
20a   Rows across the core, run 8's outline    detailed route  -0.339    n/a       +0.131     0 edges     21     38.7%
20b   Step 1: gaps and east margin narrowed    GDS, partial    +0.510    0.0       +0.128     0 edges     0      40.2%
20c   Step 2: south band regions at 0.64       global route    -0.137    n/a       +0.112     10 edges    n/a    41.2%
20d   20b's placement, bank clocks grouped     repair stage    -0.160    n/a       +0.134     6 edges     0      40.2%
20e   Rows joined after the taps, grouped      global route    +0.253    0.0       +0.137     218 edges   n/a    40.2%
20f   20e with the tree as before              repair stage    -0.272    n/a       +0.137     7 edges     0      40.2%
20g   20e, north band 57.12 um                 global route    -0.354    n/a       +0.060     2 edges     n/a    39.8%
20h   20f, north band 57.12 um                 GDS, partial    +0.431    0.0       +0.099     51 edges    0      39.8%
20i   20h, 40% slew margin, two sizing rounds  GDS, partial    +0.433    0.0       +0.085     77 edges    0      39.8%
21    20i, channel taps, ECO buffers, release  GDS, release    +0.036    0.0       +0.053     35 edges    0      39.8%
22a   Claim mend, release 1.2's flow           repair stage    +0.010    0.0       +0.112     105 edges   4      39.8%
22b   22a with one routed sizing round         GDS             -0.451    -9.510    +0.061     105 edges   0      39.8%
22c   22b with a routed setup round            GDS, sign-off   +0.022    0.0       +0.061     105 edges   0      39.8%
23a   22c's placement, tree bounded at 600 um  repair stopped  +0.517    n/a       +0.063     95 edges    122    39.8%
23b   23a, failing rounds routed in full       repair stopped  n/a       n/a       -0.570     n/a         n/a    39.8%
23c   22c rebuilt, ECO routed in full          GDS, sign-off   +0.022    0.0       +0.061     105 edges   0      39.8%
====  =======================================  ==============  ========  ========  =========  ==========  =====  ===========

The records are ``r01_planned_floorplan.rst``, ``r02_regions.rst``,
``r03_routing.rst``, ``r04_depth_40.rst``, ``r05_detailed_route.rst``,
``r06_first_signoff.rst``, ``r07_rtl_freeze.rst``,
``r08_signoff_frozen.rst``, ``r09_partitions_48.rst``,
``r10_trees_and_release.rst``, ``r11_repair_stage.rst``,
``r12_header_flag_eco.rst``, ``r13_moves_round.rst``,
``r14_placement_margins.rst``, ``r15_port_registers.rst``,
``r16_route_sizing.rst``, ``r17_vias_and_contacts.rst``,
``r18_frozen_outline.rst``, ``r19_release_1_1.rst``,
``r20_rows_and_outline.rst``, ``r21_release_1_2.rst``,
``r22_claim_mend.rst`` and ``r23_eco_rebuilt.rst``. Run 4's WNS and hold are after the clock
tree; its placed WNS is -0.823 ns. Run 5b's WNS is after detailed
routing. Runs 6 and 8 give sign-off's figures (extracted, setup at
ss_100C_1v60 and hold at ff_n40C_1v95); run 7's are the flow's after
detailed routing, and its placed WNS is -0.272 ns. The overflow of runs
6 to 8 is gcell edges short after repair at global routing, which
detailed routing then closed. Run 9's WNS and TNS are placed figures, and
its overflow is gcell edges short at the end of global routing, which
failed. Runs 10a, 10b, 11 and 12 give sign-off's figures; 10b was the
delivered base until run 15b, and 12 its ECO revision, whose DRC column
is sign-off's markers. Run 10c's DRC column is the router's violation count. Run
13b's figures are the repair stage's own, and its DRC column the
router's count; 13a's and 15a's are sign-off's partial runs (13a was
stopped before its report, with slack passing in both modes). Runs 14
and 15b give sign-off's figures; 15b is the delivered base, and 15c
the same layout rebuilt by ``make signoff`` from a clean checkout of
release 1.0 (commit ``74dba86``). Runs 13, 14
and 15a ran their stages outside ``make``, without the tool's own
options file, so that run 14's tree is not the one that ``make`` builds
(their records say more).
Runs 16b and 16i give sign-off's figures, and their DRC column is
sign-off's markers; 16i is the delivered base. The overflow of runs 16b
to 16i is gcell edges short after repair at global routing, which
detailed routing then closed. The DRC column of the stopped runs 16a,
16c and 16f to 16h is the router's violation count when it was stopped,
and 16d's figures are its repair stage's own. Run 16d's placed
utilization was not measured.
Runs 17a, 17b, 17d, 17g and 17h give sign-off's figures, and their DRC
column is sign-off's markers; 17h is the delivered base, built by
``make signoff`` from a clean checkout, and 17g its scratch build with
the same final DEF, judged by four groups only. Run 17f was judged by
sign-off's slack and electrical groups, and its DRC was not run; its
placement differed from 17d's. Runs 17c and 17e give their repair
stage's own figures and the router's violation count. From run 17 on,
the flow's extraction holds the vias' resistance, and overflow is gcell
edges short after repair at global routing.
Run 18's figures are placed figures on the outline frozen at RTL freeze,
and its overflow is gcell edges short at the end of global routing,
which failed; its trials are not delivered. Run 19 gives sign-off's
figures of release 1.1, the layout of 17h rebuilt from a clean checkout
of commit ``8d2b524`` with the same final DEF.
Run 20's WNS, TNS and hold are the global-route stage's own, in the
layout's constraints, where ``scan_en`` and ``test_mode`` are free, and
its overflow is gcell edges short at the end of global routing; its DRC
column is the router's violation count after detailed routing (20a's
when it was stopped), and its TNS was read only where WNS was positive.
Trials 20b, 20h and 20i were judged by a part of sign-off's groups
(their record says which); 20i's placement is the delivered one. Run
21 gives sign-off's figures of release 1.2, 20i's flow with the
channel's taps and the ECO's buffers, built from a clean checkout of
commit ``c378554`` and judged at commit ``661b843``; its overflow is
gcell edges short at the end of global routing.
Utilization is the placed figure.
Run 22's 22a figures are the global-route stage's own (its DRC column
the router's count when the repair stage stopped), and 22b's and 22c's
those of the finish stage's timing; run 22c was judged by sign-off in
both revisions.
Run 23a's figures are the repair stage's first extraction (its DRC
column the router's count when the stage stopped), and 23b's hold is
that of its first round after the full route. Run 23c is run 22c's base
built again from a clean checkout, with the same figures, and the ECO
rebuilt on it; ``make signoff`` judged both revisions.
