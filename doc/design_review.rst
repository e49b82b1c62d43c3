.. ----------------------------------------------------------------------
.. design_review.rst  Review findings of the ZSW plan and their covers
.. ----------------------------------------------------------------------

=====================================
ZSW segment writer: design review
=====================================

1 Result
========

The plan of the ZSW block was reviewed against its requirements before
design work began. The review worked concrete cases through the plan in
three readings, one each for ordinary operation (OP), limits, errors and
mode changes (LM), and budgets (BU), and reported only faults that it
could show with a failing case. The plan was then fixed. The finding
on the latency count is LT-1. CP-1 records a later change of plan, with
its reasoning.

Every finding is given in the next table. Sections named in it are those
of *ZSW segment writer: specification*, and the interface document is
*ZSW segment writer: interface*. A finding stays open until its cover
passes.

====  ==============================================  ========  ==============================================  ==============================
ID    Finding                                         Severity  Fix, or reason for none                         Cover
====  ==============================================  ========  ==============================================  ==============================
OP-1  A ready that only reaches a flip-flop cannot    Serious   rd_ready drives the load enable of the          open: bench run pending
      steer the output register by whether the                  stream's output register through a few gates,   (random rd_ready stalls, every
      current word was taken, so a word is lost or              within 5.78 ns (section 8.1).                   word once and in order)
      repeated at every change of rd_ready.

OP-2  With accepts every fourth cycle, a freeze of    Serious   A segment is delivered when its last word       open: bench run and pipeline
      descriptor updates during comparisons delays              leaves the bank. Comparison results are         model property pending
      "delivered" past an acknowledge sent in the               applied only to open or closed descriptors,
      cycle after the last word, so the acknowledge             with no freeze (section 3.2).
      is counted bad and the segment never freed.

OP-3  A channel that waits (D - P)/2 cycles for its   Serious   Spares and revocation are removed. A channel    open: message model property
      start decision accepts the revoke of its spare            claims an unheld bank in the cycle after its    and bench run pending
      bank, and its window then opens with no                   crossing flag is registered (section 3.1).
      segment.

OP-4  After one long window fills bank 0 and moves    Serious   Idle channels hold no bank, and any free        open: bench run and deadlock
      on, seven idle channels hold the other seven              segment in an unheld bank serves any claim.     and ownership properties of
      banks as spares, so the eighth channel finds                                                              both models pending
      none while 49 segments are free.

OP-5  A trigger whose window reaches forward past     Minor     A segment opens at its window's first pair,     open: bench run pending
      the newest open segment does not qualify a                with that pair's time as its start time. The    (accept at that latency and
      segment that opens later.                                 minimum trigger latency of D/2 + 3 cycles is    one cycle under it)
                                                                stated in the interface document, section 6.

CP-1  Change of plan. The plan opened a segment at    Change    The claim happens at the crossing, but the      open: bench run and message
      its bank claim. The design opens it at the                start time and the segment are taken when the   model property pending
      window's first pair.                                      window opens, so that continuations and later
                                                                windows in a held bank follow the same rule as
                                                                a first window. The claim still comes no later
                                                                than the opening.

LM-1  With the history gated by smp_valid, one        Serious   The history shifts every clock with a valid     open: bench run pending
      invalid clock stretches the latency past 23               bit per stage, each stage's data clock gated    (single-clock and long gaps,
      cycles, and a segment spanning a gap holds                by its predecessor's valid bit. A window ends   latency and every sample's
      samples whose times no longer follow from its             at its last valid pair, pre extension never     time)
      header.                                                   crosses an invalid pair, and the timestamp
                                                                counts time.

LM-2  With a synchronizer on hresetn, the first       Serious   hresetn drives the hclk registers directly,     open: bench run pending (write
      transfer after release meets a slave still in             released in step with hclk, with its recovery   in the first hclk cycle after
      reset while hreadyout is high, so a write                 and removal timed under the AHB-Lite input      hresetn rises, read back)
      completes OKAY and changes nothing.                       budget.

LM-3  A revoke that reaches a channel one cycle       Serious   No revocation. The holder table and the claim   open: message model ownership
      after it opened its window is accepted, and               arbiter are in one place beside the crossbar.   property and bench assertion
      the bank goes to a second channel, so two                                                                 pending (no bank takes words
      channels write one bank.                                                                                  from two channels)

LM-4  An acknowledge can race "delivered".            Minor     Same cause and fix as OP-2.                     open: as OP-2

LM-5  A second window two clocks after a short one    Minor     The ready segment is refreshed in the cycle     open: bench run pending (back-
      finds its bank's next segment not yet                     after each opening. Openings in one bank are    to-back windows on one
      refreshed while every other bank is held.                 at least two cycles apart, so every spacing of  channel, other banks held)
                                                                windows is served (section 3.1).

BU-1  With the packers in the south band that band    Serious   The floorplan is solved again with the packers  open: flow run pending
      ran at 80% density, and shrinking the core to             and header muxes at the foot of the spine, a    (density by region at first
      48% utilization made it 108%.                             150 um south band and a core of 1,600 x 2,034   placement, utilization script)
                                                                um (section 5).

BU-2  The rule that sets D for the placed count       Serious   Not taken. The requirements accept 16 to 48     open: cell counts at first
      nearest 35,000 cells pushes D to 48. The                  samples after trial synthesis and tie the       synthesis and placement, bench
      finding asked to hold D at 32.                            23-cycle bound to the planned depth, so the     latency figure at the chosen D
                                                                goal is 7 + D/2 cycles and the outline follows
                                                                from the measured area. The placed count set
                                                                D = 40 (specification, section 2.1).

BU-3  A crossbar output register at the foot and a    Serious   One stage only, the crossbar output registers   open: flow run (placed timing
      write register beside each bank made the write            beside each bank's port 0, with the packer-to-  of these paths) and bench
      path 24 cycles.                                           register path one cycle over up to 2.2 mm.      latency figure pending

BU-4  In a 60 um write gap with straps, 84 bus wires  Minor     An 80 um write gap with 116 met3 tracks, and    open: flow run pending
      and 20 returning address wires met about 77               no met4 strap across the gaps.                  (global-route congestion of
      free met3 tracks.                                                                                         the gaps)

BU-5  With the banks flush, the core width left no    Minor     The strips run in the 20 um die margins.        open: floorplan check pending
      room for the port 1 routing strips, and the               Utilization is cell_area_um2 over the core
      sign-off figure utilisation_pct counts the                less the banks, measured by the project's own
      banks.                                                    script.

LT-1  The first latency table, counted from the       Minor     The latency is counted from edge 0. The design  open: bench latency figure
      input register, was one cycle too long.                   uses 22 of the 23 cycles and keeps one spare.   pending
====  ==============================================  ========  ==============================================  ==============================
