.. =============================================================================
.. r34_bench_restart_survivors.rst - restart case and the surviving mutants
.. =============================================================================

=================================================
R34: restart case and the top's surviving mutants
=================================================

1. Runs
=======

Bench checks were sought for the nine mutants that survived the top's
recorded sign-off (R28), by reading the specification for what each
mutation changes at the ports. ``signoff run signoff/scu.toml --only
lock,design,bench,mutants -j 4`` and the same for ``scu_link`` ran before
and after each change, without any change to the design or the draw.

2. A fault of the RTL
=====================

The check for mutant 98 (``'!fetch_stale'`` stuck at 1 in
``scu_dma_desc``) is a new run, ``+test=restart``: a receive move ends on a
write error while its channel fetches descriptors, and a START for the next
move is written as it ends, at 40 offsets. It failed on the unchanged RTL:

.. code-block:: text

   +test=restart +seed=11: 7 of 40 tries fail
   receive channel 9 wrote 4000930000, expected 4000932000

A descriptor fetch granted in the cycle of the abort was not marked stale,
so its data came back four cycles later as the next move's base, against
the SCU interface, section 4.3 (START on an idle channel starts the move at
descriptor DESC). The descriptor sequence now drops that fetch as well
(``7f1dd13``). The run is in both run lists, passes on the RTL, and kills
mutant 98. The send channels use the same sequence and take the same fix.

3. Survivors
============

The following table gives the other eight survivors and why no check at the
ports catches them. They stay listed.

=======  ================================================  ===============================================
Mutant   Mutation                                          Why it survives
=======  ================================================  ===============================================
10       ``|forwarded`` stuck at 1 in the carry of         the upper half of SF_COUNT changes only after
         SF_COUNT (``scu_regs``)                           65,535 forwarded words, 3.3 ms at line rate,
                                                           about 80 s of simulation; SF_COUNT cannot be
                                                           preset
11       ``|block_words[15:3]`` stuck at 1                 equivalent: a link holds at most one receive
         (``scu_dma_walk``)                                credit, so a request is made only with one word
                                                           claimed, and two or more blocks left already
                                                           give a count of at least 2
17       credit arbiter's ``last[0]`` stuck at 0           timing only: it changes which of two links asking
         (``scu_top_arbiter``)                             in one cycle gets its credit a cycle earlier; no
                                                           link starves and the order is free
27       ``~send_full`` stuck at 1 (``scu_link_port``)     equivalent: the top never sends a transfer
                                                           without a staging credit, so no transfer meets a
                                                           full send FIFO
91       ``|words_left[15:2]`` inverted (``scu_dma_walk``)  timing only: a second word waits in the holding
                                                           register instead of the lane entry; addresses,
                                                           strobes, data and order are unchanged
92       ring answer flag stuck at 1 in ANSWER              timing only: the flag rises up to 7 core cycles
         (``scu_regs``)                                    early, and the ring side reads the data at least
                                                           11 core cycles later, within the 8-ring-cycle
                                                           bound
107      response pair flag of slot 3 stuck at 1           equivalent: the flag is written while the slot is
         (``scu_dma_recv``)                                empty and rewritten before it is used
109      ``hold_q`` never reset (``scu_link_lane``)        equivalent: the flag is clocked to 1 during the
                                                           link reset, which lasts at least two link cycles
=======  ================================================  ===============================================

A second new check, late write responses with pairs and lone words
outstanding together (in ``+test=blocks``), catches a variant of 107 that
corrupts slot 2, though not the drawn mutant.

4. Scores
=========

The following table gives the mutant scores before (R28) and after the
fix, from the runs of ``signoff run --only lock,design,bench,mutants``.

=========  ==============================  ==============================
Level      Mutants, all                    Mutants, control
=========  ==============================  ==============================
scu        87% before; 86.7% after (26 of  75% before; 80% after (16 of
           30, one proved equivalent)      20)
scu_link   90% (27 of 30)                  90% (18 of 20)
=========  ==============================  ==============================

The bench's weaknesses seen on the way are listed in the README's open
items: no case wrote START as a move ends before this one, SF_COUNT never
passes 16 bits, and the credit order inside the top cannot be seen at its
ports.
