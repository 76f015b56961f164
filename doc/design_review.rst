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

5. Findings of the floorplan review
===================================

The outline at RTL freeze (specification, section 7.1.2) and the clock trees
of section 10 were reviewed in the same way. The cases were worked on the
partition's placed and clock-tree databases at the new outline, with setup at
the slow corner and 5% OCV and hold at the fast corner, and on the routed
databases of the previous outline (R27, R28) where the top was needed.

The PHY outputs leave 2.9 ns after the top's ``clk_link`` pin against 4.70 ns,
from about 0.7 ns of trunk over the 1.59 mm to partition 0 or 3 (the routed
top took 0.55 ns over 1.25 mm), 1.99 ns of partition arc with the branch at
1.06 to 1.12 ns rather than the 0.7 ns of section 10.1, and 0.19 ns of output
buffer, and the PHY inputs meet setup with about 3.3 ns. The PHY boundary
meets hold, because the partition meets the hold of its PHY inputs at +0.12 ns
with delay cells of its own, so the south gap needs delay only for the trunk's
0.29 ns at the fast corner (about one delay cell per input), and the paths
from the receive registers (0.42 to 0.45 ns at the fast corner) into the main
tree (0.78 to 1.21 ns) were repaired with 682 hold buffers at the tree stage,
which raised the buffer channel from 56.5% to 66.0%. The side channel of 315.5
µm gives 657 tracks on each of Metal2 and Metal4 for about 240 nets at each
macro pair and 360 feedthrough buffers, and global route of this pass ended
without overflow. The pins fit at both levels, with the partition's 136
``tx_*``, 136 ``rx_*``, 76 register and 26 test pins at least 1.1 µm apart on
the north edge, 36 PHY pins of each link in 326 µm of the south edge, and the
top's 413 north pins at a 4.8 µm step. The longest hop of the strip is 2.1 mm
rather than the 1.7 mm of section 7.4, and the routed top's worst path from
the read data register to the ``tx_data`` port registers of partition 0 (+0.27
ns over 1.2 mm) keeps about +0.07 ns with the added 0.45 mm, while the port
register to the partition pin keeps 4.6 ns. The area and grid arithmetic of
section 7.1.2 is right, and after the tree stage the link region, whose rows
end at 144.9 µm under the 10.5 µm halo, is 37.8% full and the port region
55.4%.

The following table gives the three findings in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - The floorplan script counts the partition's rows from each scan
       netlist and rounds them to a group of five (18.9 µm). The frozen 433
       rows leave 2,559 µm² under the goal of 1,710,000 µm², less than one
       row (3,925 µm²). About 1,900 µm² more cell area in the scan netlist
       (0.4%, some 30 scan flops) gives 438 rows, a partition of
       1,727,067 µm² and a die of 4,247.2 x 2,283.1 µm (9,696,867 µm²), so
       both die-area goals fail. The strip may grow by two rows only.
     - serious
     - The outline is frozen as numbers (433 partition rows, 151 strip
       rows), and the floorplan check fails when a netlist moves utilization
       outside 56 ± 2% instead of moving the outline. The south gap goes
       back to 21.0 µm, because it holds only the trunk's hold delay now,
       which gives the top 89,191 µm² of margin.
     - floorplan check and utilization script of the RTL-freeze pass,
       die-area goals of sign-off (R35 for the partition; the top's goal is
       met by its floorplan, R33)
   * - 23
     - The 108 PHY registers are clocked 1.06 to 1.12 ns after the
       partition's ``clk_link`` pin at the slow corner, about 1.0 ns before
       the domain's mean of 2.065 ns. Sign-off's clocks check holds
       port-path registers within 500 ps of the mean unless they are listed
       as registers clocked apart for pin timing, and the partition's
       sign-off configuration lists none. Grouped by clock, as the port-skew
       script ran on this pass, the ``clk_link`` port registers spread by
       1.053 ns over 119 registers.
     - serious
     - The PHY registers are listed in the partition's sign-off
       configuration as registers clocked apart for pin timing
       (``[[timing.offset]]``), with the reason of the specification,
       section 10.1. The port-skew script groups the port registers by the
       interfaces of section 10.3, where the PHY registers of each link
       spread by 0.017 to 0.043 ns.
     - partition sign-off (clocks, R35) and port skew script of the
       RTL-freeze pass (R32)
   * - 24
     - The top's constraints still count the PHY beats from the mean
       ``clk_link`` arrival. With the partitions' views that is the pin, but
       flat timing finds the partitions' registers at about 2.8 ns (slow)
       and 1.2 ns (fast) from the top's pin, where the PHY registers are
       clocked at about 1.8 and 0.7 ns. Flat timing then reads the PHY
       inputs' setup 2.8 ns short (+0.5 ns instead of +3.3 ns) and passes a
       hold miss at a PHY input of up to 1.2 ns, such as a south gap without
       the trunk's 0.17 ns of hold delay.
     - minor
     - The top's constraints time the ``phy_*`` ports against ``clk_link``
       at its pin in both modes, as the partition's do (specification,
       section 2.3).
     - flat timing script of the RTL-freeze pass, which needs the routed
       top (not yet run)

