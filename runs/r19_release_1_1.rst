.. ----------------------------------------------------------------------
.. r19_release_1_1.rst  Release 1.1 from a clean checkout
.. ----------------------------------------------------------------------

=========================================
Run 19: release 1.1 from a clean checkout
=========================================

Run 18 left the delivered partition as it was, so release 1.1 is run
17h's layout, at commit ``8d2b524``, where the trials of run 18 are
reverted. The records of run 18 and the new reasons of its rows in
``signoff/pending`` came after that commit, and change no input of the
build or of a verdict. Commit ``8d2b524`` was cloned into an empty
folder with an empty build folder. The prerequisites of ``make signoff``
(GDS, hand-off views, the ECO and the equivalence proofs) were made
first, in 20 minutes, and then ``make signoff`` and ``signoff run
--release`` for both revisions ran side by side, the two release runs
with 5 cores each. Synthesis and every layout stage gave the same files
as run 17h: the netlist, the DEFs of placement, the clock tree, routing
and the finish stage, and the ECO's final DEF are byte-identical to
17h's.

The verdicts and the project's checks are given in the next table.

==========================  ============================================
Run                         Result
==========================  ============================================
make signoff, ``zsw``       SIGNOFF OPEN, 28 checks passed; placement
                            and goals open
make signoff, ``zsw_eco``   SIGNOFF OPEN, 29 checks passed; the same open
--release, ``zsw``          SIGNOFF FAIL, 28 checks passed; placement
                            and goals failed as open items
--release, ``zsw_eco``      SIGNOFF FAIL, 29 checks passed; the same
make scan-sim               SCAN PASS, 8 chains, 3,162 shifts
make eco-scan-sim           SCAN PASS, 8 chains, 3,176 shifts
make targets                FAIL: utilization 41.64%, 11 of 16 bank
                            clock pins over 0.15 ns
make placement-check        PASS, 135,012 instances
make eco-count              PASS, 128 added, 17 moved
==========================  ============================================

The last lines of the two release runs read::

    SIGNOFF FAIL zsw (not signed off): 28 passed; failed: placement, goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL zsw_eco (not signed off): 29 passed; failed: placement, goals; not applicable: rebuilt, levels, faults

The figures equal run 17h's (``runs/signoff.csv``), and the record check
passes: setup +0.119 ns at the slow corner and hold +0.122 ns at the
fast corner on ``zsw``, power 186.09 mW, cell area 543,080 um2 and a
die of 3,706,700 um2 against the frozen 3,412,304 um2.

Sign-off's placement check was tried again, as its ``tool:`` row asks,
and its legality pass stopped as on 17h::

    RESULT 1 vector::_M_range_check: __n (which is 756) >= this->size() (which is 532)

so the row and ``make placement-check`` stay. Under ``--release`` an
item that ``signoff/pending`` lists as open fails, which is the only
difference between the two kinds of run.

``make signoff`` took 86 minutes beside the release runs (45 and 50
minutes) and ended with an error, from ``make targets``, whose clock
tree figures are also 17h's: clk skew 0.622 ns and insertion delay 4.003
ns against 0.75 and 5.0 ns.
