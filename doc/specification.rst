.. =============================================================================
.. specification.rst - SCU design, budgets, floorplan and verification
.. =============================================================================

=================
SCU specification
=================

1. Design
=========

The SCU is the torus serial communications unit of a lattice-simulation node
chip in IHP SG13G2. It moves 64-bit words between node memory and the twelve
torus neighbours of the node, two in each of six dimensions, over twelve send
and twelve receive links. A link carries one word per packet of five 16-bit
beats with an 8-bit header and a CRC-8, and recovers from errors by
acknowledgement and resend. A store-and-forward path with an FP64 adder serves
global sums. Ports, registers, descriptors and ordering rules are given in the
SCU interface document. The packet format and the protocol rules are given in
the link protocol chapter.

The block is built in two levels, which the following table lists. Partition p
serves links 3p to 3p+2.

=============  ============  =====================  ===============================================
Level          Module        Instances              Contents
=============  ============  =====================  ===============================================
partition      ``scu_link``  ``u_link0`` to         PHY registers, framers, checkers, retransmit
                             ``u_link3``, west to   and receive buffers, staging FIFOs, link
                             east                   registers
top            ``scu``       one                    24 DMA channels, descriptor memory, channel
                                                    scheduler, AXI4 master, store-and-forward
                                                    path, register ring node, four partitions
=============  ============  =====================  ===============================================

The main figures are given in the following table. Cell counts are planned
figures and are replaced by those of the first synthesis.

==============================  ==============================================
Figure                          Value
==============================  ==============================================
Core, link and ring clocks      140 MHz, 100 MHz, 25 MHz
Links                           12, each with a send and a receive direction
Line rate per link direction    20 M words/s (160 MB/s)
Standard cells                  about 81,000 (17,000 in each partition and
                                13,000 in the top)
SRAM macros                     17 (4 in each partition, 1 in the top)
Die                             4,247.2 x 2,245.3 µm as built (R47);
                                planned about 3,340 x 1,670 µm
==============================  ==============================================

2. Clocks and modes
===================

2.1 Clocks
----------

The three clocks are mutually asynchronous, and none is divided. Setup
uncertainty is 3% of the period, rounded up to the next 5 ps, and hold
uncertainty is 50 ps. The following table gives the clocks.

=============  =========  =========  ==================  =================  =======  =================
Clock          Frequency  Period     Setup uncertainty   Hold uncertainty   Enters   Logic
=============  =========  =========  ==================  =================  =======  =================
``clk_core``   140 MHz    7.142 ns   0.215 ns            0.05 ns            north    top, partitions
``clk_link``   100 MHz    10 ns      0.30 ns             0.05 ns            south    partitions
``clk_ring``   25 MHz     40 ns      1.20 ns             0.05 ns            west     top
=============  =========  =========  ==================  =================  =======  =================

Timing is signed off at the slow corner (1.08 V, 125 °C) with 5% OCV, and hold
also at the fast corner. Paths between two domains are bounded to 7.0 ns, less
than the shortest period, so that a pointer step reaches its synchronizer
before the next step is launched.

2.2 Modes
---------

The design has two modes, which the following table gives. In shift mode the
clocks take the uncertainties of ``clk_ring``.

========  ===========  =============  ===========================================
Mode      ``scan_en``  ``test_mode``  Clocks
========  ===========  =============  ===========================================
func      0            0              as in section 2.1
shift     1            1              all three at 40 ns (25 MHz)
========  ===========  =============  ===========================================

2.3 Port budgets
----------------

Input and output delays are taken against the clock of each interface. The
following table gives them for func mode. In shift mode all ports have 16 ns.

===================================  ===========  ======================
Ports                                Clock        Input and output delay
===================================  ===========  ======================
``m_axi_*`` (memory controller       clk_core     2.9 ns
adjacent)
``phy_*`` (PHYs at the die edge)     clk_link     5.0 ns
``ring_*``                           clk_ring     16 ns
``irq``, resets and test ports       clk_core     2.9 ns
===================================  ===========  ======================

The delays count from the mean clock arrival at the level's registers of
that clock, except those of the PHY beats, which count from the ``clk_link``
pin, because the PHY registers are clocked apart from the rest of the domain
(section 10.1).

A scan input or output takes the clock of its chain. Scan outputs are read
only in shift mode, and scan inputs are captured only with scan enable high,
so in func mode both are timed for hold alone. A
partition's ``clk_link`` chain ends 4.4 ns after its clock edge and about
3 mm from the top's east edge, which is more than a 5.0 ns budget leaves of
the period.

The cut of the scan inputs' setup check in func mode rests on the following
argument. A scan input drives only the ``SCD`` pin of its chain's first flop,
at either level, through buffers and the partition's port. The scan flop
(``sg13g2_sdfrbpq``) loads ``SCE ? SCD : D`` on the rising edge, and ``SCE``
of every scan flop is joined to ``scan_en``, which func mode holds at 0.
``SCD`` is therefore never loaded in func mode, and no setup miss at it can
change a register. Case analysis on ``scan_en`` does not remove the check by
itself, because the Liberty gives the setup and hold arcs of ``SCD`` no
condition on ``SCE``. The hold check stays, since it costs nothing. The
scan-chain check of the floorplan script (section 11) confirms that each scan
input reaches only ``SCD`` pins and that every ``SCE`` is on ``scan_en``.
Because of the cut, sign-off's crossings check reads the scan inputs as
asynchronous in func mode, and they are listed there with this reason.

3. Resets
=========

Each reset port is active low, asserted asynchronously and released through a
two-stage synchronizer (``scu_reset_sync``) in each level and clock domain that
uses it. In test mode the synchronizers are bypassed and the reset ports act
directly. The effect of a reset of one domain alone, as seen at the ports, is
given in the SCU interface, section 2. It follows from four rules inside the
design.

1. Each staging FIFO, and each pulse crossing of the link registers (counter
   events and RESYNC), is cleared by either reset (``scu_reset_either``). A
   side's own reset acts at once. The other domain's reset is caught at once
   and applied at the side's second or third clock edge, so that no register
   of a side changes between its own clock edges. A side clears its pointer
   or toggle only once it sees the other side in reset through a two-flop
   synchronizer, because the other side would otherwise sample a jump of
   several bits. It is released only after that clear, and not while the other
   side has caught a reset that it has not yet cleared, so that neither side
   runs before both are clear. A pulse crossing compares its third and fourth
   destination stages, so that a toggle moved by a reset of the source is
   never taken for an event before the destination takes that reset. Pulses
   must therefore be at least four destination cycles apart.
   The crossing in the ring node is a four-phase handshake whose two sides
   are reset apart. The ring side's request is cleared by ``rst_ring_n`` and
   the core side's answer by ``rst_core_n``. The ring side takes requests
   only while ``core_ready`` shows ``clk_core`` logic out of reset. This
   level passes through a two-flop synchronizer that ``rst_ring_n`` also
   clears, and the ring side drops a held request when it falls. A request
   rises only after the answer of the previous access has fallen, so a reset
   of one side cannot leave a level that the other side takes for a new
   request.
