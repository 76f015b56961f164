.. =============================================================================
.. r41_bench_survivors.rst - bench checks sought for the surviving mutants
.. =============================================================================

==============================================================
R41: surviving mutants of both levels, no port check can fail
==============================================================

1. Runs
=======

Both levels were run on the RTL and bench of ``3b88049`` with the commands
below, 968 s of mutants for the top and 614 s for the partition.

.. code-block:: text

   signoff run signoff/scu.toml --only lock,design,bench,mutants -j 4 --out build/mut_scu
   signoff run signoff/scu_link.toml --only lock,design,bench,mutants -j 4 --out build/mut_link

The draw has not moved. The top's survivors are the eight of R34 and the
partition's are the four that R37 left, with the same numbers and
mutation texts. No check was found that the documents support and that fails
on any of them, so the bench, the designs and the documents are unchanged, and
no mutant run after a change was needed.

A copy of the bench with a monitor that prints every AXI write (cycle, ID,
address, strobe, data) and every ring answer was built against each level's
mutated netlist. It was run with ``+signoff_mutant=N`` and with no mutant, and
the outputs were compared. The copy is not kept. The following table gives
what it showed.

=====  =========  ==============================  ===========================================
Level  Mutant     Runs                            Difference from the unmutated RTL
=====  =========  ==============================  ===========================================
top    17         ``+test=workload``,             none: 6,144 and 171 writes, the same in
                  ``+test=blocks``                every cycle
top    91         ``+test=workload``,             none, as for 17
                  ``+test=blocks``
top    92         ``+test=ordering``              the same 257 answers with the same data;
                                                  the slowest 5 ring cycles after its
                                                  request against 6
link   11         ``+test=workload``              581 of 6,144 writes change place between
                                                  IDs; the writes of each ID are unchanged
link   11         ``+test=reset_link``,           none
                  ``+test=reset_core``
link   104        ``+test=workload``,             none
                  ``+test=reset_link``,
                  ``+test=reset_core``
=====  =========  ==============================  ===========================================

2. Top survivors
================

The following table gives the top's survivors and why no check at the ports
can catch them.

=======  ================================================  ===============================================
Mutant   Mutation                                          Why no check can fail
=======  ================================================  ===============================================
10       ``|forwarded`` stuck at 1 in the carry of route   too long: the carry differs only once the low
         3's SF_COUNT (``scu_regs``)                       half reads ``FFFF``, after 65,535 forwarded
                                                           words. A route forwards at line rate at most,
                                                           so that takes 3.28 ms, 110 to 190 s at the 17
                                                           to 30 µs per second of R41's runs, against
                                                           40 s for all runs. SF_COUNT cannot be preset.
11       ``|block_words[15:3]`` stuck at 1 in receive      equivalent: a request counts only when the
         channel 0's ``block_low`` (``scu_dma_walk``)      link has no credit or entry outstanding, so at
                                                           most the held word is claimed. With two or more
                                                           blocks left, the unmutated sum of words ahead
                                                           is already at least 2, and both ask.
17       ``last[0]`` stuck at 0 in lane 0's credit         order only: a credit to link 0 leaves the
         arbiter (``scu_top_arbiter``)                     pointer unmoved, so links 1 and 2 asking in one
                                                           later cycle are served in the other order. A
                                                           link holds one credit at most, so each of the
                                                           three is still served within two cycles. Writes
                                                           of different IDs interleave freely (SCU
                                                           interface, section 7).
27       ``~send_full`` stuck at 1 in partition 1's        equivalent: the top sends a transfer only
         ``send_push`` (``scu_link_port``)                 against a staging credit. Its credits start at
                                                           ``STAGE_DEPTH`` on an emptied FIFO, and a credit
                                                           pulse is formed only after the synchronized
                                                           read pointer has freed the entry, so no push
                                                           meets a full FIFO.
