.. =============================================================================
.. r39_top_routed_views.rst - top rebuilt on the routed partition's views
.. =============================================================================

=========================================================
R39: top rebuilt on the routed partition's views, ECO open
=========================================================

1. Runs
=======

``make eco-scu BUILD_ROOT=build/s5 LINK_DEPS=no NUM_CORES=8`` rebuilt the
top from its floorplan on the views of the routed partition (R32), as a
clean build does, with the global-route changes of R36. Before the ECO
stage started, its recipe gained the trunk repair after the first round
(R38), and the top's stream stopped doubling the standard cells that the
partition's GDS carries again.

2. Results up to the route
==========================

The following table gives the figures of each stage. Setup and hold of the
tree and the global route are on the flow's estimates, those of the final
stage on sign-off's extraction.

==========================  ================  ================  ================
Figure                      Tree              Global route      Final (routed)
==========================  ================  ================  ================
clk_core setup, slow        -0.013 ns, 1      +0.081 ns         -1.637 ns, 1,297
clk_link setup, slow        +0.629 ns         +0.392 ns         +0.803 ns
clk_core hold, fast         +0.016 ns         +0.030 ns         -0.026 ns, 18
Overflow                    -                 0                 -
Router markers              -                 -                 0
Antenna nets                -                 -                 4
Cell area                   1,228,131 µm²     1,250,129 µm²     1,251,027 µm²
Strip utilization           54.9%             55.9%             55.9%
==========================  ================  ================  ================

The detailed route converged in eight iterations (50,041, 12,073, 9,230,
832, 91, 1, 1, 0 markers, 1,647 s), and three antenna rounds left four
antenna nets. The partitions' clock pins arrive within -0.04 to +0.10 ns
of the top's own registers at the slow corner, against up to +0.46 ns in
R38's first ECO round.

Between global route and the routed, extracted block clk_core lost 1.7 ns.
The worst paths run through weak cells that the detailed route left with
long wires, for example an ``sg13g2_nand4_1`` driving 0.13 pF with a 2.32 ns
slew on the way to the AXI write data:

.. code-block:: text

   1    0.13    2.32    1.91    9.59 v _53647_/Y (sg13g2_nand4_1)
   3    0.07    0.71    0.98   10.57 ^ _53648_/Y (sg13g2_nand2_2)

3. ECO
======

The first round added 212 cells, sized up 12 drivers and rerouted 3,854
nets, but ended worse than it started, with 104 router markers after eight
iterations:

.. code-block:: text

   clk_core       setup WNS    -2.63 ns   TNS   -505.866 ns   failing    576   slow corner
   clk_core       hold  WNS   -0.042 ns   failing     30   fast corner

Its worst path runs through a buffer that the round itself inserted to
split a fanout, ``fanout34553`` (``sg13g2_buf_1``), which the reroute left
driving 0.27 pF with a 1.72 ns slew. The round repairs on the extracted
parasitics of the nets that exist, and estimates the nets that it creates
from their placement, so a new net that the router detours is not seen
until the next extraction. On the partition, whose nets are short, two
rounds were enough (R32); in the top's strip, where the router detours
nets around the centre, they are not.

The trunk repair that now follows the first round rerouted the trunks on
Metal4 and Metal5 in a detailed route of their own, which started from the
round's 104 markers and did not converge:

.. code-block:: text

   Number of violations = 1538, 746, 699, 611, 596, 580, 576, 567

It was stopped after 25 minutes, so the second round, the final trunk
repair and the sign-off of this database did not run. The trunk pass sets
no iteration limit, and on a database with markers it should have one.

4. Next
=======

The top's timing is lost between global route and the routed block, and the
ECO rounds do not recover it. The next attempt should compare the global
route's parasitics with the extraction on the worst nets, repair at global
route against that difference, and let the ECO's new nets be routed and
extracted before the round's last timing repair.
