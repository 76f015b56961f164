.. =============================================================================
.. r32_link_freeze_route.rst - partition routed on the outline at RTL freeze
.. =============================================================================

==================================================
R32: partition routed on the outline at RTL freeze
==================================================

1. Run
======

``make abstract-scu_link BUILD_ROOT=build/s5 NUM_CORES=8`` took the
partition from synthesis to its ECO database and timing views, with the
clock plan of R29 (trial 4) and the trunk route of R31. The global-route
stage routed the 510 clock trunk nets first, the route stage took 881 s and
left no router marker, and the ECO ran its two rounds and the trunk repair
(``trunk_repair.tcl``) on sign-off's parasitics. Its first round buffered
the memory read nets longer than 200 µm, because in an earlier run of this
pass the reroutes of each round left another read pin just over its 64 fF
limit, and sign-off failed the electrical check on ``B_DOUT[28]`` at
65.7 fF. Sign-off of this database is in section 4.

.. code-block:: text

   clock trunk nets routed first: 510 of 510
   stale routes renewed            5        (second ECO round)
   trunk exceptions               10        (after the second round)
   trunk exceptions left           0        (trunk pass)
   router markers                  0        (clean-up route)

2. Results
==========

The following table gives the extracted figures after routing and after
the ECO, against the partition of the routed pass (R25, R26).

============================================  ==================  ==================  ==================
Figure                                        R25 (811.6 µm)      Routed (6_final)    ECO (7_eco)
============================================  ==================  ==================  ==================
Setup, clk_core / clk_link, slow              +0.513 / +0.190 ns  +0.149 / -0.176 ns  +0.650 / +0.114 ns
Hold, fast                                    +0.027 ns           -0.034 ns           +0.030 ns
clk_link mean insertion, slow                 3.44 ns             2.73 ns             2.73 ns
PHY registers' insertion, slow / fast         on the main tree    -                   2.06 / 0.88 ns
Cell area, utilization                        562,235 µm², 57.6%  551,607 µm², 55.6%  552,864 µm², 55.7%
Die                                           811.6 x 2,060.1 µm  1,038.4 x 1,644.3   1,038.4 x 1,644.3
                                                                  µm                  µm
Rule report: trunks, padding, free tracks     474, 1, 0           5, 0, 0             0, 0, 0
Port spread: core side / PHY links, slow      0.187 / 0.544 ns    -                   0.189 / 0.019 to
                                                                                      0.044 ns
============================================  ==================  ==================  ==================

The clk_link insertion fell because no clock net crosses the macro stack any
more and no feedthrough buffer sits on a clock net. The PHY registers reach
the top's PHY budgets with a clock-to-output arc of about 2.6 ns from the
partition's pin (R33). The ECO's first round placed two antenna diodes in the
padding of their neighbours (DPL-0011) in an earlier run of this pass, so
the ECO and the route stage now legalize their diodes, and the padding
count is 0.

3. Open
=======

The core-side port registers spread by 0.189 ns at the slow corner against
the 0.15 ns of specification 10.3. The tree stage levelled them to 0.140 ns
on its estimate, and routing widened them again. This is the partition's
one own-check miss.

4. Sign-off
===========

See the table of runs for the recorded sign-off of this database.
