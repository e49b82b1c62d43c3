.. ----------------------------------------------------------------------
.. index.rst  Documents of the ZSW block
.. ----------------------------------------------------------------------

=====================================
ZSW segment writer: documents
=====================================

The ZSW block is the zero-suppressing segment writer of an eight-channel
waveform digitizer, built in sky130hd at 90 MHz with eight 512 x 32 SRAM
banks. Its documents are listed in the next table.

=========================================  =================================================================
Document                                   Content
=========================================  =================================================================
ZSW segment writer: specification          Units, pipeline, floorplan, clocks, power grid, timing budgets,
                                           test, the header-flag ECO and sign-off
ZSW segment writer: interface              Ports, registers and behaviour, fully enough to verify from
ZSW segment writer: design review          Findings of the plan's review, their fixes and covers
ZSW segment writer: integration notes      Pins, clocks, resets, budgets, scan, power and hand-off views
                                           for chip integration
=========================================  =================================================================
