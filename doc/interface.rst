.. =============================================================================
.. interface.rst - SCU ports, registers and ordering rules
.. =============================================================================

=====================
SCU interface
=====================

1. Design
=========

The SCU moves 64-bit words between node memory and twelve torus links. Each
link has a send and a receive direction. Words leave memory through a 128-bit
AXI4 master, pass through the top's DMA channels and one of four link
partitions, and are sent as packets of five 16-bit beats. Received words take
the reverse path. A register ring at 25 MHz configures the block and reads its
status. This document gives everything that can be seen at the ports and
registers. The link protocol itself is given in the link protocol chapter of
the specification.

Links are numbered 0 to 11. Partition ``u_linkp`` (p = 0 to 3) serves links
3p to 3p+2, and its local link i is SCU link 3p+i.

2. Clocks and resets
====================

The three clocks are mutually asynchronous. The following table lists them.

=============  ========  =========  ====================================================
Port           Period    Edge       Logic
=============  ========  =========  ====================================================
``clk_core``   7.142 ns  north      DMA channels, AXI master, registers, partition ports
``clk_link``   10 ns     south      framers, checkers, buffers, PHY beats
``clk_ring``   40 ns     west       register ring node
=============  ========  =========  ====================================================

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer in its own clock, so logic leaves reset on the second
rising clock edge after the reset port rises. The following table gives what a
reset of one domain alone does.

================  ==========================================================================
Reset             Effect
================  ==========================================================================
``rst_core_n``    Clears every channel, register, route and the AXI master. Outstanding AXI
                  transactions are abandoned, so the memory side must be reset with it.
                  Clears every staging FIFO. Each link that was up starts a new
                  resynchronization with its far end, which empties its send queue and
                  receive region. ``link_up`` rises again when that is answered. A ring
                  request that the node holds when ``rst_core_n`` asserts is either dropped
                  without an answer, or made again after the reset and answered. Its access
                  may also have taken effect before the reset.
``rst_link_n``    Clears every link side (framers, checkers, queues, timers) and every staging
                  FIFO. ``link_up`` of every link falls. Each running channel ends its move
                  with ``LINK_RESET`` status. Each link then resynchronizes with its far end,
                  and ``link_up`` rises when that is answered.
``rst_ring_n``    Clears the ring side of the ring node. An access that had already crossed to
                  ``clk_core`` completes there (a write takes effect) but its response is not
                  sent.
================  ==========================================================================

No port accepts a transfer while the logic behind it is in reset:

* The AXI master drives every valid low, and ``m_axi_rready`` and
  ``m_axi_bready`` low, while ``clk_core`` logic is in reset.
* A partition discards a ``tx_*`` transfer for a link whose ``link_up`` is
  low, and offers no ``rx_*`` transfer for it.
* The ring node forwards a request unchanged and unanswered while
  ``clk_core`` logic is in reset. After ``rst_ring_n`` rises, a packet that
  enters at the first or second ring edge is neither answered nor forwarded,
  every packet from the third edge is forwarded, and SCU requests are taken
  from the fourth edge. After ``rst_core_n`` rises, a request that enters
  within three ring cycles after ``clk_core`` logic leaves reset may also be
  forwarded unanswered.
* PHY beats received while a link side is in reset are ignored, and
  ``phy_tx_valid`` is low.

3. Top-level ports
==================

Every output is driven from a register. Every input is registered before it is
used, except the clocks, the resets and the test ports.

3.1 AXI4 master
---------------

The AXI4 master (clock ``clk_core``) uses single-beat transactions only. The
following table lists its ports. Signals not listed (cache, protection, lock,
QoS, region, user) are not implemented and take the AXI4 default values at the
slave.