2. ``link_up`` of a link is high only while the link side is resynchronized
   with the far end and both staging FIFOs of the link are out of reset on both
   sides. It is synchronized into ``clk_core``. While it is low the partition
   discards ``tx_*`` transfers for the link, offers no ``rx_*`` transfer and
   clears the receive credits that it holds for the link.
3. A running channel whose ``link_up`` falls ends its move with
   ``LINK_RESET`` once its outstanding reads or writes have returned. Read
   data that returns for an ended move is discarded. The top reloads
   ``STAGE_DEPTH`` send credits for the link when ``link_up`` is high and no
   read of the link is outstanding, so that old data can never enter the
   staging FIFO of a new move, however late the memory returns it.
4. ``rst_core_n`` clears the staging FIFOs, and each link that was up then
   starts a new resynchronization, which empties its send queue and receive
   region. ``rst_link_n`` clears the link sides (framers, checkers, send
   queues and timers), after which each link resynchronizes as the link
   protocol chapter describes. In both cases words in flight are lost, and the
   channels that carried them end with ``LINK_RESET``. A request from the far
   end restarts a link in the same way, so its ``link_up`` falls and the moves
   at both ends of the link end together, with their queues and staging FIFOs
   emptied.

4. Link partition
=================

4.1 Structure
-------------

A partition serves three links. Its link side runs on ``clk_link`` and holds,
for each link, the PHY registers, the framer, the checker with its CRC, the
acknowledgement logic and the timers, together with the retransmit and receive
buffers that the three links share. Its port side runs on ``clk_core`` and
holds the port registers, the register port and the core side of the staging
FIFOs. A dual-clock staging FIFO for each link and direction, six in all,
joins the two sides. All partition ports are registered inside the partition.

4.2 Staging FIFOs
-----------------

An entry holds one 128-bit transfer with its 2-bit mask (130 bits). The depth
is the sizing parameter ``STAGE_DEPTH`` of ``scu_pkg``, 3 in this design, and
depths from 2 to 5 are accepted. Each pointer is a Johnson code of
``STAGE_DEPTH`` bits with 2 x ``STAGE_DEPTH`` states. A pointer moves by at
most one entry per clock edge, so one bit changes per step and the pointer
crosses through a two-flop synchronizer at any accepted depth. The FIFO is full
when the write pointer is the complement of the synchronized read pointer, and
empty when the read pointer equals the synchronized write pointer.

The write side counts freed entries with a pointer that follows the
synchronized read pointer by one step per cycle. In this way no pop is lost when
the read clock is the faster one, and each step gives one credit pulse. The
entries are not reset, and each entry register has a clock gate. The combined
reset of section 3 clears both pointers.

4.3 Send path
-------------

For each link the top writes transfers of one or two words into the send
staging FIFO, one transfer per staging credit. The link side pops an entry as
soon as the synchronized write pointer shows it, which frees the entry and
returns one ``tx_credit`` pulse. It then moves the words into the send queue of
the link in the retransmit buffer, word 0 first. The framer reads the queue,
builds the packet and keeps the word in the buffer until the word is
acknowledged. At most the oldest 14 entries of a send queue are
unacknowledged.

4.4 Receive path
----------------

