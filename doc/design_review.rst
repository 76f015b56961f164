.. =============================================================================
.. design_review.rst - findings of the SCU plan review
.. =============================================================================

=================
SCU design review
=================

1. Review
=========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it step by step,
recomputed its budgets and reported only the faults that they could show with
a failing case. The plan was corrected for each finding before the
specification was written. Later changes to the architecture are reviewed in
the same way and added to the table.

2. Findings
===========

The following table gives the thirteen findings. A serious finding breaks
function, throughput or a target of the specification, and a minor one costs
margin only. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 128-bit transfer wrote two words, so a staging FIFO word pointer
       stepped by two codes (Gray 000 to 011). A sample taken during the
       change read 010, and the link side sent a stale word or the drain
       overwrote an unread one.
     - serious
     - An entry holds one 128-bit transfer, and each pointer moves by at most
       one entry per clock edge.
     - tests/stage_fifo at depths 2 to 5, clock-domain crossing check of
       sign-off
   * - 2
     - With one-word entries, 3 credits allowed one two-word read in flight.
       The loop stages were left out of the refill time, which is about 25
       core cycles, so a link reached 2 words per 25 cycles, 56% of line rate.
     - serious
     - Two-word entries, so 3 entries allow three reads in flight, 6 words per
       25 cycles (168% of line rate). The specification lists each stage of
       the loop.
     - ``+test=workload`` (``line_rate_pct``), ``+test=slow_memory``
   * - 3
     - The only acknowledge-only packet for sequence number 4 was corrupted.
       The sender resent 4, the receiver dropped it as old and sent nothing,
       and the resend timer of the sender expired again and again.
     - serious
     - A good packet with an old sequence number makes the framer send the
       current acknowledgement again.
     - model/link_messages.m, model/link_pipeline.m, ``+test=errors``
   * - 4
     - Both ends streamed, and the receive region of end A filled because its
       channel had no descriptor. A dropped the packets of B whole, with the
       acknowledgements for the words of A in them. The window of A filled and
       both links stopped with no error.
     - serious
     - A packet with a good CRC always delivers its acknowledgement field,
       even when its word is dropped.
     - model/link_messages.m, model/link_pipeline.m, ``+test=idle_rx``
   * - 5
     - The link domain of end A was reset while B had sequence numbers 10 to 1
       outstanding. The reset acknowledgement of A either freed five
       undelivered words at B or left both ends dropping the packets of the
       other.
     - serious
     - After a reset each end sends the resynchronize header ``{15, 15}``
       until it is answered, and both ends restart at 0. The peer ends its
       move with ``LINK_RESET``, and a reset acknowledgement frees nothing.
     - model/link_messages.m, ``+test=reset_link``
   * - 6
     - ``rst_link_n`` alone cleared the link-side pointer of a staging FIFO
       while the core side kept its pointer, so the core side saw more entries
       than the FIFO holds and returned extra credits. Clearing both sides lost
       the credits of the discarded entries, and ``tx_*`` had no way to refuse
       a transfer during the reset.
     - serious
     - Each staging FIFO is cleared whole by either reset. ``link_up`` gates
       both ports, channels end with ``LINK_RESET``, and credits are reloaded
       when the link comes up.
     - ``+test=reset_link``, ``+test=reset_core``, ``+test=reset_ring``,
       tests/stage_fifo
   * - 7
     - The last word of an odd block or a one-word global sum found no
       partner and waited for ever. Sending each word alone instead needed
       171% of the AXI write slots at line rate.
     - serious
     - The drain pairs two words of one link and sends a word alone after 10
       link cycles. The receive channel packs words into full beats in its
       holding register.
     - ``+test=blocks``, ``+test=sum``, ``+test=workload`` (receive line rate)
   * - 8
     - With registers on both sides of the boundary, the partition saw a
       registered ready fall two cycles late, and up to three transfers
       arrived for a link that had no address. A skid buffer for twelve links
       would have cost about 4,700 flops.
     - serious
     - The receive direction is credit-based like the send direction
       (``rx_credit``).
     - ``+test=idle_rx``
   * - 9
     - The descriptor memory filled the strip above partition 3 except for
       about 46 µm, too little for the port registers of that partition and
       six channel states at 56%.
     - serious
     - Only port registers sit above each partition, and the channel states
       join the scheduler in the centre.
     - density map of the first placed run of scu
   * - 10
     - About 2,500 cells of the top are scan flops of 63.5 µm², so the
       planned cell area at 16 µm² a cell was short and the strip needs about
       190 µm. Counting the south gap and the channels in the core area of the
       top gave 40% where 56% is required.
     - serious
     - The strip is sized from the cell area of the first synthesis, and the
       utilization of the top is taken over the strip.
     - area report of the first synthesis of scu, utilization script
   * - 11
     - A partition pitch of 815 µm is 10.78 strap pitches, so partitions 1 to
       3 sat up to 59 µm off the TopMetal1 straps. A 20 µm south gap put the
       free tracks of each partition 1.1 µm off those of the die.
     - serious
     - A pitch of 831.6 µm (11 strap pitches) and partition origins on the
       2.1 µm free-track period in y.
     - rule report, first placed run of scu
   * - 12
     - Rails repeat every 3.78 µm and free tracks every 2.1 µm. Two or three
       rails in five have no room for a TopVia1 landing on Metal5 clear of a
       free track, so their via stacks could not reach the grid without
       breaking the rule.
     - serious
     - Offset via stacks with a short Metal2 jog for those rails, and no strap
       below Metal5.
     - power grid check of sign-off, rule report
   * - 13
     - The Metal5 tracks of the platform script are at 0.48 µm against the
       0.42 µm of the technology LEF, so each free line blocked about 1.7
       router tracks, 39% of Metal5 instead of 20%.
     - minor
     - Routing tracks follow the pitches of the technology LEF.
     - rule report

