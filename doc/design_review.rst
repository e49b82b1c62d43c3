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
its reasoning. OP-6, OP-7, LM-6 and LM-7 came from a later reading of
the plan and were each checked against the design with a directed test
or an assertion. LM-8 came from a probe of the register handshake with
random crossing delays, and LM-9 from a directed case of a window that
crosses as its channel's bank is released, both after the RTL freeze.

Every finding is given in the next table. Sections named in it are those
of *ZSW segment writer: specification*, and the interface document is
*ZSW segment writer: interface*. A finding stays open until its cover
passes.

====  ==============================================  ========  ==============================================  ==============================
ID    Finding                                         Severity  Fix, or reason for none                         Cover
====  ==============================================  ========  ==============================================  ==============================
OP-1  A ready that only reaches a flip-flop cannot    Serious   rd_ready drives the load enable of the          closed: bench run stalls
      steer the output register by whether the                  stream's output register through a few gates,   (rd_ready at 50, 90 and 20%,
      current word was taken, so a word is lost or              within 5.78 ns (section 8.1).                   every word once, in order,
      repeated at every change of rd_ready.                                                                     unchanged while stalled)

OP-2  With accepts every fourth cycle, a freeze of    Serious   A segment is delivered when its last word       closed: bench run acks
      descriptor updates during comparisons delays              leaves the bank. Comparison results are         (acknowledge in the first
      "delivered" past an acknowledge sent in the               applied only to open or closed descriptors,     cycle after the last word,
      cycle after the last word, so the acknowledge             with no freeze (section 3.2).                   accepts every fourth cycle);
      is counted bad and the segment never freed.                                                               pipeline model

OP-3  A channel that waits (D - P)/2 cycles for its   Serious   Spares and revocation are removed. A channel    closed: message model (bank
      start decision accepts the revoke of its spare            claims an unheld bank in the cycle after its    held by one channel); bench
      bank, and its window then opens with no                   crossing flag is registered (section 3.1).      run banks
      segment.

OP-4  After one long window fills bank 0 and moves    Serious   Idle channels hold no bank, and any free        closed: bench run banks (nine-
      on, seven idle channels hold the other seven              segment in an unheld bank serves any claim.     segment window, then every
      banks as spares, so the eighth channel finds                                                              channel crosses); both models,
      none while 49 segments are free.                                                                          no deadlock

OP-5  A trigger whose window reaches forward past     Minor     A segment opens at its window's first pair,     closed: bench run trigger
      the newest open segment does not qualify a                with that pair's time as its start time. The    (accept at D/2 + 3 qualifies,
      segment that opens later.                                 minimum trigger latency of D/2 + 3 cycles is    one cycle earlier does not)
                                                                stated in the interface document, section 6.

OP-6  The plan counted the minimum trigger latency    Minor     The latency is counted from each segment's own  closed: bench run trigger
      from a crossing, but a continuation has none              first pair, continuations included, which the   (continuation at S + 3 and one
      and opens only when the previous segment                  design already met. The interface document      cycle earlier; an accept
      fills, so an accept compared before it opens              states in section 6 that the experiment's       AFTER/2 + S + 3 cycles after T
      never qualifies it.                                       latency from T must be at least AFTER/2 + S +   reaches a continuation at T +
                                                                3 cycles.                                       AFTER, one cycle earlier only
                                                                                                                the first segment)

OP-7  A comparison made against a free descriptor's   Minor     The match register takes only descriptors that  closed: assertion in the
      old start time is applied after that                      are open or closed while compared, the update   segment manager in every bench
      descriptor has been opened again, so the new              applies it only if they still are, and opening  run, which fires in runs
      segment is qualified by a time it does not                clears the qualified bit (section 3.2).         windows, gaps and banks when
      have.                                                                                                     both masks are removed

CP-1  Change of plan. The plan opened a segment at    Change    The claim happens at the crossing, but the      closed: bench run trigger and
      its bank claim. The design opens it at the                start time and the segment are taken when the   the message model
      window's first pair.                                      window opens, so that continuations and later
                                                                windows in a held bank follow the same rule as
                                                                a first window. The claim still comes no later
                                                                than the opening.

