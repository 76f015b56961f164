.. =============================================================================
.. r22_ring_starvation.rst - bench start-up, ring starvation and its fix
.. =============================================================================

===================================================
R22: bench start-up, ring starvation and its fix
===================================================

1. Gate-level simulation from random starts
===========================================

Sign-off's gate-level runs start from three random states and from all
ones. Before ``bfdb046`` the partition's synthesized netlist failed two of
the random starts in every run. A reset synchronizer that powers up with
its output low never shows the flops behind it a falling edge, so registers
behind closed clock gates kept random values, and ``IRQ_ENABLE`` read
``0x0056a310`` after reset. The bench now releases each reset port until its
synchronizers have risen and asserts it again 0.5 ns after that edge, one
domain at a time, and keeps the design's assertions off until every reset
has acted. All runs then passed on the synthesized netlist from seeds 1 to
9 and all ones, and the RTL from seeds 1 to 18.

2. Ring starvation
==================

An experiment with four or more send channels looping on an empty
descriptor chained to itself left ring reads of the descriptor memory
unanswered, because channel fetches had strict priority at its single
port. The SCU interface bounds every ring answer at 8 ring cycles. The
bench's ordering run now adds that load: eight send channels fetch back to
back while the ring reads and writes descriptors and registers. On the RTL
of ``82b946e`` it failed as follows, and the partition's sign-off run of R20
failed its bench, coverage, mutants and gate-level checks on this run.

.. code-block:: text

   BENCH FAIL 72.023 us ring access (write 0) to 0568 never answered
   descriptor 90 base under fetch load: register 0568 reads deaddead, expected 00070000

In ``c50d76d`` a ring access that finds the port busy stops new fetch grants
until it is served, at most three core cycles later, and an assertion in
``scu_dma_fetch`` holds that bound. Every run then passes at both levels.

3. Mutants and run time
=======================

The following table gives the mutant figures of ``scu``. The new bench
caught mutants 99 (order of fetches, now a starved receive move) and 90 (a
sum on the wrong slot, caught by sums while eleven send channels stream).

=============================  ===========  ===========  ===========
Bench                          All          Control      Bar
=============================  ===========  ===========  ===========
R13                            26 of 30     14 of 20     70% control
Start-up change only           26 of 30     13 of 20     fails
With the ring check and fix    26 of 30     15 of 20     passes
=============================  ===========  ===========  ===========

Mutant 92 (the ring answer raised one state early) survives. With the fix
the access ends within six core cycles of the early answer, and the ring
node samples the data at least 11 core cycles later, so only the answer's
latency changes, which the interface bounds only from above. Mutants 91,
107 and 109 change no port behaviour that the specification defines. The
ten runs took 23.0 s of processor time, against 21.0 s before.
