.. =============================================================================
.. link_protocol.rst - link protocol and link partition
.. =============================================================================

=============================
Link protocol and partition
=============================

1. Design
=========

Each link partition (``scu_link``) serves three torus links, a send and a
receive direction each. The link side runs on ``clk_link`` (100 MHz) and the
port side on ``clk_core`` (140 MHz). A link carries one 64-bit word per packet
of five 16-bit beats, with an 8-bit header and a CRC-8. Errors are recovered by
go-back-N with cumulative acknowledgement and a resend timer.

Per link and direction a staging FIFO of ``STAGE_DEPTH`` entries (3) joins the
two clock domains. An entry holds one 128-bit transfer and its 2-bit mask. On
the send side a mover copies the words of each entry into the link's send
queue in the retransmit buffer, and the framer sends them and keeps them until
they are acknowledged. On the receive side the checker assembles and checks
packets, writes accepted words into the link's region of the receive buffer,
and hands the acknowledgement to the framer of the same link. A drain moves the
words from the receive buffer into the receive staging FIFO.

The retransmit buffer and the receive buffer are each one 256 x 64 two-port
SRAM on ``clk_link``. Link i owns addresses 64i to 64i+63 of each, and the
fourth region is unused. The three links share each buffer's write port and
read port in round robin. Each link is granted at least one access of each kind
in three link cycles and needs one in five at line rate, so the sharing never
costs line rate.

2. Packet format
================

2.1 Beats
---------

A packet is five beats on consecutive link cycles. The following table gives
the content of each beat.

====  ==================================  ============================
Beat  Bits 15:8                           Bits 7:0
====  ==================================  ============================
0     header ``{seq[3:0], ack[3:0]}``     data[63:56]
1     data[55:48]                         data[47:40]
2     data[39:32]                         data[31:24]
3     data[23:16]                         data[15:8]
4     data[7:0]                           CRC
====  ==================================  ============================

2.2 Header
----------

Sequence numbers count modulo 15 (0 to 14). The acknowledge field carries the
sequence number of the next word that the sender of the packet expects to
receive, so it acknowledges every word before it. The following table lists the
header classes.

======================  ==================  ====================================
Class                   Header              Data field
======================  ==================  ====================================
Data                    seq 0-14, ack 0-14  the word
Acknowledge-only        seq 15, ack 0-14    zero, ignored on receipt
Resynchronise request   seq 15, ack 15      bits 7:0 number, bit 8 = 0, rest 0
Resynchronise answer    seq 15, ack 15      bits 7:0 number, bit 8 = 1, rest 0
======================  ==================  ====================================

Because the acknowledge field holds the next expected sequence number, its
value after a restart is 0 and never frees a word, and an acknowledge-only
packet never carries ack 15. A header ``{15, 15}`` is therefore always a
resynchronise packet. A good packet with seq 0 to 14 and ack 15 breaks the
protocol and is discarded without effect.

2.3 CRC
-------

The CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of
0xFF, no reflection and no final inversion. It covers the 72 bits from beat 0
bit 15 to beat 4 bit 8 (header, then data bit 63 down to bit 0), shifted in
most significant bit first. The initial value makes an all-zero packet fail.

The following table gives packets as hex beats for a testbench to check
against.

===================================  ==================  ========================
Packet                               Data                Beats 0 to 4
===================================  ==================  ========================
Data, seq 3, ack 5                   0x0123456789ABCDEF  3501 2345 6789 ABCD EF03
Acknowledge-only, ack 0              0                   F000 0000 0000 0000 00A9
Resynchronise request, number 0      0                   FF00 0000 0000 0000 0000
Resynchronise answer, number 0       0x100               FF00 0000 0000 0001 0015
===================================  ==================  ========================

3. PHY beat signalling
======================

Every PHY port is registered inside the partition, on ``clk_link``. The
following table lists the ports of link i.

==============================  =========  ======================================
Port                            Direction  Function
==============================  =========  ======================================
``phy_tx_valid[i]``             out        high on each of the five beats
``phy_tx_sop[i]``               out        high on beat 0
``phy_tx_data[16i+15:16i]``     out        beat
``phy_rx_valid[i]``             in         high on each received beat
``phy_rx_sop[i]``               in         high on received beat 0
``phy_rx_data[16i+15:16i]``     in         received beat
==============================  =========  ======================================

The link is idle while valid is low, and ``phy_tx_sop`` and ``phy_tx_data`` are
then 0. A packet is complete on its fifth consecutive valid beat counted from a
beat with sop. A cycle without valid, or a new sop, before the fifth beat
discards the partial packet, and a new sop starts a new packet at once. A
discarded partial packet counts in no register. The framer sends packets back
to back, one every five link cycles, while it has something to send.

