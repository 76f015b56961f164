.. =============================================================================
.. r57_top_trials.rst - trials for the top's layout of the mended RTL
.. =============================================================================

==============================================================
R57: trials to placement and global route of the mended top
==============================================================

1. Runs
=======

Two trial builds of the top, each in a build folder of its own and with the
partition views of R55, ran from synthesis through the tree and into global
route (``make groute-scu NUM_CORES=8``). Neither was routed further.

- Trial 1, the RTL of R56 (commit ``f2eca7d``), 158 strip rows and
  ``repair_tie_fanout -max_fanout 8``.
- Trial 2, the RTL of commit ``7b218a5`` (routes take a send credit only for
  a held transfer), 158 rows, shared tie cells after global placement and 20
  clk_core scan chains, as committed in ``335929d`` apart from the Metal3
  adjustment.

Global route was then repeated on trial 2's tree database outside the flow,
with the flow's layer adjustments but for Metal3, to find the adjustment
that clears the overflow.

2. Findings
===========

Tie cells. ``repair_tie_fanout`` gives each tied pin a cell of its own, and
``-max_fanout 8`` changes nothing:

.. code-block:: text

   [INFO RSZ-0042] Inserted 9466 tie sg13g2_tiehi instances.

They hold the reset pins of the flops without a reset and take 68,700 µm²,
5.2% of the top's cell area. Trial 2 lets the loads in one 40 µm square
share one tie cell, up to the fanout limit of 8, right after global
placement:

.. code-block:: text

   Shared tie cells: 1132 squares, 7851 tie cells removed

Scan chains. With 19 clk_core chains each chain held 612 flops, over the
limit of 600. Twenty give 581.

Congestion. The following table gives the figures of the two trials.

==============================  ===================  ===================
Figure                          Trial 1              Trial 2
==============================  ===================  ===================
Cells after placement           66,290               58,522
Strip utilization, placement    52.3%                50.1%
Strip utilization, tree         57.7%                55.6%
clk_core setup after the tree   -0.0 ns, 1 endpoint  -0.365 ns, 11
Hold after the tree             +0.020 ns            +0.018 ns
Global route, Metal3 at 0.15    stopped in extra     stopped in extra
                                iteration 25         iteration 35
==============================  ===================  ===================

The repeated global routes on trial 2's database gave:

.. code-block:: text

   Metal3 0.15, 2 iterations:   Metal3 overflow 448, Metal5 908, total 1361
   Metal3 0.10, 30 iterations:  total overflow 116
   Metal3 0.05,  9 iterations:  total overflow 0
                                Metal2 36.3%, Metal3 56.5%, Metal4 11.2%, Metal5 41.1%

Every congested gcell was short of horizontal tracks, between x = 2,000 and
3,000 µm, over the whole height of the strip. Counting the nets whose pins
lie on both sides of a vertical cut gives 1,197 nets at x = 1,200 µm, 1,637
at 2,000, 1,785 to 1,831 at 2,300 to 2,900 and 1,233 at 3,300. The cut
is widest where the routes' entries (about x = 2,630), the AXI write side,
the receive channels and partition 2's lane and port meet, and the port bus
and the write FIFO lanes' heads cross it. Metal4 and Metal2, the vertical
layers, carry a third of their tracks or less.

3. Decision
===========

Commit ``335929d`` takes 158 strip rows, the most that the die area goal
allows (9,648,694 of 9,650,000 µm²), shares the tie cells, stitches 20
clk_core chains (``scan_in`` and ``scan_out`` grow to 69 bits), and holds
Metal3 back by 0.05 in global route. The setup loss after the tree of trial
2 comes from chains of hold buffers on paths from the partition ports'
``link_up`` registers into write FIFO lane 3, whose launch and capture clocks
differ by 0.7 ns at the slow corner. The flow's later repair and ECO rounds
are left to recover it, as on the frozen RTL.

4. Left unchecked
=================

No trial was routed in detail. Metal3 at 0.05 may slow the detailed router,
which the full run (R59) shows.