91       ``|words_left[15:2]`` inverted in receive         timing only: at a high single with one or two
         channel 4's ``next_pair`` (``scu_dma_walk``)      words left, the second word of a pair transfer
                                                           goes to the holding register at once instead of
                                                           staying in the lane entry. With four or more
                                                           left, not 3 modulo 4, it stays in the entry and
                                                           takes one more pack grant, which writes nothing.
                                                           Addresses, strobes, data and order are
                                                           unchanged, and at line rate the next transfer
                                                           arrives after that grant.
92       ``answer`` stuck at 1 in every state between      timing only: the flag leads ``answer_data`` by
         IDLE and ANSWER (``scu_regs``)                    at most 6 core cycles (42.9 ns), three waiting
                                                           for the descriptor port and three for its read.
                                                           The ring node takes the data at the third ring
                                                           edge after the flag, at least 80 ns later. The
                                                           answer leaves up to a ring cycle earlier, which
                                                           the bound of 8 ring cycles allows. A second
                                                           request is still forwarded exactly while the
                                                           first is unanswered.
107      slot 3's condition stuck at 1 in receive          equivalent: slot 3 is empty until four responses
         channel 7's ``response_pair`` (``scu_dma_recv``)  are outstanding, no step comes with four
                                                           outstanding, and the step that fills the slot
                                                           writes the right flag. A response shifts the
                                                           wrong flag into slot 2 only when slot 2 is left
                                                           empty.
109      ``hold_q`` of partition 0's link 2 never reset    equivalent: while the link side is in reset its
         (``scu_link_lane``)                               mode is RESYNC and quiet, so the flag is loaded
                                                           with 1 at each link edge, and the reset
                                                           synchronizer holds the reset through at least
                                                           one edge. Test mode bypasses the hold.
=======  ================================================  ===============================================

3. Partition survivors
======================

The partition is tested in place, so its own ports are not visible to the
bench. The following table gives its survivors.

=======  ================================================  ===============================================
Mutant   Mutation                                          Why no check can fail
=======  ================================================  ===============================================
3        ``grant != 3'd0`` stuck at 1 as the condition     not visible: ``rx_mask`` follows link 0's FIFO
         of ``rx_mask_q`` (``scu_link_port``)              head while ``rx_valid`` is low, and the top
                                                           stores the mask only with ``rx_valid``.
11       ``grant != '0`` inverted in the receive buffer's  order only: the pointer moves only in idle
         write arbiter (``scu_link_arbiter``)              cycles, which makes the priority fixed. Accepted
                                                           words of a link are at least 5 link cycles
                                                           apart and a write waits at most 2, so each
                                                           link's words and their order are unchanged.
26       bit 15 of ``count_q[15:0] + 16'd1`` stuck at 0    too long: it shows from the 32,768th data packet
         in link 2's TX_PACKETS (``scu_link_regs``)        of one link, 1.64 ms at line rate, 55 to 96 s
                                                           of simulation. The counters can be cleared, not
                                                           preset.
104      first stage of link 2's receive FIFO write-side   timing only: that side leaves reset one link
         reset synchronizer stuck at 1 (``scu_sync``)      edge early. The link side takes the FIFOs as
                                                           ready only with the send FIFO's read side, which
                                                           still takes two edges, so at most the drain
                                                           starts one cycle sooner.
=======  ================================================  ===============================================

4. Scores
=========

The following table gives the scores of R41's runs. They stand both before
and after, since nothing was changed. They match R34 and R37.

=========  =====================================  =====================================
Level      Mutants, all                           Mutants, control
=========  =====================================  =====================================
scu        86.7% (26 of 30, one more proved       80% (16 of 20)
           equivalent and redrawn)
scu_link   90% (27 of 30, one set aside and       95% (19 of 20, one set aside and
           redrawn)                               redrawn)
=========  =====================================  =====================================

The bench passed at both levels. Its eleven runs took 49.3 s of processor
time together in the top's run and 58.5 s in the partition's, above the 40 s
budget, with a layout run going on the same machine. No run was added. A check
that reached the upper counter halves would need several times the whole
budget.
