.. ----------------------------------------------------------------------
.. r10_trees_and_release.rst  Clock leaves, port registers and the base
.. ----------------------------------------------------------------------

==============================================
Run 10: clock leaves, port registers, the base
==============================================

Run 10 rebuilt the base on run 8's partition with the changes of this
round, in three builds. The second build is the delivered layout of
``zsw``. Its sign-off, in both modes, is at the end of this record.

The builds are given in the next table. Slack is sign-off's, setup at
ss_100C_1v60 and hold at ff_n40C_1v95. Skew, insertion delay and bank
balance are ``make targets`` at the slow corner.

=====  ===========================  =======  ========  ==========  =====  =========  ======  =====
Build  Change                       Route    Setup     Hold        Slew   Port skew  Skew    Banks
=====  ===========================  =======  ========  ==========  =====  =========  ======  =====
8      run 8, for comparison        26 min   +0.113    +0.124      1,562  0.450      0.587   9/16
10a    ties split, bank leaves      12 min   +0.481    -0.026      735    0.567      0.937   4/16
10b    10a, handshake fix, port     14 min   +0.138    +0.133      1,987  0.430      0.760   4/16
       registers moved
10c    10b, leaf copies, test       failed   n/a       n/a         n/a    n/a        n/a     n/a
       controls in layout mode
=====  ===========================  =======  ========  ==========  =====  =========  ======  =====

10a (commit ``1a20e25``). Each load of a tie cell got its own, placed
beside it, since one tie cell drove the packers' 81 zero start-time bits
across the south band. Each bank clock pin took the ungated leaf, among
the twelve nearest it, whose arrival at placement lay nearest the middle
of its port's registers. Slew violators at the slow corner halved, but
the registers of a port spread by up to 0.66 ns, more than any one leaf
can match, and the pins came out 0.2 to 0.3 ns late once routed. Bank 5's
write enable then missed hold by 26 ps at the fast corner, and 12 of 288
port registers lay more than 0.5 ns from their mean::

    fail hold/func/ff_n40C_1v95: -0.02613 ns, u_crossbar.g_bank[5].enable_q/Q
         to g_bank[5].u_bank.u_sram/csb0
    fail port_skew/func/ss_100C_1v60/clk: 0.56742 ns (at most 0.5),
         u_readout.rd_data[18]/CLK at 5.753, mean 5.185

10b (flow of commit ``223d4f7``, RTL of ``2f78548``). The register
handshake's fix (design review LM-8) and the crossing bounds of
specification section 8.3 came in, and 39 port registers more than
0.25 ns from their clock's mean moved onto a leaf nearer it. Port skew
and slack passed. The moved registers loaded their new leaves, and 62
clock pins went over sign-off's 150 ps at the typical corner (worst
160.8 ps). Slew grew to 1,987 pins at the slow corner, led by bank 0's
write data (6.0 ns on ``din0[15]``), whose registers stand under their
pins but whose nets the router took round the south band's crowded top.

10c (commit ``9173491``). The moved registers got a copy of the leaf's
buffer instead, and the layout's free mode dropped the test controls'
paths between clocks. No register needed to move on that tree. Detailed
routing took 60 minutes to 56 violations, and the strong buffers for
antenna nets then overfilled a fence::

    [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize: 506 sites short.

The flow went back to 10b (commit ``d05b203``), whose layout is the
delivered base. Later commits change no input of its stages 1 to 6 but
the settings of the optional repair stage. Its databases were carried
into the release build and finished there.

The whole sign-off of 10b, in both modes, gave SIGNOFF FAIL: 24 checks
passed, antenna, clocks and goals failed, and placement and electrical
were open. With the rows of ``signoff/pending`` that this record
adds, every failure is listed. The sign-off lines are::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net121070 on met4 at
            g_bank[0].u_bank.u_sram/din0[25] (ratio 1872.00, at most 400.00)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 160.81 ps (at most 150),
            u_segment_manager.ack_number[3]/CLK; 62 of 10710 pins over
    FAIL  goals        3 of 4 items passed
            fail die_area_um2: 3.7067e+06 (at most 3.4123e+06)
    OPEN  electrical   7 of 19 items passed
    OPEN  placement    3 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 1832 s
    PASS  lvs          10 of 10 items passed
    SIGNOFF FAIL zsw (not signed off): 24 passed; failed: antenna, clocks, goals;
    open: placement, electrical

The main figures are given in the next table, against run 8.

=================================  ==================  ==================
Figure                             Run 8               Run 10, build b
=================================  ==================  ==================
Setup, ss_100C_1v60                +0.113 ns           +0.138 ns
Hold, ff_n40C_1v95                 +0.124 ns           +0.133 ns
Port skew, clk, slow               0.450 ns            0.430 ns
Slew pins over, ss / tt / ff       1,562 / 256 / 104   1,987 / 384 / 200
Capacitance pins over, ss          10                  31
Antenna nets                       0                   1
Clock pins over 150 ps, tt         0                   62
Power, workload, typical           186.0 mW            187.6 mW
IR drop, VPWR / VGND               0.349%              0.405% / 0.346%
Cell area                          544,461 um2         551,888 um2
DRC, LVS                           clean, 10 of 10     clean, 10 of 10
=================================  ==================  ==================

The project's own checks on the same database: the scan shift passed on
all 8 chains (3,162 shifts), the placement check passed with 131,490
instances, and ``make targets`` failed 15 items: utilization 42.32%,
clk skew 0.760 ns and insertion delay 5.112 ns, and 12 of 16 bank clock
pins.


Not done: the copies of 10c on a layout that routes, a bank-pin policy
that allows for the wire from the copy to the pin, and any fix of the
clock-pin slew, the antenna net into bank 0, or the slew on bank 0's
write data.