3. Findings after the first placed runs
=======================================

The first synthesis and placement of both levels showed two faults in the
plan's sizes. The following table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The partition's cells take 494,110 µm² placed against the planned
       272,000 µm², and the top holds about 10,500 flops against 2,500. At
       56% the partition is 2,022 µm tall and the strip about 540 µm, so with
       the planned 831.6 µm pitch the die is about 3,340 x 2,600 µm, 1.3:1
       against the specification's 2:1.
     - serious
     - A partition pitch of 14 strap pitches (1,058.4 µm). From the routed
       areas the die at RTL freeze is 4,247.2 x 2,249.1 µm (1.89:1), since
       the strip came out at 571 µm (specification, section 7.1.2).
     - floorplan check and utilization script on the placed runs of both
       levels
   * - 15
     - The send refill loop of the RTL is L + 16 core cycles against the
       planned L + 13, so three staging entries hold line rate only up to a
       read latency of 26 cycles instead of 29.
     - serious
     - The partition frees a staging entry when the mover takes it and sends
       the credit from the freed-pointer register, three core cycles fewer.
     - +test=slow_memory

4. Findings of the second review
================================

A second review read the plan against the requirements and worked six more
cases through it. Each held for the plan as written, and the design as built
already handled all six. The specification and the interface were settled
where they had left the behaviour open (the write FIFO room of each link,
the credit reload after a link reset and the end of a send move with reads
outstanding), and each case has a directed check in the bench. The following
table gives them in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - A 5-word receive move was followed at once by the next move's words.
       Words 5 and 6 shared one transfer, but the top held an address for
       word 5 only, so granting the credit lost word 6 and withholding it hung
       the move. One-word strided blocks needed two write beats for the room
       of one.
     - serious
     - A transfer may bring one word past the end of a move. The holding
       register keeps it as the first word of the next move, and a write
       FIFO entry stays reserved until both words of its transfer are
       written.
     - ``+test=blocks`` (links 7, 8 and 10)
   * - 17
     - A reset end repeated its resynchronize request about ten times at 24
       link cycles of latency. Each repeat restarted the far end again, and
       a word sent as sequence 0 after the first restart was dropped as old
       after the second.
     - serious
     - Numbered request and answer packets. A request restarts a link only
       in NORMAL, repeats in WAIT are answered without a restart, and only
       the answer with the link's own number ends RESYNC.
     - model/link_messages.m, ``+test=reset_link`` (links 9 to 11, 24
       link cycles of latency)
   * - 18
     - After a far end's link reset, the peer ended only its send move. Its
       receive move went on counting, so the re-sent block was written at
       the wrong offset, and words of the ended send move stayed queued.
     - serious
     - A request restarts the link at both ends, so ``link_up`` falls at
       both ends and every move of the link ends with ``LINK_RESET``, with
       its queues and staging FIFOs emptied.
     - ``+test=reset_link`` (link 4)
   * - 19
     - A core reset alone cleared the staging FIFOs but told the far end
       nothing. Old words in the receive buffer filled the next move, and
       the retransmit buffer delivered words of the cancelled send move.
     - serious
     - A core reset makes every link that was up resynchronize, which
       empties its send queue and receive region at both ends.
     - ``+test=reset_core``
   * - 20
     - Reads of an ended send move were still outstanding when ``link_up``
       rose again about 100 cycles later. The credits were reloaded, the late
       data went out as the start of the new move, and more entries arrived
       than the staging FIFO holds.
     - serious
     - Read data of an ended move is discarded, and the credits are reloaded
       only while the link is up and no read of the link is outstanding.
     - ``+test=reset_link`` (reads held past the reset), assertions in
       ``scu_axi_read``
   * - 21
     - The plan gave the shared write FIFO no depth and no share per link.
       With 8 entries and all twelve receive moves armed, eight silent links
       held all the room and the other four never got a credit.
     - serious
     - Each receive link owns one write FIFO entry of its own and holds at
       most one credit or entry at a time.
     - ``+test=idle_rx`` (``silent_rx_line_rate_pct``), assertions in
       ``scu_dma_lane``
