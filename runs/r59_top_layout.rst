.. =============================================================================
.. r59_top_layout.rst - make signoff on the mended RTL with the registered take
.. =============================================================================

=====================================================================
R59: ``make signoff`` on the mended RTL, partition signed off, top routed
=====================================================================

1. Run
======

``make -j3 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at commit
``f4f56b2``, on the build folder of R58. The partition's stages were up to
date (its layout is R55's) and its sign-off ran again, because it runs the
top's bench. The top ran from synthesis. This record was written while the
top's ECO rounds ran, and gives the stages reached by then.

2. Partition
============

.. code-block:: text

   SIGNOFF PASS scu_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 25 recorded figures equal R55's, with
``bench_idle_route_send_rate_pct`` = 100 added to ``runs/signoff.csv``.
Mutants: 26 of 30 and 18 of 20 in control caught, the same survivors as
R55.

3. Top
======

The following table compares the top's stages with R58.

==========================  =======================  ==========================
Figure                      R58 (``335929d``)        R59 (``f4f56b2``)
==========================  =======================  ==========================
Placement, clk_core         -0.059 ns                +0.007 ns
Tree, clk_core setup        -0.365 ns, 11 endpoints  -0.100 ns, 2 endpoints
Global route stage, setup   -1.300 ns, 798,          -0.430 ns, 198,
                            TNS -314.1 ns            TNS -14.2 ns
Global route stage, hold    +0.030 ns                -0.059 ns at partition
                                                     ``tx_data`` inputs
Detailed route              not run                  4,547 s, 8 iterations,
                                                     86,692 to 508 markers
After routing, setup        -                        -0.494 ns, 215 endpoints,
                                                     TNS -25.0 ns
After routing, hold         -                        -0.152 ns, 22 endpoints
Strip utilization           57.3%                    57.1%
==========================  =======================  ==========================

The registered take removed every path of R58's kind. The worst paths
after routing run from the descriptor memory's fetch register
(``u_fetch.fetch_data``) to the channels' ``gap_q`` registers, the paths
that R56 also showed after its tree. The router's 508 markers are 358
shorts and 150 spacing, 356 of them on Metal2, 71 on Metal3 and 81 on
Metal4; the ECO rounds reroute the nets they touch, as on the frozen RTL
(R46, R47).

4. ECO round 1
==============

On sign-off's parasitics the first ECO round read the same -0.494 ns and
repaired it to -0.218 ns at 108 endpoints by sizing alone (323 cells),
the worst now at the enable of the routes' entry clock gates
(``u_sf.g_route[*].g_entry[*].u_high_gate``), which the lane heads reach
across the strip and which close earlier than a register in the tree. Hold
repair added 46 buffers. Legalization moved 180 cells and left 836 nets to
route again, but the round's detailed route starts over the whole block
while the router's markers remain: its first iteration took 18 min and
ended at 87,826 markers, its second at 28,400 after 11 min, and the third
and fourth at 24,756 and 16,871, about 12 min each. R47's rounds
started from a route that the router had left with fewer markers, and its
five rounds and the closing stage took 2 h 30 min in all. At this rate
each round takes one to three hours, so the ECO chain, the closing stage and the
top's sign-off could not end within the session, and the run was left to
be stopped with it.

5. Next
=======

The databases of every finished stage stay in the build folder, so the
next run restarts at the ECO rounds. Two causes are to be read there
before it: why a round reroutes the whole block (the route's 508 markers,
or the Metal3 adjustment of 0.05, which fills the lower horizontal layer),
and the entry clock gates' enables, which could be registered, or the
entries placed nearer the lanes.

6. Left unchecked
=================

The ECO rounds, the closing stage, the top's sign-off, the own checks,
flat timing and the views were not finished on this RTL.