The checker assembles the five beats of a packet, checks the CRC and the
sequence number, writes an accepted word into the region of its link in the
receive buffer and passes the acknowledgement to the framer of the same link.
A drain moves words from the regions into the receive staging FIFOs. It puts
two words of one link into an entry (mask ``2'b11``). A word that has no
partner after waiting 10 link cycles goes alone (mask ``2'b01``), which serves
the last word of an odd block and a one-word global sum. In a stream at line
rate the next word arrives 5 link cycles after the previous one, so the words
are paired. Pairing is needed for throughput, because twelve links sending
each word alone would need 240 M writes/s against the 140 M write slots/s of
the AXI master (171%).

The core side sends one ``rx_*`` transfer for each credit that it holds. Words
that have no credit wait in the receive buffer. When a region is full, further
packets are dropped and counted, and their acknowledgements still take effect.

4.5 Buffers
-----------

Each partition holds a retransmit buffer and a receive buffer of 256 x 64.
Each is a ``scu_sram_2p_256x64`` wrapper around two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros side by side in bits. Writes use
port A and reads port B, both on ``clk_link``. Link i owns entries 64i to
64i+63 of each buffer, and entries 192 to 255 are unused. The following table
gives their use.

=============  ===============================  ================================  ===================================
Buffer         Port A writes                    Port B reads                      Region of a link
=============  ===============================  ================================  ===================================
Retransmit     words moved from the send        framer, new words and resends     circular send queue, unacknowledged
               staging FIFO                                                       window of at most 14 entries
Receive        checker, accepted words          drain                             words waiting for the drain
=============  ===============================  ================================  ===================================

At line rate each port serves three links at one word per 5 link cycles each,
0.6 accesses per link cycle. Resends do not raise this figure, because a link
sends no faster than its line rate. The clock-to-output time of the macros is
about 5.3 ns at the slow corner, so read data is registered before any further
logic.

5. Top
======

5.1 DMA channels
----------------

The top holds 24 DMA channels, a send and a receive channel for each link,
which run the block-strided moves of the SCU interface, sections 5 and 6. The
descriptors are held in one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macro behind
the ``scu_sram_1p_256x64`` wrapper. The channels and the register ring share
its single port. A descriptor fetch by a channel takes precedence, but a
ring access that finds the port busy stops new fetch grants until it is
served, which takes at most three core cycles. Without that, four or more
channels that fetch back to back kept the port busy and left ring reads of
the memory unanswered. The
clock-to-output time of the macro is about 5.2 ns at the slow corner against
the 7.142 ns period, so its read data goes straight into a register placed
beside the macro.

5.2 Scheduler and AXI master
----------------------------

The AXI4 master has 128-bit data, 40-bit addresses and one ID per link in each
direction. The scheduler grants the read address channel to one send channel
per cycle, and the write address and data channels to one receive channel per
cycle, in round-robin order among the channels that are ready. Both grants are
registered, and the registered one-hot grant drives the address, ID and data
selects in the next cycle, so a channel is never granted in two consecutive
cycles. A send channel is ready only while it holds a staging credit, so read
data passes straight to the partition. ``m_axi_rready`` falls only to make
room for a forwarded transfer (section 5.3). A receive channel grants an
``rx_credit`` only for room that it holds in the write FIFO (section 6.3). It packs
words into full beats, keeping a single word in its holding register until the
partner arrives, and issues the write once the data of the beat is present, so
W beats do not wait. Words at block ends use half strobes.

5.3 Store-and-forward
---------------------

An enabled route takes the words received on one link and sends them on
another without passing through memory. With ADD set each word passes through
the IEEE 754 binary64 adder (``scu_fp64_add``, five pipeline stages) together
with the operand of the route. Each route owns two entries of one transfer
each, and room is never shared between routes.

The route grants an ``rx_credit`` on its receive link only for a free entry,
one transfer at a time, so every routed transfer finds an entry set aside for
it. The lane's head reads a registered flag of the route's free entry, so
that the lane's pop does not wait on the route's state. A credit granted to a
route that is then disabled, or whose RX_LINK changes, still brings a
transfer. It waits in its link's entry of the write FIFO (section 6.3) until
the link's present taker is ready, the route now on the link or the receive
channel's next move, and the other links of the partition never wait behind
it. The route takes a send credit of its send link for each transfer in its
entries, from the cycle after the take when one is spare, and holds no credit
while its entries are empty. An enabled route with nothing to forward thus
leaves every staging credit of its send link to that link's send channel.

While the send link is down the route grants no ``rx_credit``. While the far
end of the send link takes no words, the entries stay full and the route
grants none. In both cases the words wait in the receive region of the
receive link. Transfers that the route holds when its send link restarts stay
in its entries and leave with new credits once the link is up again. Only
transfers already handed to the partition can be lost.

Routes and the send channel of a link share the staging credits of that
link. A route never takes the last credit of a send channel that asks for
one, and a route that is disabled, or whose send link is changed, sends the
transfers it holds.

The adder takes one word per core cycle from the entries, round-robin between
routes and oldest first within a route, and writes each sum back into the
half it came from. Forwarded transfers share the bus to the partition ports
with read data, which has precedence. A forwarded transfer that finds read
data on the bus lowers ``m_axi_rready`` for one cycle, so the bus is free two
cycles later, and ``m_axi_rready`` is never low in two consecutive cycles. A
route thus keeps line rate while the send channels read in every cycle. The
following table gives the loop of a route in core
cycles, from the grant of an ``rx_credit`` to the next grant, with a
two-word transfer waiting in the receive staging FIFO.

=====  ==============================================  ===========
No.    Stage                                           Core cycles
=====  ==============================================  ===========
1      Credit to the transfer at the top (section      4
       6.3)
2      Lane entry and head                             1
3      Take into an entry                              1
4      Next ``rx_credit`` grant                        0 to 2
Total                                                  6 to 8
=====  ==============================================  ===========

An entry is busy from the take to the forward, about 4 core cycles plain and
11 with ADD, plus any wait for a send credit and up to two cycles for the bus.
At line rate a link delivers one two-word transfer per 14 core cycles, so the
credit loop and the two entries keep every route at line rate, 20 M words/s,
with ADD or without.
Four adding routes at line rate use 8 of every 14 adder slots (57%).

5.4 Register ring node
----------------------

The ring node samples ``ring_in_*`` on ``clk_ring`` and crosses a request for
an SCU address to ``clk_core`` by a request and acknowledge handshake. The core
side performs the access on the global and channel registers, on the
descriptor memory or on the ``reg_*`` port of a partition, and the answer
crosses back to the ring. The timing seen on the ring is given in the SCU
interface, section 3.3.

6. Throughput and credit loops
==============================

6.1 Line rate
-------------

A link sends one five-beat packet every 5 link cycles, so its line rate is
20 M words/s (160 MB/s) in each direction. Twelve links move 1.92 GB/s each
way. The AXI read and write data channels carry 16 bytes per core cycle, or
2.24 GB/s each, so the links use 85.7% of their slots when each beat carries
two words. In core cycles a link consumes one word per 7.0 cycles (50 ns).

6.2 Send refill loop
--------------------

The send direction of a link runs at line rate only while its staging credits
cover the time to refill an entry. The loop starts when a send channel spends a
credit on a read and ends when the returned credit allows its next read. The
following table lists its stages in core cycles. The RTL meets it. The
partition's rows 5 to 10 measure 7 to 9 core cycles from a transfer at its pins
to the credit at its pins (the loop test of the partition), and the bench's
slow-memory run at L = 29 measures 100% of line rate (run R07). A sweep of the
latency in a copy of the bench gave 99.5% at L = 30 and 97.0% at 31.

=====  =================================================  ==========  ===========
No.    Stage                                              Clock       Core cycles
=====  =================================================  ==========  ===========
1      AXI read request register                          clk_core    1
2      Memory latency, from the address at the pins to    memory      L
       the first data beat at the pins
3      Read data register                                 clk_core    1
4      Top-side partition port register                   clk_core    1
5      Partition input register                           clk_core    1
6      Staging FIFO write and write pointer               clk_core    1
7      Write-pointer synchronizer, two link cycles        clk_link    2.8
8      Link-side pop and move into the send queue, one    clk_link    1.4
       link cycle
9      Read-pointer synchronizer                          clk_core    1.8
10     Credit pulse, formed in the partition output       clk_core    1
       register
11     Read grant register, with the pulse counted at     clk_core    1
       the top's pins
12     Channel credit counter                             clk_core    0
Total                                                                 L + 13
=====  =================================================  ==========  ===========

The read pointer moves at most 30 ns (4.2 core cycles) after the write. The
first stage of the read-pointer synchronizer samples it by the fifth core edge
after the write, and the second stage by the sixth, so rows 7 to 9 take 6 core
cycles together and row 9 is 1.8 rather than 2. Two stages add no cycle. The
credit pulse is formed from the freed-entry pointer of section 4.2 and
registered directly as ``tx_credit``. The read arbiter counts a pulse that is
still at the top's pins as a credit, so its registered grant takes the place
of the top input register, and the read leaves at the following edge.

A link consumes one word per 7 core cycles, and each read brings two. With
``STAGE_DEPTH`` entries in a loop of T = L + 13 cycles the link runs at line
rate when 2 x ``STAGE_DEPTH`` / T >= 1/7, that is

    ``STAGE_DEPTH`` >= T / 14.

The workload memory model stands for the adjacent memory controller and
returns the first read beat L = 12 core cycles after the address. Then T = 25,
and ``STAGE_DEPTH`` must be at least 1.8, which 2 entries meet. With 3 entries
the condition holds up to T = 42, that is for L up to 29 core cycles, the
longest read latency at which line rate is specified. At L = 12, 3 entries
carry 6 words per 25 cycles against the 3.57 that the link consumes, a margin
of 68%.

Line rate is specified for moves whose reads carry two words. A read that
carries one word fills an entry with one word, and a move made only of such
reads reaches line rate when ``STAGE_DEPTH`` >= T / 7. With 3 entries at L = 12
it reaches 84% of line rate. This is the figure of one link. The read channel
issues one read per core cycle, so twelve links of one-word reads together
reach at most 7/12 of line rate.

6.3 Receive credit loop
-----------------------

The receive direction is credit-based in the same way, so neither side of the
boundary can be overrun. A credit reaches the transfer that uses it through
the credit output register of the top, the partition input register, the
partition output register, which carries the transfer sent for that credit,
and the top input register. This takes 4 core cycles when a word is waiting.
The room stays reserved until the last word of the transfer leaves the write
FIFO for the AXI write channel, about 7 cycles after the grant when memory does
not stall. At line rate a link delivers one two-word transfer per 14 core
cycles, so one credit in flight per link keeps pace.

The write FIFO is built as one lane for each partition, of three 129-bit
entries, and each receive link owns one entry. A link holds at most one credit
or one entry at a time, and room is never shared between links. The lane's
head, which the receive channels and routes read, stays on an entry while the
taker of its link is ready, and otherwise moves in turn to an entry whose
taker is ready. A transfer that its taker cannot take yet, such as one for a
route with both entries full or a pair for an idle receive channel, waits in
its own entry while the other links run on. A link whose far end is silent,
or whose route parks credits, can therefore never take room that another link
needs. The twelve entries and their credit counters take
about 1,600 flops of the top. A credit covers one transfer of up to two words.
The entry is freed only when both words have been written, so a pair that needs
two write beats (a block end or ``A[3]`` = 1 between its words) keeps its room
for the second beat. A receive channel asks for a credit only while the words
left in its move exceed the word in its holding register plus two for each
credit out. A transfer can thus bring at most one word past the end of a move,
which the holding register keeps as the first word of the next move.

Longer write stalls are taken up by the receive buffer. A 64-word region holds
448 core cycles of the words of a link at line rate, and the drain catches up
with the 0.4 accesses per link cycle that port B has to spare.

The receive staging FIFO does not limit the rate. From a write by the drain to
the drain seeing the entry free again takes about 5 link cycles (the write, two
core cycles of synchronizer, the pop and two link cycles of synchronizer),
against the 10 link cycles in which a link fills a two-word entry.

6.4 Acknowledgement return
--------------------------

The acknowledgement of a received packet must leave on the reverse link within
the specification's 10 link cycles of the last beat of the packet. The
following table gives the budget, in link cycles from the last beat at the
input pins to the header beat at the output pins. The rules that decide the
acknowledgement are given in the link protocol chapter.

=====  ===============================================  ===========
No.    Stage                                            Link cycles
=====  ===============================================  ===========
1      Input register                                   1
2      CRC check and acceptance                         1
3      Acknowledgement to the framer of the link        1
4      Wait for the next packet start                   0 to 4
5      Output register                                  1
Total  worst case                                       8
=====  ===============================================  ===========

A streaming framer starts a packet every 5 link cycles, so an acknowledgement
that just misses a start waits 4 cycles. An idle framer sends an
acknowledge-only packet at once. The worst case uses 8 of the 10 cycles, which
leaves two cycles of margin.

With 14 packets in flight a link sends for 70 link cycles before it needs an
acknowledgement. Let d be the PHY and cable latency in link cycles each way.
Counted from the first beat of a packet, its last beat leaves after 4 cycles
and reaches the far end after d more. The acknowledgement leaves within 8
cycles and arrives after d more, and the last beat of the packet that carries
it follows 4 cycles later. The checker and the framer then need 3 cycles to
free the window and 2 more to put the first beat of the next packet on the
pins. Streaming continues when 21 + 2d <= 70, that is for d up to 24 link
cycles.

7. Floorplan
============

7.1 Outline
-----------

The partitions sit in a row along the south edge and the logic of the top in a
strip along the north edge, with PHY beats south, AXI4 north and the register
ring west. Utilization is the standard-cell area (fill and decap excluded)
plus the macro area, over the core area, measured on the routed database. At
the top the partitions and their outlines are left out of both, and the
utilization is taken over the strip. Both levels are sized to the
specification's 56%. The following table gives the planned sizes, which are
replaced by the cell areas of the first synthesis.

============  ==================================  ====================================  ============  ==========================
Level         Cell area                           Macros                                Macro area    Core at 56%
============  ==================================  ====================================  ============  ==========================
``scu_link``  272,000 µm² (17,000 cells at        4 x 2P 256x32, 702.83 x 136.97 µm     385,066 µm²   1.17 mm², 811.6 x 1,445 µm
              16 µm²)
``scu``       254,000 µm² (2,500 scan flops at    1 x 1P 256x64, 784.48 x 118.78 µm     93,180 µm²    0.62 mm², strip of
              63.5 µm², 10,500 cells at 9 µm²)                                                        3,340 x 190 µm
============  ==================================  ====================================  ============  ==========================

The core of a partition is (272,000 + 385,066) / 0.56 = 1.17 mm², which at a
width of 811.6 µm is 1,445 µm tall. That of the top is (254,000 + 93,180) /
0.56 = 0.62 mm², which over the die width is a strip of 186 µm, taken as
190 µm. The 9 µm² is the mean of the common two- and three-input gates. The
staging FIFOs alone hold 2,340 flops, about 149,000 µm² as scan flops, so the
cell area of the partition is the figure most likely to grow.

The four partitions span 3 x 831.6 + 811.6 = 3,306.4 µm, and margins of
16.8 µm make the die about 3,340 µm wide. Its height is the 21.0 µm south gap,
the 1,445 µm partitions, the 190 µm strip and about 14 µm of margin, about
1,670 µm, so the outline is 2.0:1.

7.1.1 Sizes after the first synthesis and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis and placement of each level replace the planned sizes, as
the following table gives. Cells are counted without buffers and ties, as the
sign-off's size check counts them.

=============  =================  ===============  ====================  =======================
Level          Cells, planned     Cells, measured  Cell area             Outline now
=============  =================  ===============  ====================  =======================
``scu_link``   17,000             17,750           492,983 µm² placed    811.6 x 2,022.3 µm
``scu``        13,000             35,164           0.91 mm² synthesized  strip of about 540 µm
=============  =================  ===============  ====================  =======================

``STAGE_DEPTH`` is 3. At the first synthesis the partition came to 17,210
cells at depth 3 and 18,162 at depth 4 (each entry adds 816 flops), so depth 3
was the nearest to 17,000. The pipelining of the long paths and the mover's
two-word register (section 6.2) have since added about 540 cells, and the
partition now synthesizes to 17,750 cells at depth 3 and 16,464 at depth 2.
Depth 3 is kept, because at depth 2 the send refill loop covers a read latency
of only about 15 core cycles, and line rate would then rest on the 12-cycle
memory model with no margin. Scan replacement adds about a sixth to the partition's cell area and
placement repair another 7%, so the partition's core is sized from the scan
netlist with 7% for repair and 4% for the clock tree, which gives a height of
2,022.3 µm (533 rows) and 54.4% placed.

The top holds about 10,500 flops where the plan assumed 2,500. About 8,000 of
them are set by the interface: the channels' walk state, the word counters,
the receive holding words, the port registers and the write lanes. At 56% its
strip is about 540 µm tall rather than 190 µm.

With the partitions 811.6 µm wide, the die becomes about 3,340 x 2,600 µm,
1.3:1 against the specification's 2:1. Wider partitions restore the ratio.
The following table gives the die for partition pitches of whole strap
pitches, with the partition and strip areas above.

=============  ===============  ==================  ===========  =============  ======
Strap pitches  Partition pitch  Partition (w x h)   Strip        Die            Ratio
=============  ===============  ==================  ===========  =============  ======
11             831.6 µm         811.6 x 2,022 µm    542 µm       3,340 x 2,599  1.29
13             982.8 µm         962.8 x 1,705 µm    458 µm       3,945 x 2,198  1.79
14             1,058.4 µm       1,038.4 x 1,581 µm  425 µm       4,247 x 2,041  2.08
=============  ===============  ==================  ===========  =============  ======

7.1.2 Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen after the first pass that routed both levels, and the
outline is set from that pass's routed databases. A later change to the RTL
needs a reason from a report, a review or a failing test. Cell area is counted without fill, as in
section 7.1, and the core of each level is sized to 56% with the partition's
width at a whole number of TopMetal1 strap pitches. The following table gives
the routed areas and the outline that they set.

==========================  ======================  ======================
Figure                      ``scu_link``            ``scu`` strip
==========================  ======================  ======================
Cell area, routed           560,893 µm²             1,246,007 µm²
Macro area                  385,066 µm²             93,180 µm²
Core at 56%                 1,689,213 µm²           2,391,404 µm²
==========================  ======================  ======================

At a partition pitch of 14 strap pitches (1,058.4 µm) the partition is
1,038.4 µm wide. Its rows are counted from the cell area of the scan netlist
with the 17.3% that the routed pass added, and rounded to the nearest count
that keeps the die height on the 2.1 µm free-track period (rows and margins
in groups of five). That gives 433 rows of cells and a die of 435 rows,
1,644.3 µm, at 56.2% on the routed pass's cell area. The four partitions and
the margins of 16.8 µm make the die 4,247.2 µm wide, so the strip is
4,213.6 µm wide. Its rows are counted in the same way from the top's scan
netlist (section 7.4). With the 21.0 µm south gap and the clearance above the
partitions' north pins the die is 4,247.2 x 2,245.3 µm. The following table
compares the frozen outline with the outline of the routed pass.

==========================  ======================  ======================
Figure                      Routed pass             RTL freeze
==========================  ======================  ======================
Partition pitch             831.6 µm                1,058.4 µm
Partition (w x h)           811.6 x 2,022.3 µm      1,038.4 x 1,644.3 µm
Partition die area          1.67 mm²                1.707 mm²
Partition utilization       57.5%                   56%
Strip (w x h)               3,306.4 x 722.0 µm      4,213.6 x 570.8 µm
Die (w x h)                 3,340.0 x 2,827.4 µm    4,247.2 x 2,245.3 µm
Die area                    9.44 mm²                9.54 mm²
Aspect ratio                1.18:1                  1.89:1
==========================  ======================  ======================

The die areas stay within the goals of the sign-off limits, 1.71 mm² for the
partition and 9.65 mm² for the top. The wider partition widens the east side
channel of each partition from about 100 µm to about 316 µm (section 7.3).

7.2 Partition pitch and grids
-----------------------------

The partitions are placed at a pitch of 1,058.4 µm, which is 14 TopMetal1
strap pitches of 75.6 µm, so the straps of all four partitions lie on the
strap grid of the top. Partition origins lie on that grid in x. The pitch
leaves a plain channel of 20 µm between partitions, within the
specification's 25 µm. The pitch is also 2,205 pitches of the vertical
routing layers (Metal2 and Metal4, 0.48 µm), so every partition's north-edge
pins lie on the vertical tracks of the top.

Metal5 runs horizontally, so the free Metal5 tracks (section 8) constrain only
the partition origins in y. The origins are at y = 21.0 µm, ten periods of
2.1 µm, so the free tracks counted from the origin of a partition continue
those of the die. The south gap holds the PHY pins and port buffers, the
``clk_link`` trunk, the ``rst_link_n`` net and the hold delay of the PHY
inputs (section 10). The routed pass needed 42.0 µm for about 1,100 hold
delay cells on the PHY inputs; with the PHY registers on their own branch
the top's trunk insertion alone is left to them, and 21.0 µm routes without
overflow (R33).

7.3 Partition
-------------

The partition is built in bands, which the following table lists from south to
north. The macros are flush with the west edge, and each macro's lower edge
lies on the 2.1 µm period. Signal pins of the 2P macro lie on one long edge,
which faces south in orientation R0 and north in MX.

========================  ==============  ==================================================
Band                      Height          Contents
========================  ==============  ==================================================
Link region               about 150 µm    PHY registers and their clock branch, framers,
                                          checkers, CRC, acknowledgement logic, timers
Retransmit bits 31:0      136.97 µm       R0, pins face the link region
Receive bits 31:0         136.97 µm       MX, pins face north
Buffer channel            about 120 µm    receive buffer ports
Receive bits 63:32        136.97 µm       R0, pins face south
Retransmit bits 63:32     136.97 µm       MX, pins face north
Port region               about 790 µm    128-bit port registers, staging FIFOs, register
                                          port
========================  ==============  ==================================================

The routed pass held 68,500 µm² of cells in its link region of 250 x 811.6 µm
(34%) and 445,000 µm² in its port region (50%). At the new width the link
region is cut to 150 µm (44% on the same cells), which leaves the port region
about 790 µm (54%).

East of the macros 1,038.4 - 9.6 - 702.83 = 326 µm remain, which leave a side
channel of about 316 µm after the halo. It carries every signal between the
link and port regions, and a soft blockage keeps logic out of it. The macros
and their Metal5 straps block all routing over them, so a net whose pins lie
on both sides of a macro pair must run through the channel, on Metal2 and
Metal4, which offer about 1,300 vertical tracks there. The routed pass had
244 and 234 nets across the lower and the upper macro pair. The global router
gives a net far from the channel a straight route over the macros and does
not move it, so the placement stage puts a buffer in the channel on each
signal net that passes a macro pair. Clock nets are left out, because the
tree builder starts a tree of its own at each such buffer: in the routed pass
three of them stacked three trees on ``clk_link`` (R18). PHY pins are on the
south edge, grouped by link, and the core-side pins on the north edge.

7.4 Top strip
-------------

Above each partition the strip holds only the port registers of that
partition. The channel states, the scheduler, the AXI master and the
store-and-forward path sit in the centre, under the AXI pins, which are centred
on the north edge over partitions 1 and 2. The read and write data channels
lie in the middle of that row, where the 128-bit paths to the four
partitions start, and the address channels at its east end. Both DMA
walkers therefore sit between their address pins and the descriptor
memory, which loads every field of theirs. With the address channels in
the middle of the row and at its west end, the walkers' fields were spread
over 3 mm of the strip and one column of it carried 2,225 nets against
about 2,075 horizontal tracks (R64). The descriptor memory sits at the
north-east corner above partition 3 with its pins facing south, over a band of
about 475 µm of the 597.2 µm strip that holds the port registers of partition
3 and the interface of the memory. The ring node and the global registers sit
at the west end by the ring pins. The 128-bit paths are registered at the AXI
side and at each partition port, so the longest hop runs from the centre to
the far end of partition 0 or 3, about 2.1 mm on the frozen outline.

Horizontal tracks are the strip's scarce routing resource. At the top's
global route every gcell over capacity lay in the columns of the supply
stacks near the centre, while Metal4 carried 13% and Metal2 34% of their
tracks (R36). The top therefore holds back 0.05 of Metal3 in global
routing, against 0.30 in the partition, and its clock nets carry no
non-default rule. Rows exist only in the strip and the south gap, so a cell
that a repair puts in a channel between partitions is moved up into the
strip before it is legalized.

Metal5 signals in the strip run between the horizontal supply straps, so
they carry far more capacitance than the platform's layer values assume.
Routed and extracted, the top's nets above 50 fF carried 0.204 fF/µm on
Metal5 at the slow corner against the platform's 0.086, and a global route
that read +0.081 ns ended at -1.637 ns (R39). The top's global route
therefore estimates its wires with layer values fitted to sign-off's
extraction of R39, given in the following table at the typical corner and
scaled by 1.12 at the slow and 0.88 at the fast corner, with 20 Ω a cut.
Its repairs keep 0.2 ns of setup in hand.

========  ==================  =====================
Layer     Platform (fF/µm)    Fitted (fF/µm)
========  ==================  =====================
Metal2    0.169               0.169
Metal3    0.183               0.183
Metal4    0.166               0.148
Metal5    0.086               0.182
========  ==================  =====================

7.5 Pins
--------

The following table gives the edge of each group of pins.

=========================  ========  ================================================
Level                      Edge      Pins
=========================  ========  ================================================
``scu``                    north     ``m_axi_*``, ``irq``, ``clk_core``, ``rst_core_n``
``scu``                    south     ``phy_*``, ``clk_link``, ``rst_link_n``
``scu``                    west      ``ring_*``, ``clk_ring``, ``rst_ring_n``
``scu``                    east      ``scan_in``, ``scan_out``, ``scan_en``,
                                     ``test_mode``, in the strip
``scu_link``               north     ``tx_*``, ``rx_*``, ``reg_*``, ``link_up``,
                                     ``clk_core``, ``rst_core_n``, scan and test
``scu_link``               south     ``phy_*`` grouped by link, ``clk_link``,
                                     ``rst_link_n``
=========================  ========  ================================================

8. Manufacturability rules
==========================

Three rules of the product hold for yield. A script derives each of them from
the installed kit and may only tighten it. The rule report on the routed
database counts the exceptions to each rule, and each count must be zero. The
following table gives the rules.

=========================  ==========================================  ==========================================
Rule                       Derived from the kit                        Kept by
=========================  ==========================================  ==========================================
Clock trunks on Metal4     clock nets above the leaf level, layers     routing layers of those nets limited to
and Metal5                 from the technology LEF                     Metal4 and Metal5. Below Metal4 a net has
                                                                       only the via stacks and access patches at
                                                                       the pins that it drives.
One empty site on each     flip-flops and latches from the Liberty     placement padding of one site (0.48 µm)
side                       functions, cells with four or more inputs   on each side. Plain filler counts as
                           from the Liberty pins                       empty.
One Metal5 track in five   Metal5 pitch (0.42 µm), width and spacing   each fifth track from the die origin,
free                       from the technology LEF                     2.1 µm apart, kept free of all metal,
                                                                       supplies included, over the whole block
                                                                       and through the partitions
=========================  ==========================================  ==========================================

A free track keeps its 0.20 µm line and the 0.21 µm spacing on each side clear,
a band of 0.62 µm. Routing tracks follow the pitches of the technology LEF, with
Metal5 at 0.42 µm rather than the 0.48 µm of the track script of the platform.
At 0.48 µm each free line would block about 1.7 router tracks, 39% of Metal5
instead of 20%.

The global-route stage of each level routes the clock trunk nets first, in
a detailed route of their own with Metal4 as the lowest layer, so that a pin
below Metal4 is reached only by the via stack over its access point. Left to
the signal route, the router used Metal2 and Metal3 anywhere in the gcell of
a trunk's pin (7.2 µm), well beyond the two pitches of an access patch. The
signal route and the ECO can still tear a trunk up and route it again, and
the rule report counts such nets. The ECO stage of each level therefore
routes such trunks again on Metal4 and Metal5, in sessions of their own,
because a trunk left on Metal3 delays the partitions' clock pins (R38).
The top does so after its second round, and its clean-up route then frees
the nets that share a marker with a trunk, since the router keeps the
wires of routed nets (R43). Its last rounds size cells only, so that no
net that their repair reads lacks extracted parasitics (R44). Two closing
rounds then repair what sizing cannot (R45). A register clock pin whose
slew exceeds 0.175 ns at the slow corner, the 150 ps bound at the typical
corner with a margin, gets a sg13g2_buf_16 leaf driver, or a leaf of its
own when its net is a trunk. A register whose net carries more than
0.28 pF takes its drive 2 size, and a hold delay cell in that state gets a
buffer beside it. The top's tree is built without dummy
loads, since an inverter hung on a register leaf makes that leaf a trunk.
The partition ends with no trunk exception. At the top the detailed
router's repair in the clean-up route and in the later rounds still put
short Metal2 and Metal3 wires beyond an access patch on 18 trunks (R47).
The top's last stage therefore routes those trunks again on Metal4 and
Metal5 and then reroutes the nets at their markers with every other
trunk's wiring fixed, since the router neither rips up nor reroutes a
fixed net. A marker between two trunks, or between a trunk and a supply,
has no such net to move, and its trunks stay movable. Pass and clean-up
repeat until a clean-up leaves no exception, three times on R47's
database (R53).

The rule report reads the rules as follows. An access patch is a shape on
Metal1 to Metal3 that lies within two routing pitches of its own layer around
a pin of its own net. A padded cell at the end of a row counts as having an
empty site on that side. The free lines lie at k x 2.1 µm from the die origin
for k >= 1, and a neighbouring shape keeps the spacing that the technology
LEF's table gives for its width and for the length that it runs beside the
line.

9. Power grid
=============

The grid is built on the layers in the following table.

============  ==========  ===========================================================
Layer         Direction   Use
============  ==========  ===========================================================
Metal1        horizontal  cell rails, 3.78 µm pitch
Metal2        vertical    jogs of offset via stacks
Metal4        vertical    SRAM supply pins
Metal5        horizontal  straps between free-track bands, at most 1.42 µm wide
TopMetal1     vertical    straps at 75.6 µm, supply pins of the partitions
TopMetal2     horizontal  straps of the chip, assumed at 75.6 µm, feed points
============  ==========  ===========================================================

A Metal5 strap wider than 0.39 µm keeps 0.24 µm from the line of a free track,
so between two free tracks it can be 2.1 - 2 x (0.10 + 0.24) = 1.42 µm wide.
The Metal5 straps cross the Metal4 supply pins of the SRAMs and join them with
Via4. Because the straps are narrow, TopMetal1 carries most of the current.

Rails join TopMetal1 by via stacks. A TopVia1 needs a Metal5 landing of
0.62 µm square (a 0.42 µm cut with 0.10 µm enclosure), whose centre must then
be at least 0.62 µm from the centre of a free track. The rail pitch of 3.78 µm
is 9 Metal5 pitches and the free-track period is 5, so the rails fall on five
phases 0.42 µm apart and the pattern repeats every 18.9 µm. Two or three rails
in five, according to the offset of the rows, have no room for a straight
stack. Their stacks are offset by a short Metal2 jog to a clear Metal5 landing,
and no strap is added below Metal5. Every rail has a stack at each strap of
its net that crosses it. At the top, pdngen builds the stacks before the
straps are drawn over the partitions, so a rail that its short straps do not
reach gets its stacks afterwards, landing at least 3 µm from a partition
(the south gap's last ``VSS`` rail, which had one stack and a drop of 2.07%
in R42, 0.11% in R44).

The TopMetal1 straps of each partition are its supply pins, and the straps of
the top continue them on the same grid. The drops of the two levels add, so
the specification's 3% static drop per rail is shared out as the following
table gives. The analysis of the top feeds the grid at the TopMetal2 straps of
the chip.

============  ======================
Level         Static drop per rail
============  ======================
``scu_link``  2.0%
``scu``       1.0%
============  ======================

10. Clock trees
===============

``clk_core`` enters on the north edge and feeds the strip and the ``clk_core``
pin of each partition. ``clk_link`` enters on the south edge and runs as a
Metal5 trunk along the south gap to the pin of each partition. ``clk_ring``
stays at the west end of the strip. Fanout is at most 8, the default of the
IHP Liberty, and every buffer above the leaves is routed on Metal4 and Metal5
(section 8). Clock gates are ``sg13g2_slgcp_1`` cells behind the
``scu_clock_gate`` wrapper.

10.1 Partition
--------------

``clk_core`` has one tree from its pin on the north edge, built by the tree
builder over every sink of the domain. The macro stack blocks every layer
that ``clk_link`` may use, so a branch between the link and port regions must
run through the side channel, and a tree built across the stack is much
slower than its estimate. In the first trial of this outline one lane's gated
branch reached its registers 1.6 ns after the ungated ones at global route.
``clk_link`` is therefore built as three bands, south of the stack, between
its pairs and north of it, each with a tree of its own from a buffer at the
centre of its sinks. A trunk of three ``sg13g2_buf_16`` runs from beside the
pin up the side channel to the band buffers. The tree builder balances the
bands and the gated branches in them with delay buffers, on estimates that
now follow the routes, and the bands are levelled again on the mean arrival
of their registers where the builder leaves them more than 0.06 ns apart.

The 108 PHY registers (the 54 that drive ``phy_tx_*`` and the 54 that capture
``phy_rx_*``) leave the domain's sinks before any tree is built and hang on a
branch of their own from the ``clk_link`` pin: one buffer beside the pin, one
buffer for each link, and leaves of at most eight registers in order along
the edge. The builder balances the rest of the domain to its slowest gated
branch, 2.7 ns after the pin on average at the slow corner (R35). A bare
branch clocks the PHY registers 0.56 ns after the pin, and in a trial the
3 ns of skew to the framers and checkers made hold repair pad the framers'
CRC paths into the transmit registers. Buffers in front of the branch's root
therefore take the PHY registers to 2.0 ns. With the top's trunk, the
clock-to-output and the output buffer, the PHY outputs then meet the 5.0 ns
output budget with 0.95 ns to spare at the top's global route (R33). The PHY
beats are timed at the ``clk_link`` pin (section 2.3), as the PHYs see them,
and not against the mean arrival of the domain. Sign-off lists the PHY
registers as registers clocked apart for pin timing. No scan chain starts or
ends on a PHY register, since the scan ports are timed against the domain's
mean arrival.

Paths between the PHY registers and the rest of the domain are timed with
their real skew, with no exception. A beat from a receive register reaches
the checker's registers, which are clocked later, so their hold is repaired in
the partition. A transmit register is loaded from the framer, which is clocked
later, so that path gives up the skew from its setup margin of the 10 ns
period. The PHY inputs need hold delay for the branch's insertion in the
partition, and for the top's trunk insertion in the south gap of the top.

10.2 Top
--------

The tree of the top is balanced against the insertion delay of the
partitions as their timing views give it, so that the registers on the two
sides of each boundary see little skew.

10.3 Port registers
-------------------

The registers that a port reaches through logic alone are the port registers
of a level. They are grouped by interface: the PHY beats of each link, the
partition's core-side transfers and registers, the AXI master with ``irq``,
the register ring, and at the top each partition's core-side pins. Within
each interface their clock arrivals spread by at most 0.15 ns at the slow
corner, so that the port budgets hold on both sides of the boundary. At the
top, an interface with a partition also counts the partition's own port
registers, at the arrival at its ``clk_core`` pin plus their mean insertion
in the partition. The scan ports are left out, because they carry data only
in shift mode, whose 40 ns period and 16 ns budgets leave a wide margin.

The partition's tree stage levels the port registers of each interface to
within 0.12 ns on its estimate by clock buffers in front of the early ones,
and its view stage writes the mean insertion of its port registers beside
its timing views. At the top the same levelling needed 3,835 buffers to reach
0.18 ns (R30), and the top's tree stage does not use it. Neither the tree builder's level balancing nor a levelling on extracted
parasitics closes the spread (R48), nor a choice of tap for each clock
gate, leaf and register in the top's tree stage, which the flow runs only
with ``PORT_LEVEL=yes`` and which reached 0.194 to 0.324 ns routed before
the ECO and 0.199 to 0.504 ns on its closed database (R50), so the 0.15 ns is missed at both levels: by the partition's core side at 0.189 ns, and at the top by the AXI
interface at 0.267 ns and the partitions' interfaces at 0.227 to 0.568 ns
(R47). The port-skew script reports each interface's
spread and the mean insertion delay of each clock at the partition's pins,
against which the top's tree is balanced.

11. Scan and test
=================

The design has full scan. A chain stays inside one level and one clock
domain, holds about 600 flops at most, and does not end on the first stage of
a synchronizer. The top has 21 chains and each partition 12, 69 in all. The
following table gives the chains and their ports.

==============================  ======  ==================  ==============================
Level                           Chains  ``scan_in`` bits    Domains
==============================  ======  ==================  ==============================
``scu``                         21      0 to 20             clk_core, clk_ring
``scu_link``, ``u_linkp``       12      21+12p to 32+12p    clk_core (0 to 5), clk_link
                                                            (6 to 11)
==============================  ======  ==================  ==============================

The chain counts follow the first placed runs. A partition holds about 2,400
clk_core and 3,160 clk_link flops, so each domain needs six chains to stay
under 600 flops (five gave 633 in clk_link). The top holds about 11,800
flops, almost all in clk_core, which need at least 20 chains. In test mode the reset
synchronizers are bypassed and the clock gates are enabled. Synchronizers,
clock gates and SRAMs are instantiated only behind the wrappers
``scu_sync``, ``scu_pulse_sync``, ``scu_reset_sync``, ``scu_reset_either``,
``scu_clock_gate`` and ``scu_sram_*``.

12. Verification
================

12.1 Reference model and testbench
----------------------------------

The specification and a transaction-level reference model (``scu_ref_pkg``)
come before the RTL. The self-checking top-level testbench is written from
this specification and the SCU interface. It drives an AXI4 memory model, a
far-end model on each link and the register ring, and checks each write and
each sent word against the reference model. The memory model returns the first
read beat 12 core cycles after the address and a write response 4 cycles after
the data, and can stall and reorder responses of different IDs. The partition
is tested in place by the bench of the top.

The bench has the runs in the following table, named by their plusargs.

=======================  ===============================================================
Run                      Content
=======================  ===============================================================
``+test=workload``       all 24 directions streaming. Prints ``FIGURE line_rate_pct``,
                         the least of the 24 directions (at least 99), and
                         ``FIGURE ack_latency_cycles``, the worst case (at most 10),
                         and gives the activity for power.
``+test=errors``         CRC errors, lost packets, duplicates, a corrupted
                         acknowledge-only packet, a packet without sop and single
                         words timed against the acknowledge. With ``+split_write``
                         the memory accepts AW and W in different cycles.
``+test=reset_link``     ``rst_link_n`` alone in mid-traffic, far ends not reset, and
                         an access in the first cycle after release. Far ends that
                         reset in mid-block and repeat their request at up to 24
                         link cycles of latency, both ends restarting together, a
                         far end that keeps sending data through the wait, and
                         reads held back past the reset.
``+test=reset_core``     ``rst_core_n`` alone in the same way. Every far end must see
                         exactly one restart, and no word from before the reset may
                         reach memory.
``+test=reset_ring``     ``rst_ring_n`` alone in the same way
``+test=sum``            store-and-forward routes and a global sum, with a one-word sum
                         and sums that cancel at every depth, and sums and forwarded
                         words while eleven send channels stream
``+test=blocks``         odd-length blocks, a one-word move, masks and half strobes,
                         5-word moves followed at once by the next move's words, and
                         one-word strided blocks. Also with ``+split_write``.
``+test=idle_rx``        one receive channel with no descriptor while the other links
                         of its partition stream in both directions, then all twelve
                         receive channels armed with eight far ends silent. Prints
                         ``FIGURE silent_rx_line_rate_pct``.
``+test=slow_memory``    read latency of 29 core cycles, line rate held. Before the
                         moves each route is enabled on one send link, moved to
                         another and disabled, and none may keep a staging credit.
                         Then a route in each partition whose receive link gets no
                         words, beside a 500-word send move on its send link, which
                         must keep line rate. Prints
                         ``FIGURE idle_route_send_rate_pct``.
``+test=ordering``       the cases of the SCU interface, section 7, then ring reads and
                         writes of the descriptor memory and registers while eight
                         send channels fetch back to back, each answered within 8
                         ring cycles
``+test=restart``        a receive move that ends on a write error while its channel
                         fetches descriptors, with a START for the next move written
                         as it ends, tried at 40 offsets. A taken START must run the
                         new move from its own descriptor. It found a descriptor
                         fetch granted in the cycle of the abort that was taken as
                         the next move's base, and the RTL now drops that fetch as
                         well.
``+test=recovery``       counters and RESYNC across a reset of one domain alone, and
                         short core resets in mid-traffic; a route enabled while its
                         send link is down, a route across a restart of its send
                         link, a route beside a far end that refuses words while the
                         other links of the partition receive, an ADD route in each
                         partition beside eight streaming receive links (every link
                         at least 99% of line rate), and a receive move after its
                         link restarts while the memory holds AWREADY low
=======================  ===============================================================

12.2 Staging FIFO unit test
---------------------------

A unit test of the staging FIFO (tests/stage_fifo) runs depths 2 to 5 at
unrelated clock ratios. It checks the order of entries, full and empty, one
credit pulse per freed entry, and a reset of each side alone with traffic in
flight, after which the other side must take the reset within three of its
edges and show no entry once cleared. Each side's status, and its head entry
while valid, must change only at its own clock edges.

12.3 Protocol models
--------------------

The link protocol is model-checked in Murphi (rumur) before its RTL, at the
smallest size at which requests collide. The messages model
(model/link_messages.m) covers two link ends joined by channels that lose and
corrupt packets, with resends and link resets. The pipeline model
(model/link_pipeline.m) follows the checker-to-framer pipeline cycle by cycle.
Both check ownership of the window, data, order and deadlock, and each
counterexample becomes a bench case. ``make model`` runs them outside CI. Their
sizes, their findings and what they leave out are given in the link protocol
chapter.

12.4 Sign-off
-------------

Sign-off is the ``signoff`` command at both levels. The scripts of the project
cover the scan shift simulation through all chains, the four-state reset
simulation, flat timing across the levels, utilization, port-register skew and
insertion delay, and the rule report. Results are kept in the run records.

13. Risks
=========

1. The side channel of each partition carries all signals between the link
   and port regions, about 240 nets at each macro pair, through feedthrough
   buffers (section 7.3).
2. The strip is only about 190 µm tall for the 128-bit paths to four
   partitions, and the cell area of the partition may grow (section 7.1).
3. The acknowledgement budget leaves two link cycles (section 6.4).
4. The free Metal5 tracks narrow the Metal5 straps, so TopMetal1 carries the
   current (section 9).
5. The PHY registers are clocked apart from the rest of ``clk_link``, so the
   paths from the receive registers into the checker need hold delay in the
   partition (section 10.1).