LM-1  With the history gated by smp_valid, one        Serious   The history shifts every clock with a valid     closed: bench run gaps (single
      invalid clock stretches the latency past 23               bit per stage, each stage's data clock gated    and long smp_valid gaps,
      cycles, and a segment spanning a gap holds                by its predecessor's valid bit. A window ends   latency and every sample time)
      samples whose times no longer follow from its             at its last valid pair, pre extension never
      header.                                                   crosses an invalid pair, and the timestamp
                                                                counts time.

LM-2  With a synchronizer on hresetn, the first       Serious   hresetn drives the hclk registers directly,     closed: bench run resets
      transfer after release meets a slave still in             released in step with hclk, with its recovery   (write in the first hclk cycle
      reset while hreadyout is high, so a write                 and removal timed under the AHB-Lite input      after hresetn, read back)
      completes OKAY and changes nothing.                       budget.

LM-3  A revoke that reaches a channel one cycle       Serious   No revocation. The holder table and the claim   closed: crossbar assertion
      after it opened its window is accepted, and               arbiter are in one place beside the crossbar.   (one channel a bank), message
      the bank goes to a second channel, so two                                                                 model ownership
      channels write one bank.

LM-4  An acknowledge can race "delivered".            Minor     Same cause and fix as OP-2.                     closed: as OP-2

LM-5  A second window two clocks after a short one    Minor     The ready segment is refreshed in the cycle     closed: bench run banks (back-
      finds its bank's next segment not yet                     after each opening. Openings in one bank are    to-back windows with the other
      refreshed while every other bank is held.                 at least two cycles apart, so every spacing of  banks held)
                                                                windows is served (section 3.1).

LM-6  A reset of hclk alone clears the held address   Serious   The held address, write flag and data have no   closed: bench run resets
      and write flag while the clk side may be                  reset and are loaded only at the edge that      (hresetn at 50 points of a
      taking them, so a write cut by hresetn can                raises a request. The slave waits four hclk     write's request, first read
      land a mixed value in any register, and a                 edges after release, not two, so a cut          after release, read-back);
      transfer right after release can complete on              request's acknowledge has returned before the   assertion on the held fields
      the cut request's acknowledge.                            next request (section 6, interface section      in the registers
                                                                9.4).

LM-7  rst_n released through the synchronizer at any  Minor     rst_n must be released in step with clk within  closed: bench run resets
      time can move the first edge out of reset, and            5.5 ns of an edge, and its recovery and         (three release points, each
      with it time 0, by one cycle against the                  removal are timed. Time 0 is the pair taken at  followed by a window whose
      trigger source's count.                                   edge k + 2 (interface, sections 3.2 and 4.1).   start time counts from edge k
                                                                                                                + 2); constraints check

