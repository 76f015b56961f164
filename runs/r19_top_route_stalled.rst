.. =============================================================================
.. r19_top_route_stalled.rst - top detailed route that levelled off
.. =============================================================================

=================================================
R19: top detailed route that levelled off
=================================================

1. Run
======

``make route-scu LINK_DEPS=no`` on the RTL of ``82b946e`` (before the ring
fix), with the partition's clock-tree views of R16. The clock-tree stage
now splits port-tree buffers that drove 16 sinks, repairs slew and load
after the tree with margins of 20%, and repairs setup to a 0.3 ns margin.
The functional-mode scan outputs are timed for hold only (specification,
section 2.3). The detailed route ran on 8 threads with an end of 30
iterations, and was stopped after 98 minutes, in its eighth iteration,
because its violations had levelled off.

2. Results
==========

The following table gives the figures up to global route, setup at the slow
corner and hold at the fast corner.

==========================  ================  ================
Figure                      Clock tree        Global route
==========================  ================  ================
clk_core setup              +0.310 ns         +0.106 ns
clk_link setup              -0.799 ns (216)   -0.680 ns (216)
clk_ring setup              +20.468 ns        +21.151 ns
Hold, worst of three        +0.018 ns         +0.030 ns
Strip utilization           55.3%             56.1%
Overflow                    -                 0
==========================  ================  ================

The clk_link misses are the PHY transmit outputs, launched inside the
partitions about 4.5 ns after the clock reaches the top, of which 3.8 ns is
the partition's own insertion delay (R18).

.. code-block:: text

   phy_tx_data[185] (output)               4.70    5.38   -0.68 (VIOLATED)

The detailed route's violations after each iteration were as follows.

=========  ==========  ==========
Iteration  Violations  Time
=========  ==========  ==========
0          37,674      11.7 min
1          8,243       9.0 min
2          7,643       8.1 min
3          3,257       14.9 min
4          2,793       8.6 min
5          2,624       9.1 min
6          2,520       10.3 min
7          2,457       9.5 min
=========  ==========  ==========

.. code-block:: text

   Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
   Cut Spacing          0    282      0      0      0
   Metal Spacing      917      0    144      2      0
   Short             1252      1     12      2      8

3. Outcome
==========

At about 2,500 violations, nearly all Metal2 shorts and spacing, and nine
minutes an iteration, the remaining 22 iterations would have taken over
three hours. The route stage now stops after eight iterations, writes the
router's markers after each one, and skips antenna repair while markers
remain, so that the pass reaches a database and GDS whose violations are
then seen in full. The next route (R21) ran on the RTL with the ring fix.