==================  =====  ========  ===================================================
Port                Dir    Width     Use
==================  =====  ========  ===================================================
``m_axi_arvalid``   out    1         read request
``m_axi_arready``   in     1
``m_axi_arid``      out    4         link number of the send channel (0 to 11)
``m_axi_araddr``    out    40        16-byte aligned beat address
``m_axi_arlen``     out    8         always 0 (one beat)
``m_axi_arsize``    out    3         always 4 (16 bytes)
``m_axi_arburst``   out    2         always 1 (INCR)
``m_axi_rvalid``    in     1
``m_axi_rready``    out    1         high out of reset, never low two cycles running
``m_axi_rid``       in     4
``m_axi_rdata``     in     128
``m_axi_rresp``     in     2         SLVERR or DECERR ends the move with ``AXI_ERROR``
``m_axi_rlast``     in     1         expected high on every beat
``m_axi_awvalid``   out    1         write request, issued with its data
``m_axi_awready``   in     1
``m_axi_awid``      out    4         link number of the receive channel (0 to 11)
``m_axi_awaddr``    out    40        16-byte aligned beat address
``m_axi_awlen``     out    8         always 0
``m_axi_awsize``    out    3         always 4
``m_axi_awburst``   out    2         always 1
``m_axi_wvalid``    out    1
``m_axi_wready``    in     1
``m_axi_wdata``     out    128
``m_axi_wstrb``     out    16        ``16'hffff``, ``16'h00ff`` or ``16'hff00``
``m_axi_wlast``     out    1         always high
``m_axi_bvalid``    in     1
``m_axi_bready``    out    1         held high out of reset
``m_axi_bid``       in     4
``m_axi_bresp``     in     2         SLVERR or DECERR ends the move with ``AXI_ERROR``
==================  =====  ========  ===================================================

A word at byte address A lies in the beat at ``A & ~15``, in ``rdata[63:0]``
when ``A[3]`` is 0 and in ``rdata[127:64]`` when it is 1. A send channel issues a
read only while it holds a staging credit for it, so read data is never
refused. A receive channel issues ``AWVALID`` and ``WVALID`` in the same cycle,
only once the beat's data is complete, so write data never waits. The memory
may accept the address and the data in different cycles. Each valid then stays
high until its own ready, and the next write is issued only after both have
been accepted. The master accepts read data and write responses of different
IDs in any order.

3.2 PHY beats
-------------

The PHY ports (clock ``clk_link``) carry link l in bit l of the one-bit
signals and in bits 16l+15 to 16l of the data. The beat format is given in the
link protocol chapter.

===================  =====  =====  ==================================================
Port                 Dir    Width  Use
===================  =====  =====  ==================================================
``phy_tx_valid``     out    12     high on each of the five beats of a packet
``phy_tx_sop``       out    12     high on beat 0
``phy_tx_data``      out    192    beat
``phy_rx_valid``     in     12     as for send
``phy_rx_sop``       in     12
``phy_rx_data``      in     192
===================  =====  =====  ==================================================

3.3 Register ring
-----------------

The register ring (clock ``clk_ring``) enters and leaves on the west edge. A
ring packet is one cycle wide. The following table lists the ports.

====================  =====  =====  ==============================================
Port                  Dir    Width  Use
====================  =====  =====  ==============================================
``ring_in_valid``     in     1      a packet is present
``ring_in_write``     in     1      1 for a write, 0 for a read
``ring_in_ack``       in     1      0 on a request, 1 on an answer
``ring_in_addr``      in     16     word address
``ring_in_data``      in     32     write data, or read data on an answer
``ring_out_*``        out           the same fields leaving the node
====================  =====  =====  ==============================================

The SCU owns the ring addresses with ``addr[15:13]`` equal to 0. A request
(valid 1, ack 0) for one of these addresses is taken off the ring. The node
performs the access in ``clk_core`` and then sends the answer on
``ring_out_*``: valid 1, ack 1, the request's write bit and address, and the
read data (a read) or the write data (a write). Ring cycles are counted from
the edge at which the node samples a packet on ``ring_in_*`` to the edge at
which the next node samples it on ``ring_out_*``. The answer leaves at most 8
ring cycles after the request entered. Every other packet, and every answer, is
forwarded unchanged two ring cycles after it entered. The ring carries one
request at a time. A request that arrives while the node still holds an earlier
one is forwarded unchanged and unanswered. The node is free again from the edge
at which its answer is put on ``ring_out_*``, so a request that enters at that
edge is taken.

3.4 Other ports
---------------

The following table lists the remaining ports.

=================  =====  =====  =====================================================
Port               Dir    Width  Use
=================  =====  =====  =====================================================
``irq``            out    1      level, ``clk_core``: any bit set in IRQ_STATUS and
                                 IRQ_ENABLE