LM-8  A short reset of clk alone during back-to-      Serious   Once the slave has seen the clk domain in       closed: bench run resets
      back register transfers lets the clk side                 reset, it raises no request until it has seen   (400 short rst_n pulses
      take a request that the slave has already                 the domain ready at four hclk edges in a row,   against back-to-back
      ended with ERROR, and its acknowledge                     so such an acknowledge is seen, and has         transfers; the slave before
      completes the next transfer with the                      fallen, first (interface section 9.4,           the fix fails it)
      previous register's data.                                 commit 2f78548).

LM-9  A window that becomes pending in the cycle      Serious   A bank released at the last edge counts as      closed: bench run banks
      after its channel releases its bank cannot                available to the claims in that cycle, so the   (channel 0 crossing from 3
      claim that bank, which is still marked held               released bank can be claimed again at once      cycles before to 3 after its
      though no channel holds it. The window takes              (interface section 5.2, commit 4a681eb).        previous window's header
      the next unheld bank, or is dropped at P = S                                                              word 1 slot at P = S, banks
      while its own bank has free segments.                                                                     0 to 6 held; the arbiter
                                                                                                                before the fix fails it)

BU-1  With the packers in the south band that band    Serious   The floorplan is solved again with the packers  open: runs 1 to 4 and 9; 48%
      ran at 80% density, and shrinking the core to             and header muxes at the foot of the spine, a    not routed (specification 5.3)
      48% utilization made it 108%.                             150 um south band and a core of 1,600 x 2,034
                                                                um (section 5).

BU-2  The rule that sets D for the placed count       Serious   Not taken. The requirements accept 16 to 48     closed: placed counts at D =
      nearest 35,000 cells pushes D to 48. The                  samples after trial synthesis and tie the       32 and 40 (run 4), bench
      finding asked to hold D at 32.                            23-cycle bound to the planned depth, so the     latency 26 at D = 40
                                                                goal is 7 + D/2 cycles and the outline follows
                                                                from the measured area. The placed count set
                                                                D = 40 (specification, section 2.1).

BU-3  A crossbar output register at the foot and a    Serious   One stage only, the crossbar output registers   closed: bench latency D/2 + 6;
      write register beside each bank made the write            beside each bank's port 0, with the packer-to-  crossbar paths not among the
      path 24 cycles.                                           register path one cycle over up to 2.2 mm.      worst placed (run 4)

BU-4  In a 60 um write gap with straps, 84 bus wires  Minor     An 80 um write gap with 116 met3 tracks, and    closed: run 3 global route
      and 20 returning address wires met about 77               no met4 strap across the gaps.                  shows no overflow in the write
      free met3 tracks.                                                                                         gap

BU-5  With the banks flush, the core width left no    Minor     The strips run in the 20 um die margins.        closed: floorplan check
      room for the port 1 routing strips, and the               Utilization is cell_area_um2 over the core      reports utilization as defined
      sign-off figure utilisation_pct counts the                less the banks, measured by the project's own   (run 4)
      banks.                                                    script.

LT-1  The first latency table, counted from the       Minor     The latency is counted from edge 0. The design  closed: bench workload, write
      input register, was one cycle too long.                   uses 22 of the 23 cycles and keeps one spare.   latency 26 = D/2 + 6
====  ==============================================  ========  ==============================================  ==============================

2 Partitions on the frozen outline
==================================

Section 5.5 of the specification, which describes run 18c, was reviewed
in the same way after the trials of run 18, by a reader who was given
only the requirements and that section. The findings are given in the
next table, with run 18e, which took PT-1's fix, as their cover where a
run was needed.

====  ==============================================  ========  ==============================================  ==============================
ID    Finding                                         Severity  Fix, or reason for none                         Cover
====  ==============================================  ========  ==============================================  ==============================
PT-1  The bands' cut counts are several times what    Serious   Tried: the segment manager kept to the spine,   closed: run 18e. The south
      the data flow needs there: with the north                 the readout in the north band under its pins,   band's overflow fell by 44%
      region kept to the spine, the registers'                  the register file between channels 3 and 4,     and the north band's by 78%,
      read-back beside the channels and the                     and the crossbar's bank select in a hub over    and the middle band's rose
      crossbar's bank select at the spine, the                  the spine (run 18e). The conclusion is          2.7 times (14,709 gcell edges
      south, middle and north cuts would need 135,              restated with the trial's figures.              short in all, against 9,852)
      340 and 35 nets, so the overflow does not
      show a lack of height.

PT-2  Port 1's address bits 2 to 6 and select stand   Serious   The banks stand flush with the core, and        open: run 18c's global route
      on the banks' outer faces, which rows 0 and 3             those pins are reached through the 20.24 um     overflowed the west margin
      turn to the die edge, and the section gives               die margins (section 5.2). Section 5.5 now      beside bank 0 (630 over
      them no room.                                             says so, with the margins' overflow in 18c,     capacity, where the AHB-Lite
                                                                where the AHB-Lite pins crowd the same          pins crowd it), 18e 48. No
                                                                margin.                                         partition of run 18 is built

PT-3  The free tracks count met1 in bands that are    Minor     The cut table now gives met3 and met5 in the    closed: section 5.5
      52 to 63% full and leave out met5 over the                band and met5 over the next bank row, and
      bank rows, which the banks do not block.                  leaves met1 out.

PT-4  The read gap is given as 48 um and 45.76 um,    Minor     Both are given: 48 um planned and 45.76 um      closed: section 5.5
      and the space between its boxes does not                  once the rows are put on the router's grid,
      recompute.                                                with 10.56 um between the boxes inside the
                                                                banks' 4 um halos.

PT-5  The least width for turned banks leaves out     Minor     Restated with three 45.76 um channels: 1,844    closed: section 5.5
      the channels between the columns.                         um with the die margins, and 4.08 mm2 at an
                                                                aspect of 1.2.

PT-6  "25% of the die" cannot be the bands' area,     Minor     It is the router's count of gcells asked for    closed: section 5.5, run 18's
      which is 19%.                                             more than they hold, routes pushed over the     record (overflow by place)
                                                                banks included. The section now says so, and
                                                                the record gives the overflow by place.
====  ==============================================  ========  ==============================================  ==============================

3 The delivered partition
=========================

Section 5.6 of the specification, which describes the partition of
release 1.2, was reviewed by a reader who was given only the
requirements and a first draft of that section, and who worked its
sizes, densities and track counts through by hand. The findings are
given in the next table. Where the draft's figures were replaced, the
cover is the section as it now stands.

=====  ==============================================  ========  ==============================================  ==============================
ID     Finding                                         Severity  Fix, or reason for none                         Cover
=====  ==============================================  ========  ==============================================  ==============================
DP-1   The section does not say plainly that the die   Serious   The section now opens with both misses, the     closed: section 5.6; the
       area and utilization miss their targets, nor              frozen outline's area, the cell areas behind    misses stay open in the README
       give the figures behind 39.8% and 45.3%.                  both figures and the area beside the banks.     and signoff/pending

DP-2   The reasons given for the gap heights do not    Serious   The planned heights are given as whole rows     closed: section 5.6
       support them: a read gap grew from plan, the              chosen for about two thirds use of run 19's
       other shrank, and the cited cut was half used.            busiest cuts, and the difference from plan as
                                                                 the bank rows' move onto the router's grid.

DP-3   Nets counted by their pins exceed most gap and  Serious   The cut table now counts the nets whose global  closed: section 5.6, counted
       band tracks by 1.0 to 2.6 times, so the rule              routes cross each cut, by layer, against the    on run 21's route guides and
       cannot show whether the nets fit.                         tracks free of the power grid along the cut.    database
                                                                 The north band's west cut (115%) still asks
                                                                 more than those tracks, and the section says
                                                                 so.

DP-4   The spine beside rows 2 and 3 counts only the   Serious   Counted on the database: the straps take 48     closed: section 5.6 (636 free
       met4 straps, not their vias, and has about 637            met4 and their vias 77 met2 tracks, so 636 are  tracks, 97% used beside row 2)
       free tracks, not 713.                                     free, and the cut beside row 2 is 97% used.

DP-5   The met5 grid is not taken off the gap and      Minor     The free tracks of every cut are now counted    closed: section 5.6
       band tracks.                                              less the grid's straps, rails and vias.

DP-6   The north band's 178 tracks of run 20f and the  Minor     The 178 is no longer quoted. Every track count  closed: section 5.6
       table's counts follow different conventions.              in the table is one side of a cut, counted on
                                                                 run 21's database.

DP-7   The register boxes are too small for eight      Serious   Each box serves one bank. The table now says    closed: section 5.6
       32-bit captures.                                          so, with its size and its registers (32 read
                                                                 data registers, or the crossbar's 42 output
                                                                 registers and their clock gate).

DP-8   The foot's and the north region's areas cannot  Minor     The table names what is taken off each strip    open: the areas are the
       be recomputed from their strips.                          (the routing channel's foot and the banks'      floorplan's own figures on
                                                                 port 0 boxes). The rest is the boxes' snap to   snapped boxes, not derived in
                                                                 rows and sites.                                 full

DP-9   The section does not map the units to regions,  Minor     The region table now names each region's units  closed: section 5.6
       nor give the bank size.                                   and the ECO's header multiplexers in the foot,
                                                                 and the text gives the banks' size and
                                                                 orientations (section 5.1).

DP-10  The margins are not derived from what they      Minor     Each margin now has its contents: the west      closed: section 5.6
       hold, and the pins' edges are unclear.                    edge's pins and the port 1 wires in the west
                                                                 margin, the ring and the port 1 wires in the
                                                                 east one, and the ring and met2 pins in the
                                                                 south and north ones.

DP-11  The ECO area's width is ambiguous.              Minor     Its coordinates are given.                      closed: section 5.6

DP-12  "Channel" names both the input channels'        Minor     The spine's channel is now the routing channel  closed: section 5.6
       regions and the spine's routing channel,                  and the input channels' regions are channel
       "mouth" is not defined, and the channel's                 regions. A mouth is defined, and the break is
       break at the read gap is not explained.                   the repeater band across the read gap.
=====  ==============================================  ========  ==============================================  ==============================
