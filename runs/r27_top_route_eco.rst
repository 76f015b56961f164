.. =============================================================================
.. r27_top_route_eco.rst - top rebuilt on the routed partition, with its ECO
.. =============================================================================

=========================================================
R27: top rebuilt on the routed partition, with its ECO
=========================================================

1. Runs
=======

``make eco-scu NUM_CORES=8`` at ``00c751f`` from top synthesis, on the views
of the signed-off partition (R26). The stage's second ECO round stopped on
a global-route error and was run again by hand with the committed script of
``9a1870f`` (the same command line as the stage's), followed by the
stream and the picture. A trial at ``1097d49`` on the partition's views of
that commit went through detailed route and the first ECO round.

Changes against R21 and R24:

* the tree is balanced against the views of the routed partition, not of
  its clock-tree database (R21 missed hold by up to 0.97 ns in sign-off);
* the balance loop tracks the head of the partition trunk as it adds
  buffers;
* a grid column within 8 µm of a memory lands on the track farthest from
  it (the six markers of R24);
* the antenna diodes of global route are released to the legalizer, since
  the trial stopped on two over a grid column:

  .. code-block:: text

     [WARNING DPL-0010] Blocked layers check failed (2).
      ANTENNA_183
      ANTENNA_186
     [ERROR DPL-0033] detailed placement checks failed.

* flow extraction as sign-off's (R25), and a new ECO stage of two rounds.

2. Route
========

Global route had no overflow. Detailed route ended without markers after
its third iteration (1,696 s), and three antenna rounds left no antenna
net (2,933 s for the stage). The route's diodes broke the placement check
at 7 places (blocked layer) and padding at 9; the ECO's legalization moves
them.

3. Timing
=========

Flow's figures with sign-off's extraction, setup at the slow and hold at the
fast corner:

=====================  ================  ================  ================
Figure                 final stage       ECO round 1       ECO round 2
=====================  ================  ================  ================
clk_core setup         -1.307 ns (745)   -1.292 ns (10)    -0.096 ns (6)
clk_link setup         -0.619 ns (216)   -0.619 ns (216)   -0.619 ns (216)
hold                   +0.001 ns         -0.040 ns (1)     +0.031 ns
cells added            -                 64                5
nets rerouted          -                 1,847             135
router markers         0                 0                 0
antenna nets           0                 15 (no round)     0 (2 rounds)
=====================  ================  ================  ================

Global route had read +0.082 ns on clk_core; the extracted route lost 1.4 ns,
on long nets whose drivers the repair had sized for the estimate. After the
first round the worst path ran through ``fanout33349``, a ``sg13g2_buf_1``
that the round's own repair_design had added, driving 0.32 pF with a
2.0 ns slew, since its new net carried no parasitics then. The second round
sizes such drivers up. The routed top after the ECO has 65,373 cells,
1,243,260 µm² of cell area and 56.3% of the strip; its placement check
passed.

The second round's repair stopped early:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_51203_/Y'
     and net '_17249_' at grid (1407600, 2329200): found route to 1 pins, expected 7

The stage now writes such a stop into the round's summary and goes on, so
the second round did its electrical repair and sizing but only part of its
setup repair.

The clk_link misses are the PHY transmit outputs. The top has no clk_link
register of its own, so its port budgets count from the ideal clock, in the
flow and in sign-off alike (-0.619 ns in both). The partition's
clock-to-output arc of 4.58 ns, nearly all of it the 3.96 ns of clk_link
insertion that its views now give with sign-off's parasitics, leaves no room
for the top's output buffer within the 5.0 ns output budget. R21 read
-0.102 ns with views of the platform's extraction.

4. Own checks on the ECO database
=================================

=====================  ====================================================
Check                  Result
=====================  ====================================================
rule report            clock trunks 1,502 exceptions in 1,992 trunk nets;
                       padding 0; free Metal5 tracks 0
port skew              clk_core 1.561 ns over 361 port registers (limit
                       0.15 ns); clk_link 0.022 ns; clk_ring 0.023 ns
scan shift             all 68 chains through both levels (71 items)
four-state reset       36 of 36 outputs known
utilization            strip 56.3%, within 56 ± 2%
flat timing, func      setup clk_core -0.096 ns, clk_link -1.857 ns; hold met
flat timing, shift     met
=====================  ====================================================

Flat timing's clk_link miss is a PHY receive input into a partition:

.. code-block:: text

   5.00    9.07 v input external delay
   0.72    9.80 v hold33069/X (sg13g2_dlygate4sd3_1)
   ...     (eight delay cells, 5.7 ns at the slow corner)
   0.00   15.02 v u_link0/g_link[0].u_lane.u_checker.data_q[12]$_DFF_P_/D

Flat, the input budget counts from the partitions' registers (4.07 ns of
insertion); with the partition's view, from the ideal clock. The top's hold
repair met the view's hold arc, which carries the partition's insertion, at
the fast corner, and the delay cells take 2.9 times as long at the slow one.
A smaller clk_link insertion in the partition mends this, the PHY transmit
outputs and the port spread together.