4. Normal operation
===================

4.1 Sending
-----------

The send mover takes the head entry of the send staging FIFO and writes its
words into the link's send queue, word 0 (``tx_data[63:0]``, mask bit 0) first
and then word 1 (``tx_data[127:64]``, mask bit 1). A word whose mask bit is 0 is
skipped, and an entry with mask 2'b00 is taken without a word. The queue is the
link's 64-entry region of the retransmit buffer, used as a circular buffer, and
the mover waits while it is full.

The framer sends the word at its send pointer with the sequence number of that
word, as long as fewer than 14 words are unacknowledged. The oldest 14 words
of the queue at most form the window. Each header carries the receive side's
current acknowledge. At each header slot the framer chooses in this order:

1. a resynchronise request or answer (section 5),
2. the word at the send pointer, which is a resend after the timer rewound it,
3. an acknowledge-only packet, when an acknowledgement is pending.

A word is read from the retransmit buffer ahead of its header slot. If it is
not ready in time, an acknowledge-only packet is sent instead when an
acknowledgement is pending, so that the acknowledge is never held up by a
read.

A received acknowledge value ``a`` frees ``(a - oldest) mod 15`` words, where
``oldest`` is the sequence number of the oldest unacknowledged word. The value
is taken only if that count is no more than the number of words sent since the
oldest one. That number counts every word sent before a rewind as well, so an
acknowledge may reach beyond a rewound send pointer, which then moves forward
to it. An acknowledge outside that range cannot occur in the protocol and is
ignored.

4.2 Resend timer
----------------

The resend timer counts link cycles while at least one sent word is
unacknowledged. It restarts when an acknowledge frees at least one word. When
it reaches ``RESEND_TIMEOUT`` (section 8) it expires: the framer rewinds its
send pointer to the oldest unacknowledged word, the timer restarts, and
``RESENDS`` counts one. Values of ``RESEND_TIMEOUT`` below 16 act as 16, which
keeps expiries far enough apart for the event crossing. The packet on the wire
at the moment of expiry is completed first.

The timeout must cover a full window and a round trip, 14 x 5 link cycles plus
twice the PHY latency plus the acknowledgement latency. The reset value of 200
covers the PHY latency of section 5.4 with room to spare.

4.3 Receiving
-------------

The checker assembles beats, computes the CRC as the beats arrive, and decides
on the cycle after the fifth beat. The following table gives the outcome for a
complete packet in normal operation.

====================================  =======================================  ===============
Packet                                Action                                   Counter
====================================  =======================================  ===============
bad CRC                               ignored                                  ``CRC_ERRORS``
data, seq = expected, room            word written, expected + 1, ack taken    ``RX_PACKETS``
data, seq = expected, region full     word dropped, ack taken                  ``FULL_DROPS``
data, seq != expected                 word dropped, ack taken, re-acknowledge  ``SEQ_DROPS``
acknowledge-only                      ack taken                                none
====================================  =======================================  ===============

Every good packet delivers its acknowledge field, whatever happens to its
word. A data packet whose sequence number is not the expected one is treated
as old. With 14 words in the window and 15 sequence numbers the checker cannot
tell an old packet from one that follows a lost packet, and both need the same
response, which is to drop the word and send the current acknowledge again. A
re-acknowledgement travels in the next header, or in an acknowledge-only packet
if the framer has nothing else to send.