``scan_en``        in     1      scan shift enable (shift mode only)
``test_mode``      in     1      1 in test: reset synchronizers bypassed, clock gates
                                 enabled
``scan_in``        in     69     chains 0 to 20 in the top, 21+12p to 32+12p in
                                 partition p
``scan_out``       out    69
=================  =====  =====  =====================================================

4. Register map
===============

Addresses are ring word addresses, and every register is 32 bits wide.
Unlisted addresses in the SCU's range read 0 and ignore writes. Reserved bits
read 0. RW registers reset to 0 unless stated.

4.1 Global registers
--------------------

==========  ===============  ====  ===================================================
Address     Name             Type  Fields
==========  ===============  ====  ===================================================
``0x0000``  ID               RO    ``32'h5343_5501``
``0x0001``  IRQ_STATUS       W1C   [23:0] channel c has ended a move
``0x0002``  IRQ_ENABLE       RW    [23:0]
``0x0003``  LINK_UP          RO    [11:0] ``link_up`` of each link
==========  ===============  ====  ===================================================

4.2 Store-and-forward routes
----------------------------

Route r (r = 0 to 3) has four registers at ``0x0010 + 4r``.

=============  ===============  ====  ================================================
Offset         Name             Type  Fields
=============  ===============  ====  ================================================
+0             SF_CONTROL       RW    [0] ENABLE, [1] ADD, [7:4] RX_LINK,
                                      [11:8] TX_LINK
+1             SF_OPERAND_LO    RW    operand bits 31:0
+2             SF_OPERAND_HI    RW    operand bits 63:32
+3             SF_COUNT         RO    words forwarded since enable; a write clears it
=============  ===============  ====  ================================================

4.3 DMA channels
----------------

Channel c (c = 0 to 23) has three registers at ``0x0100 + 8c``. Channels 0
to 11 send on link c, and channels 12 to 23 receive on link c-12.

=============  ===============  ====  ================================================
Offset         Name             Type  Fields
=============  ===============  ====  ================================================
+0             CH_CONTROL       RW    [6:0] DESC, first descriptor of the next move;
                                      [16] START, write 1 to start (reads 0)
+1             CH_STATUS        RO    [0] BUSY, [1] DONE, [2] LINK_RESET,
                                      [3] AXI_ERROR, [14:8] running descriptor,
                                      or the last one run once the move has ended
+2             CH_WORDS         RO    words moved in the current or last move
=============  ===============  ====  ================================================

A write with START = 1 to an idle channel clears DONE, LINK_RESET, AXI_ERROR
and CH_WORDS, sets BUSY and starts the move at descriptor DESC. A START to a
busy channel is ignored. A move ends with exactly one of DONE, LINK_RESET or
AXI_ERROR set, BUSY cleared and IRQ_STATUS bit c set. A move started while its
link is down waits until ``link_up`` rises. A send move counts a word as moved
when it enters the partition. A receive move counts it when its write
response has returned.

4.4 Descriptor memory
---------------------

The 256 x 64 descriptor memory is at ``0x0400`` to ``0x05FF``. Entry e is at
``0x0400 + 2e`` (bits 31:0) and ``0x0401 + 2e`` (bits 63:32). Its contents are
not reset.

4.5 Partition registers
-----------------------

Partition p's register port appears at ``0x1000 + 64p + a``, where a is the
partition's ``reg_addr``. Local link i has its registers at a = 16i + offset,
as the following table gives. Other addresses read 0 and ignore writes.

=============  ===============  ====  ================================================
Offset         Name             Type  Fields
=============  ===============  ====  ================================================
+0             CONTROL          RW    [11:0] RESEND_TIMEOUT in link cycles (reset
                                      200), [16] RESYNC, write 1 to resynchronize
                                      (reads 0)
+1             STATUS           RO    [0] LINK_UP, [1] resynchronization in progress
+2             TX_PACKETS       RC    data packets sent, resends included
+3             RX_PACKETS       RC    data packets accepted
+4             CRC_ERRORS       RC    complete packets with a bad CRC
+5             SEQ_DROPS        RC    good packets dropped for their sequence number
+6             FULL_DROPS       RC    good packets dropped for a full receive region
+7             RESENDS          RC    resend timer expiries in NORMAL
+8             ACK_ONLY         RC    acknowledge-only packets sent, confirmations
                                      of a resynchronization included