6. Findings of the store-and-forward review
===========================================

The credit scheme of the store-and-forward routes (specification, section
5.3), as the send refill mend left it, was reviewed in the same way against
the specification's sections 3 to 6 and the SCU interface, sections 4.5, 6
and 7. The route loop of 6 to 8 core cycles, the two entries against 14
cycles a transfer (busy 3 cycles plain, 10 with ADD and up to 13 with four
ADD routes), the adder's 8 of 14 slots, the credit counts and a restart of
the send link were worked through without a fault. The following table gives
the findings. None of them comes from the send refill mend. Findings 26 and
27 were mended later, the others stand.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - A send channel streams on a route's send link at L = 12. Once the
       send queue is full, one credit returns every 14 cycles, and the
       channel, which asks for it, takes it (a route never takes the last
       credit of a requesting channel). The route gets a credit only in the
       channel's pauses, so it forwards almost nothing until the move ends,
       and its receive link drops packets once the region is full.
     - serious
     - None. Open: the last credit would have to alternate between the
       channel and the routes.
     - not covered
   * - 26
     - A route is disabled, or its RX_LINK changed, while its rx_credit is
       outstanding. The partition spends that credit later, and the
       transfer reaches the receive channel of the link, which may be idle
       (one word lost), or the route's full entries while another link's
       transfers wait behind it in the lane.
     - serious
     - Each link owns its entry of the write FIFO lane, and the lane's head
       moves among the entries whose taker is ready, so such a transfer waits
       whole in its entry until the route now on the link, or the link's next
       receive move, takes it (specification, section 6.3).
     - bench cases ``receive_after_route_disabled`` (restart run) and
       ``route_moved_over_left_credit`` (recovery run)
   * - 27
     - Nine send channels of one-word reads keep read data on the port bus
       in almost every cycle. Forwarded transfers wait for a cycle without
       read data, so every route falls far below line rate while they run.
     - serious
     - A forwarded transfer that waits for the bus lowers ``m_axi_rready``
       for one cycle, so it reaches the bus within two cycles
       (specification, section 5.3).
     - bench case ``route_beside_busy_reads`` (sum run) and an assertion
       in ``scu_sf``
   * - 28
     - Two routes share a send link whose queue is full. The lower-numbered
       route wins every returned credit, and the other forwards nothing.
     - minor
     - None. Open: round-robin between routes of one send link.
     - not covered
   * - 29
     - A route holds transfers for a send link that never comes back up. It
       keeps that link until its entries are empty, so neither disabling it
       nor changing TX_LINK frees it short of ``rst_core_n``.
     - minor
     - None. Open.
     - not covered
   * - 30
     - Routes at two neighbouring nodes send to each other. Words circulate
       for ever, and a send channel that feeds the cycle fills every buffer
       in it.
     - minor
     - The SCU interface, section 6.3, states that the routes of the machine
       must not form a cycle.
     - not covered