The room test uses the link's 64-word region of the receive buffer. The drain
moves words from the region into the receive staging FIFO, two words of one
link per entry (mask 2'b11, the older word in ``rx_data[63:0]``). A word that
has waited 10 link cycles in the drain without a partner is sent alone with
mask 2'b01, and ``rx_data[127:64]`` is then undefined.

4.4 Acknowledgement
-------------------

An acknowledgement becomes pending when a word is accepted and when a good
data packet arrives with another sequence number. Every header carries the
receive side's current expected sequence number, and sending a data or
acknowledge-only header clears the pending flag unless a newer acknowledgement
reaches the framer in the same cycle. An idle framer sends an acknowledge-only packet on the cycle after the
acknowledgement reaches it.

5. Resynchronisation
====================

5.1 States
----------

Each link is in one of three states. The following table describes them.

==========  ==============================================  =========================
State       Sends                                           Leaves on
==========  ==============================================  =========================
RESYNC      requests with its own number, answers           an answer with its number
WAIT        answers, acknowledge-only packets, no data      any good data or
                                                            acknowledge-only packet
NORMAL      data, acknowledge-only packets                  a request (to WAIT)
==========  ==============================================  =========================

A link enters RESYNC after a link-domain reset, after a write of 1 to
``RESYNC`` in its CONTROL register, and when its staging FIFOs are reset from
the core side while it is in NORMAL. The link's 8-bit resynchronisation number
is 0 after a link-domain reset and increments at every other entry to RESYNC.
Requests carry it in data bits 7:0.

5.2 Rules
---------

The following rules apply in the order given.

1. On entry to RESYNC or WAIT the link restarts. Its send queue, its receive
   buffer region and the drain are emptied, both staging FIFOs of the link are
   held in reset, the next sequence number and the expected sequence number
   become 0, and any pending acknowledgement is cleared.
2. In RESYNC the framer sends a request at once and again at every expiry of a
   timer of ``RESEND_TIMEOUT`` cycles. Received good data and acknowledge-only
   packets are ignored and counted nowhere. Packets with a bad CRC are counted
   in ``CRC_ERRORS`` in every state, and only the quiet period of section 5.4
   counts nothing.
3. A request received in any state is answered with an answer that carries the
   request's number. In NORMAL the request first moves the link to WAIT, which
   restarts it.
4. In RESYNC an answer whose number equals the link's own number moves the link
   to NORMAL, or to WAIT if the link has itself answered a request since it
   entered RESYNC. Either way an acknowledge-only packet is sent. Answers with
   another number are ignored.
5. In WAIT the link sends no data. It sends its answer again, together with an
   acknowledge-only packet, at every expiry of the timer. The first good data
   or acknowledge-only packet moves it to NORMAL, where the packet is then
   handled as usual, and an acknowledge-only packet is sent.
6. In NORMAL an answer makes the framer send an acknowledge-only packet, and
   has no other effect.

A far end that is answered moves to NORMAL and may send data at once, and the
answering end holds back its own data in WAIT until it has heard a packet from
that far end. This is what keeps requests that were still in flight from
restarting the link a second time after traffic has begun.

5.3 Link up and the staging FIFOs
---------------------------------

``link_up[i]`` is high while both staging FIFOs of link i are out of reset and
the link is in NORMAL, synchronised to ``clk_core`` and registered at the
boundary. The FIFOs are held in reset from the restart until the link reaches
NORMAL, so every entry in them is discarded, and they accept nothing while the
link is down. A restart therefore always makes ``link_up`` fall, at both ends of
a link. When it falls the top ends the link's moves with a link-reset status,
each as soon as its outstanding reads or writes have returned, and it starts
again with ``STAGE_DEPTH`` send credits once it has risen and no read of the
link is outstanding.

A reset of ``clk_core`` alone clears the staging FIFOs. Each link that was in
NORMAL sees its FIFOs leave the ready state and restarts with a
resynchronisation, so that no word accepted before the reset reaches the top
after it.

5.4 Quiet period after a link-domain reset
------------------------------------------

After ``rst_link_n`` is released every link of the partition sends nothing and
ignores everything it receives for 64 link cycles, and only then sends its
first request. The resynchronisation number restarts at 0 after such a reset,
so an answer to an earlier request could otherwise carry the same number. The
PHY and cable latency is at most 24 link cycles each way, and the 64 cycles
cover two such latencies and the pipelines at both ends.

6. Core-side ports
==================

All core-side ports are registered at the boundary, inputs and outputs. The
following table lists them.

==================  =========  ==================================================
Port                Direction  Function
==================  =========  ==================================================
``tx_valid``        in         send transfer
``tx_link[1:0]``    in         link 0 to 2
``tx_mask[1:0]``    in         words present, bit 0 for ``tx_data[63:0]``
``tx_data[127:0]``  in         two words
``tx_credit[2:0]``  out        one pulse per entry that leaves a send FIFO
``rx_valid``        out        receive transfer
``rx_link[1:0]``    out        link 0 to 2
``rx_mask[1:0]``    out        2'b11 for two words, 2'b01 for one
``rx_data[127:0]``  out        one or two words
``rx_credit[2:0]``  in         one pulse per transfer the top can take
``link_up[2:0]``    out        link resynchronised and FIFOs ready
==================  =========  ==================================================

The top starts with ``STAGE_DEPTH`` send credits for a link each time its
``link_up`` rises, spends one per transfer, and regains one per
``tx_credit`` pulse. It ignores ``tx_credit`` while ``link_up`` is low. A
transfer for a link that is not up, or whose send FIFO is not ready, is
discarded. Transfers with ``tx_link`` = 3 are discarded.

The partition keeps a receive credit count per link, from 0 to
``RX_CREDIT_MAX`` (8). It counts up on each ``rx_credit`` pulse, is cleared
while the link is not up, and counts down on each transfer sent. The top must
never have more than ``RX_CREDIT_MAX`` credits outstanding for a link, and it
counts its outstanding credits from 0 each time ``link_up`` rises, because
pulses sent while the link is down are lost. One transfer at most is sent per
core cycle, from the receive FIFO of a link that has both a credit and an
entry, in round robin over the links.

7. Acknowledgement budget
=========================

The acknowledge latency is counted in link cycles from the cycle in which the
fifth beat of a received packet is at ``phy_rx_*`` to the cycle in which the
header beat that carries its acknowledge is at ``phy_tx_*``. The following
table gives the stages.

=====================================  ===========
Stage                                  Link cycles
=====================================  ===========
input register                         1
CRC check, acceptance, expected + 1    1
acknowledge handed to the framer       1
wait for the next header slot          0 to 4
output register                        1
total                                  4 to 8
=====================================  ===========

The specification's limit is 10 link cycles without contention. The worst case
of 8 arises when the framer has just formed a header as the acknowledgement
arrives. Contention here means resynchronise packets, which are sent only
outside NORMAL.

8. Register map
===============

The register port runs on ``clk_core``. ``reg_req`` is a one-cycle request with
``reg_write``, ``reg_addr`` and ``reg_wdata``, and ``reg_ack`` is a one-cycle
pulse exactly two core cycles after ``reg_req`` at the pins, with ``reg_rdata``
valid in the same cycle (0 for a write). Two writes of 1 to ``RESYNC`` of one
link must be at least four ``clk_link`` cycles apart.

Link i occupies word addresses 16i to 16i+8. Every other address reads 0 and
ignores writes. In the following table, which gives the registers of one link,
RC marks a counter that any write clears.

======  ==========  ======  ==========  ===================================================
Offset  Name        Access  Reset       Content
======  ==========  ======  ==========  ===================================================
0       CONTROL     RW      0x000000C8  [11:0] ``RESEND_TIMEOUT`` in link cycles,
                                        [16] ``RESYNC``, write 1 to start, reads 0
1       STATUS      RO      0           [0] link up, [1] resynchronisation in progress
2       TX_PACKETS  RC      0           data packets sent, resends included
3       RX_PACKETS  RC      0           data packets accepted
4       CRC_ERRORS  RC      0           complete packets with a bad CRC
5       SEQ_DROPS   RC      0           good data packets dropped for their sequence number
6       FULL_DROPS  RC      0           good data packets dropped for lack of room
7       RESENDS     RC      0           resend timer expiries in NORMAL
8       ACK_ONLY    RC      0           acknowledge-only packets sent
======  ==========  ======  ==========  ===================================================

The counters are 32 bits wide, count in ``clk_core`` and wrap. An event that
arrives in the cycle of a clear is lost. Each event is carried from the link
side as a pulse and shows in the counter within 5 core cycles. ``STATUS`` [1] is high while the
link is in RESYNC or WAIT or in the quiet period. ``RESEND_TIMEOUT`` reaches
the link side through a two-flop synchronizer, bit by bit, so it must only be
changed while the link is idle. The counters are cleared by ``rst_core_n`` and
not by ``rst_link_n``.

9. Model checking
=================

9.1 Models
----------

Two Murphi models are checked with rumur by ``make -C model``. The following
table gives their content and result.

======================  ==============================================  ====================
Model                   Content                                         Result
======================  ==============================================  ====================
``link_messages.m``     two ends, each with go-back-N send, receive,    see 9.2
                        full receive buffer, resend, request and
                        answer timers, resets, channels that lose or
                        corrupt packets
``link_pipeline.m``     one link's checker and framer cycle by cycle,   see 9.2
                        with expected sequence, framer acknowledge,
                        window pointers and read-ahead of the word
======================  ==============================================  ====================

The message model checks that words are delivered in order without loss or
duplication between resets, that no acknowledge frees an unsent or an
undelivered word, that no data is sent outside NORMAL, and, as a liveness
property, that from every state all offered words can still be delivered with
both ends in NORMAL. Every packet that a state does not expect is an error.
The pipeline model checks the acknowledgement bound of 8 cycles and the
specification's 10, that every header's acknowledge field is at least the
expected value of four cycles earlier, and the window bounds.

9.2 Results
-----------

Both models are checked with four threads and must finish within five
minutes. The following table gives the result of each run.

======================  ==========  =====  ========  ==============
Model                   States      Time   Errors    Liveness
======================  ==========  =====  ========  ==============
``link_messages.m``     11,349,437  251 s  none      holds
``link_pipeline.m``     1,277,772   137 s  none      not checked
======================  ==========  =====  ========  ==============

The pipeline model shows a worst acknowledge latency of exactly 8 link cycles,
since the same model with a bound of 7 fails.

9.3 Findings
------------

Each counterexample found during the work changed the protocol. The following
table lists them.

===  =======================================================  =========================================
No.  Counterexample                                           Change
===  =======================================================  =========================================
1    A link in WAIT received an answer that the far end had   Answers are ignored in WAIT.
     sent to an older request, which the model flagged as
     unexpected.
2    A far end reset twice. An answer to its first request    Requests carry a resynchronisation number
     arrived after the second and was taken as the answer,    and only an answer with the link's own
     so both ends left RESYNC with different states and an    number ends RESYNC.
     acknowledge freed an unsent word.
3    Both ends reset together and answered each other. A      An end that has answered a request goes
     request still in flight reached one end after it had     to WAIT, not NORMAL, when its own request
     begun to send, restarted it, and a later acknowledge     is answered, and WAIT sends
     freed an unsent word.                                    acknowledge-only packets.
4    In the pipeline model, clearing the pending flag on a    The pending flag stays set when a new
     header formed in the cycle the new acknowledge arrived   acknowledgement arrives in the cycle a
     lost the acknowledge on an idle framer.                  header is formed.
5    With an acknowledgement bound of 7 cycles the pipeline   The bound is 8 cycles.
     model fails, which shows the worst case.
===  =======================================================  =========================================

Findings 4 and 5 were found with a deliberately altered copy of the pipeline
model, and they show that its checks fail on a faulty design.

9.4 What the models leave out
-----------------------------

The message model is run with two words per direction, a send queue of two, a
receive buffer of one word, two packets in flight per direction and two resets,
starting either at power-up or in NORMAL at sequence number 14, so that the
sequence numbers wrap. It has no timing. The timers expire at any moment,
which covers every setting of ``RESEND_TIMEOUT``, but the quiet period of
section 5.4, which relies on a bounded PHY latency, is not modelled, and a
reset does not restart the resynchronisation number. The staging FIFOs and
the core side are not modelled.

The pipeline model has one link and a far end that sends well-formed beats with
gaps and restarts. It accepts at most four words, holds at most three words in
the send queue, and contains no resynchronisation. The read of the word ahead
of its header slot takes any number of cycles.

10. Cases for the top-level testbench
=====================================

Each case below comes from a finding of the models or from a rule above, and
the top-level testbench must cover it against a far-end model written from this
chapter. The following table lists them.

===  ============================================================  ===========================================
No.  Case                                                          Expected result
===  ============================================================  ===========================================
1    Stream on all links in both directions                        line rate, every header acknowledges within
                                                                   8 link cycles
2    Corrupt a data packet                                         ``CRC_ERRORS`` + 1, resend after the timeout,
                                                                   words in order
3    Corrupt the only acknowledge-only packet for a word           sender resends, receiver counts
                                                                   ``SEQ_DROPS`` and acknowledges again
4    Receive region full while both directions stream              ``FULL_DROPS`` counts, acknowledges still
                                                                   free the other direction's window
5    Data packet with an old sequence number                       ``SEQ_DROPS`` + 1, acknowledge-only packet
                                                                   with the current acknowledge
6    Partial packet cut by a gap, and one cut by a new sop         nothing counted, the next packet accepted
7    Reset the link domain in mid-traffic against a far end that   quiet period of 64 cycles, request number 0,
     is not reset                                                  far end answers and ends its moves,
                                                                   ``link_up`` falls and rises at both ends
8    Write ``RESYNC`` while traffic runs                           request with the next number, same result
                                                                   as case 7
9    Far end answers an older request after a second               the old answer is ignored, the link waits
     resynchronisation                                             for the matching number
10   Both ends start resynchronising together                      both reach NORMAL once, no second restart
11   Far end sends a second request after the answer and           answered again, no second restart, data
     before its first packet                                       starts after the far end's first packet
12   Reset the core domain alone in mid-traffic                    link restarts, no word from before the
                                                                   reset reaches the top
13   Odd-length block and a one-word global sum                    lone word with mask 2'b01 after 10 link
                                                                   cycles
14   One receive channel without a descriptor while the other      the other links keep line rate
     two links of the partition stream
15   Access in the first cycle after each reset ends               transfer discarded while ``link_up`` is low,
                                                                   register access answered
16   Acknowledge field 15 in a data packet                         packet ignored, nothing counted
===  ============================================================  ===========================================
