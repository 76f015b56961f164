.. =============================================================================
.. r37_link_release_bars.rst - partition sign-off with the release bars
.. =============================================================================

===============================================
R37: partition sign-off with the release bars, PASS
===============================================

``signoff run signoff/scu_link.toml --release -j 4`` on the ECO database of
R32, the one that R35 signed off, with the RTL and scripts of ``ca9f9e1``
for the partition, 1,084 s. Nothing of the partition changed between R35 and
this run.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1084 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS scu_link: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compares the main figures with ``runs/signoff.csv`` of R35
and passed on all 26. Five mutants survived, the same five as in R35's run.

2. Survivors
============

A check was added at the end of ``+test=blocks``: once every far end is
idle, RX_PACKETS of all twelve links must equal the number of words that
each far end was given (89 on link 0, 1 on link 6). No packet is damaged in
that run, and a word dropped for a full region is sent again and accepted
once, so the count is exact. A rerun of the partition's mutants
(``--only lock,design,bench,mutants``, 456 s) then killed mutant 99, and the
control score rose from 90% to 95%. The top's scores did not change (86.7%
and 80%). The following table gives the five and their state.

=======  ===============================================  ===============================================
Mutant   Mutation                                         State
=======  ===============================================  ===============================================
99       bit 3 of RX_PACKETS' upper half inverted         killed: the bit flips with every count, and the
         (``scu_link_regs``)                              earlier exact checks all read even counts; the
                                                          new check reads 00080059 against 00000059
26       bit 15 of TX_PACKETS' lower half stuck at 0      listed: it shows only from the 32,768th packet,
         (``scu_link_regs``)                              1.64 ms at line rate and 36 to 70 s of
                                                          simulation, beyond the bench's whole budget;
                                                          the counters can be cleared but not preset
3        ``rx_mask`` loaded while no transfer is granted  listed: it changes only while ``rx_valid`` is
         (``scu_link_port``)                              low, and the top reads ``rx_mask`` only with
                                                          ``rx_valid``; the SCU interface does not define
                                                          ``rx_mask`` while ``rx_valid`` is low
11       receive-buffer write arbiter at fixed priority   listed, timing only: a link's words arrive at
         (``scu_link_arbiter``)                           least 5 link cycles apart, so a write waits at
                                                          most 2 cycles under either order, and words and
                                                          their order per link are unchanged
104      first stage of the write-side reset              listed, timing only: that side leaves reset one
         synchronizer of a receive FIFO stuck at 1        link edge early, and the receive region and
         (``scu_sync``)                                   drain are emptied at every restart, so no old
                                                          word can pass
=======  ===============================================  ===============================================

The exact counter checks had mostly used even counts. TX_PACKETS is still
never checked on an odd count, and no counter passes 16 bits in the bench,
so the upper halves are exercised only by clears. The
project lists no planted faults and no committed views, so those two bars
do not apply.

This is not yet release 1.0, which needs the top signed off from a clean
build.
