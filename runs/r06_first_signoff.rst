.. ----------------------------------------------------------------------
.. r06_first_signoff.rst  First GDS and whole sign-off run at D = 40
.. ----------------------------------------------------------------------

=========================================
Run 6: first GDS and whole sign-off run
=========================================

Run 6 is the layout of commit ``0675f53`` on the D = 40 netlist of
commit ``102b7a6``: the repeater band fenced after placement, write
boxes 19.04 um deep and strong buffers at gates left over an antenna
ratio. The outline is a core of 1,599.42 by 2,238.56 um (aspect 1.378)
at 37.3% utilization. Detailed routing ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    route  22 gates buffered against antennas
    route  antenna nets 0

The whole sign-off run on it (``signoff run signoff/zsw.toml``, 30
minutes, commit ``9f4ada7`` for the configuration) gave SIGNOFF FAIL.
Sixteen checks passed, slack among them in both modes at every corner
(setup +0.006 ns, hold +0.129 ns), routing, antenna, sdc, constrained,
exceptions, corners, grid, macros, bench, coverage, mutants and goals.
The failures and what was done about each are given in the next table.

==============  ===========================================  ==========================================
Check           Failure                                      Cause and fix
==============  ===========================================  ==========================================
rtl, equiv,     The final netlist could not be read, since   Each reset-tree and scan-enable buffer
structure,      a cell and a net were both named             had a net of its own name. Tree nets now
crossings,      reset_0_leaf_0                               end in ``_net`` (commit ``87b10a2``).
gatesim,
power, ir
parasitics      437 of 38,537 nets without parasitics        The same name clash
lvs, drc        771 cells differ between the GDS and the     The GDS merge deleted the library's
                database (inv_2, conb_1, nand2_2 and         unused top cells with their children,
                nor2_2 have no layout); 2,272 DRC markers    four of which the design places. The
                                                             merge now prunes, checks the instance
                                                             count and exits non-zero on failure
                                                             (``87b10a2``)
crossings       ``other/rst_n`` matches no crossing          Shift mode is not searched; the entry
                                                             was dropped (``c89ddf5``)
placement       ``check_placement gave no verdict``          No row crosses the routing channel, and
                (``vector::_M_range_check``)                 the legality pass stops on the row gaps;
                                                             with empty rows added in a copy it
                                                             passes. Pending as a tool item, with
                                                             ``make placement-check`` in its place
                                                             (``24cda71``)
clocks          Port registers up to 0.635 ns from the       The tree builder traded skew for setup,
                mean arrival (19 of 286 over 0.5 ns);        and the banks' port 1 clock pins loaded
                clock-pin slew 183.5 ps at typical (38       their registers' leaves (``18542cc``,
                pins over 150 ps)                            ``60a6f7c``)
electrical      737 pins over the 0.75 ns slew limit at      Hold cells of bank 1's port 0 stood in
                the slow corner (worst 5.698 ns at bank 1    the read gap; a repair stage after
                ``din0[27]``), 21 over capacitance           routing (``222daaf``)
record          ``runs/signoff.csv`` has no row              Recorded with the final run
==============  ===========================================  ==========================================

With the tree nets renamed in a copy of the same database and the GDS
merged again, the checks that had stopped were run once more
(``--only rtl,structure,crossings,equiv,gatesim,power,ir,parasitics,lvs``
and then ``drc,lvs,crossings``). All passed but drc::

    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed      185.6 mW, tt_025C_1v80
    PASS  ir           2 of 2 items passed      VGND 0.376%, VPWR 0.315%
    PASS  lvs          10 of 10 items passed
    FAIL  drc          3 of 4 items passed
        fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at
        (663.40, 156.25) in zsw, (552.54, 330.35) in zsw

Both npc.2 markers lie between an ``and2_0`` and the cell abutting it,
so ``and2_0`` is now placed a site apart, as ``conb_1`` already was
(``06829f3``). Power is 185.6 mW on the bench's workload, of which the
banks take 103.9 mW at the kit's typical view.

The run shows the routed layout to be electrically and logically whole
once the two flow faults are mended. Its open items are the slew of the
write path into the banks, the clock tree's balance at the ports, and
the utilization of 37.3% against the specification's 48%.