=============  ===============  ====  ================================================

RC counters are 32 bits, wrap, and are cleared by any write. An event in the
cycle of the clearing write is lost. RESEND_TIMEOUT must be changed only while
the link sends nothing, because it crosses to ``clk_link`` as a static value.
Values below 16 act as 16. Two RESYNC writes to one link must be at least
four ``clk_link`` cycles apart.

5. Descriptors
==============

Descriptor k (k = 0 to 127) occupies entries 2k and 2k+1. The following table
gives its fields.

=======  ========  =================================================================
Entry    Bits      Field
=======  ========  =================================================================
2k       39:0      BASE, byte address of the first word (bits 2:0 ignored)
2k       46:40     NEXT, the descriptor that follows when CHAIN is set
2k       47        CHAIN
2k+1     15:0      BLOCK_WORDS, words in each block
2k+1     31:16     BLOCKS, blocks in the move
2k+1     63:32     STRIDE, signed byte distance from one block's start to the next
=======  ========  =================================================================

Word w of block b lies at ``BASE + b * STRIDE + 8w`` (modulo 2^40), with bits
2:0 of BASE taken as 0 and bits 2:0 of that sum ignored. A descriptor with
BLOCK_WORDS or BLOCKS equal to 0 moves nothing. A channel reads both entries
of a descriptor when it starts it, and NEXT is read again only when the
descriptor ends. The move ends after the last descriptor of the chain.

6. Channel operation
====================

6.1 Send channel
----------------

A send channel reads its words in order, one beat per read. When a word
starts a beat (``A[3]`` = 0) and the next word of the same block is at A+8, one
read carries both (mask ``2'b11``). Otherwise the read carries one word (mask
``2'b01`` or ``2'b10``). Read data goes to the link's send staging FIFO as one
transfer with that mask, and the link sends word 0 of a transfer before word 1.
The channel holds ``STAGE_DEPTH`` staging credits when its link is up and no
read of the link is outstanding, uses one per read and regains one per
``tx_credit`` pulse. Read data that returns after the link went down belongs to
an ended move and is discarded. A move started after the link came up again
sends only its own words.

A read error ends the move with AXI_ERROR and drops the words of that read,
while the words of reads already issued are still sent, so the far end's move
can miss words. The link must be resynchronized (RESYNC) before its next
move.

6.2 Receive channel
-------------------

A receive channel takes the words that arrive on its link and writes them in
order at the move's addresses. A word that starts a beat waits in the
channel's holding register for the next word of its block, and the pair is
written with ``wstrb = 16'hffff``. A word at the end of a block, or one with
``A[3]`` = 1, is written alone with ``16'h00ff`` or ``16'hff00``. The channel
grants ``rx_credit`` only for room that it has in the write FIFO, where each
receive link owns one entry of its own, and only while its move has words left.
A transfer can carry one word more than the move needs. That word stays in the holding register and becomes the first word of
the channel's next move. Any fall of ``link_up`` discards it, whether from a
link reset at either end or from a core reset.

A write error ends the move with AXI_ERROR and discards the words that the
channel has taken from the link and not written, so the link's next move
starts at a later word. The link must be resynchronized (RESYNC) before that
move.

A link whose receive channel is idle and which no route takes gets no
credits. Its partition then keeps received words in the receive buffer until it
is full, after which packets are dropped (FULL_DROPS) but their acknowledges
still take effect. A credit granted to a route that is then disabled, or whose
RX_LINK changes, can still bring one transfer. That transfer waits in the top
and goes to whatever takes the link when it can: its words are the first that
the link's next move writes, ahead of those in the receive buffer, unless a
route takes the link first. A lone word that finds the holding register empty
is kept there as above.

6.3 Store-and-forward
---------------------

An enabled route takes every word that arrives on RX_LINK and sends it on
TX_LINK, unchanged or, with ADD set, as the IEEE 754 binary64 sum of the word
and the route's operand (round to nearest even, subnormals kept, any NaN result
given as ``64'h7ff8_0000_0000_0000``). Words keep their order, and each route
runs at line rate.

