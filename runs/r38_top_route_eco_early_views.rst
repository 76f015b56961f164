.. =============================================================================
.. r38_top_route_eco_early_views.rst - top route and ECO on early views
.. =============================================================================

=====================================================
R38: top routed on the frozen outline, ECO not closed
=====================================================

1. Runs
=======

``make eco-scu BUILD_ROOT=build/s5 LINK_DEPS=no
LINK_PNR_VIEWS=build/s5/early_views NUM_CORES=8`` continued the global
route of R36. As in R33, the stages up to the route read the partition's
timing views from its tree stage, and the final stage and the ECO read
the views of the routed partition.

2. Detailed route
=================

The detailed route of the top ended without markers after six iterations
(1,907 s), and three antenna rounds left no antenna violation (3,102 s for
the stage). Holding back 0.15 of Metal3 instead of 0.30 (R36) cost a first
iteration with about twice the markers of R27's route, nearly all Metal2
shorts and spacing in the strip's centre, but the router converged.

.. code-block:: text

   Number of violations = 50024, 12031, 10007, 851, 49, 0
   router violations               0
   antenna nets                    0
   placement check        passed

With sign-off's extraction the final stage measured clk_core at -1.762 ns
(1,083 endpoints, TNS -313.7 ns) against -0.048 ns at global route. Its
worst path ran through an ``sg13g2_and2_1`` driving 0.25 pF with a 1.56 ns
slew, and launched 0.82 ns later than it was captured.

3. ECO
======

The first ECO round (287 cells added, 552 sized up, 4,472 nets rerouted in
1,295 s) brought clk_core to -0.735 ns at 77 endpoints, with 4 router
markers and 61 antenna nets left for the second round. Hold at the fast
corner fell from -0.086 ns to -0.181 ns, at the partitions' core-side
inputs:

.. code-block:: text

   u_link3/tx_link[0] (scu_link)           1.80    1.62   -0.18 (VIOLATED)

A comparison of the final and first-round databases found the cause. The
round's reroute took the core clock's trunk net (``clk_core_trunk``, from
the root to the four partition buffers) partly onto Metal3:

========  ==============================================  ===========================
Database  Route of ``clk_core_trunk``                      Delay of
                                                          ``u_link3_clk_core_buffer``,
                                                          fast
========  ==============================================  ===========================
Final     Metal4 1,169 µm, Metal5 3,177 µm, 0.71 pF        0.39 ns
ECO 1     Metal3 1,448 µm, Metal4 741 µm, Metal5 1,751 µm,  0.77 ns
          0.80 pF
========  ==============================================  ===========================

The partitions' clock pins therefore arrived up to 0.38 ns later, and the
second round inserted 125 hold buffers on the paths into them, at the foot
of the strip beside the partitions' pins. Its detailed route ended clean
after nine iterations, but the reroute after its 116 antenna diodes stalled
at 10% of its fifth iteration with 62 markers, all within x = 2,500 to
2,900 µm and y = 1,670 to 1,700 µm, over partition 2's pins. It was stopped
after 35 minutes.

.. code-block:: text

   Number of violations = 6204, 843, 752, 176, 62
   [INFO DRT-0195] Start 5th guides tiles iteration.
       Completing 10% with 62 violations.

The trunk repair of the ECO stage ran only after the second round. It now
runs after each round (``flow/scu.mk``), so that the second round repairs
on the trunk as it will be signed off. The rule report of the first
round's database counts 135 trunk exceptions in 1,785 trunk nets, no
padding exception and no free-track exception.

4. Timing views
===============

This run, like R33, built the top's placement, tree and global route on the
partition's tree-stage views, and the ECO on its routed views. A clean
``make`` uses the routed views throughout. The next run (R39) does so, with
the trunk repair after each ECO round.

5. Figures
==========

The following table gives the top's figures from global route to the first
ECO round.

==========================  ================  ================  ================
Figure                      Global route      Final (routed)    ECO round 1
==========================  ================  ================  ================
clk_core setup, slow        -0.048 ns, 2      -1.762 ns, 1,083  -0.735 ns, 77
clk_link setup, slow        +0.524 ns         +0.827 ns         +0.827 ns
clk_core hold, fast         +0.031 ns         -0.086 ns, 51     -0.181 ns, 64
Router markers              -                 0                 4
Antenna nets                -                 0                 61
Cell area                   1,253,651 µm²     1,254,723 µm²     1,261,219 µm²
Strip utilization           56.0%             56.0%             56.3%
==========================  ================  ================  ================

Nothing of this run was signed off.