While TX_LINK is down, or its far end takes no words, the words wait in the
receive buffer of RX_LINK, and the other links of the partition run on.
Forwarded transfers and read data share the top's bus to the partitions. A
forwarded transfer that waits for the bus lowers ``m_axi_rready`` for one
core cycle, which frees the bus two cycles later, so routes keep line rate
while send channels read in every cycle. ``m_axi_rready`` is never low in two
consecutive cycles out of reset. Words
that the route holds when TX_LINK restarts are sent once it is up again. Of
the words on their way, a restart of TX_LINK loses only those already passed
to TX_LINK's partition, as on a send channel. SF_COUNT counts a word when the
route takes it from RX_LINK. The routes of the machine must not form a cycle,
because words in a cycle of routes never leave it.

7. Shared resources and ordering
================================

The following table gives the outcome wherever two requests can meet on one
address or resource.

=========================================  ============================================
Case                                       Outcome
=========================================  ============================================
Ring access and a channel's descriptor     The channel is served first. A ring access
fetch in one cycle                         is served within three core cycles, ahead
                                           of later fetches. A fetch and a ring write
                                           to one entry in one cycle give the fetch
                                           the old contents.
Descriptor written while its channel runs  BASE, BLOCK_WORDS, BLOCKS and STRIDE of
                                           the running descriptor are unaffected, and
                                           its NEXT and CHAIN are read again when it
                                           ends. A change to a later descriptor
                                           reaches the move only if it is made before
                                           the channel fetches that descriptor.
Two channels and the AXI ID space          Each send channel reads with ID = its link,
                                           each receive channel writes with ID = its
                                           link. Responses of one ID return in order,
                                           and different IDs may interleave freely.
Route and receive channel on one link      While a route is enabled on RX_LINK, every
                                           word goes to the route and the link's
                                           receive channel receives none.
Route and send channel on one link         Both share the link's staging credits. Their
                                           transfers interleave in an order that is
                                           free, and each keeps its own word order.
Two routes on one RX_LINK                  The lower-numbered route takes the words.
CH_CONTROL written while the channel runs  DESC is stored for the next START, and START
                                           is ignored.
Write to IRQ_STATUS as a move ends         A bit set by the ending move in the same
                                           cycle stays set.
Counter written as it counts               The write wins, and the count restarts at 0.
=========================================  ============================================

8. Partition ports
==================

Every partition port (level ``scu_link``) is registered inside the partition.
The following table lists them.

==================  =====  =====  ====================================================
Port                Dir    Width  Use
==================  =====  =====  ====================================================
``clk_core``        in     1
``clk_link``        in     1
``rst_core_n``      in     1
``rst_link_n``      in     1
``tx_valid``        in     1      one transfer to a send staging FIFO
``tx_link``         in     2      local link 0 to 2
``tx_mask``         in     2      bit j set: word j (``tx_data[64j+63:64j]``) present
``tx_data``         in     128
``tx_credit``       out    3      one-cycle pulse per entry that left a send FIFO
``rx_valid``        out    1      one transfer from a receive staging FIFO
``rx_link``         out    2
``rx_mask``         out    2      ``2'b11``, or ``2'b01`` for a lone word (upper
                                  half undefined)
``rx_data``         out    128
``rx_credit``       in     3      one-cycle pulse per transfer the top can take
``link_up``         out    3      link up and resynchronized, ``clk_core``
``reg_req``         in     1      one-cycle register request
``reg_write``       in     1
``reg_addr``        in     6
``reg_wdata``       in     32
``reg_ack``         out    1      pulse 2 ``clk_core`` cycles after ``reg_req``
``reg_rdata``       out    32     read data with ``reg_ack``
``phy_tx_valid``    out    3      as at the top, for the local links
``phy_tx_sop``      out    3
``phy_tx_data``     out    48
``phy_rx_valid``    in     3
``phy_rx_sop``      in     3
``phy_rx_data``     in     48
``scan_en``         in     1
``test_mode``       in     1
``scan_in``         in     12
``scan_out``        out    12
==================  =====  =====  ====================================================

The top holds ``STAGE_DEPTH`` send credits for a link each time its
``link_up`` rises, ignores ``tx_credit`` while ``link_up`` is low, and never
sends a transfer without a credit. The partition holds up to 8 receive credits
per link, counted from 0 at each rise of ``link_up``, and sends one receive
transfer per credit. It discards a send transfer for a link that is down or
whose ``tx_link`` is 3. In a received pair, word 0 is the older word.
