.. =============================================================================
.. r40_top_fitted_parasitics.rst - top global route on fitted wire parasitics
.. =============================================================================

=====================================================
R40: top global route on fitted wire parasitics
=====================================================

1. Cause
========

R39's top read +0.081 ns at global route and -1.637 ns once routed and
extracted (1,297 endpoints). The same netlist was compared in two ways:
the wire capacitance of every net from the global route's estimate and from
sign-off's extraction (``6_final_slow.spef``), and the per-layer length of
its global-route guides.

The following table gives the extracted capacitance against the estimate,
by the size of the estimate.

==================  =======  ==========================
Estimate            Nets     Extracted / estimated
==================  =======  ==========================
below 5 fF          26,567   0.68
5 to 20 fF          20,328   1.00
20 to 50 fF          7,989   1.21
above 50 fF          4,884   1.54
==================  =======  ==========================

A least-squares fit over the 3,556 nets above 50 fF, with the guides'
length on each layer, gave the extraction's capacitance per length at the
slow corner against the estimate's:

.. code-block:: text

   final slow  Metal2=0.1124 Metal3=0.2059 Metal4=0.1433 Metal5=0.2044 fF/um
   GR est      Metal2=0.1115 Metal3=0.1665 Metal4=0.1330 Metal5=0.0752 fF/um

Metal5 carries 2.7 times the platform's value. In the strip every Metal5
signal runs between the horizontal supply straps that stand between the
free tracks, so its coupling is far above that of the small blocks that
the platform's values come from. Metal3 differs by the slow corner's scale
of 1.12 alone. The estimate also gave every cut 2 ohm against the
technology LEF's 20 ohm, which sign-off's extraction uses.

2. Fix
======

The top's global route now reads layer values fitted to the extraction
(``flow/scu/layer_rc.tcl``, specification section 7.4), scaled by 1.12 at
the slow and 0.88 at the fast corner, with 20 ohm a cut, and its repairs
keep 0.2 ns of setup in hand instead of 0.1. On R39's netlist, globally
routed again, the fitted values read -0.955 ns (TNS -367 ns) where the
platform's read -0.252 ns; after the fit, nets above 50 fF still carried
1.06 times their estimate, and the tenth that differed most up to 1.27
times.

The ECO's setup repair now sizes and swaps pins first, which keeps every
net and its extracted parasitics, and buffers only what is left. The trunk
pass on a routed block stops after three iterations, and the clean-up route
clears the rest on all layers.

3. Results
==========

``make eco-scu BUILD_ROOT=build/s5 LINK_DEPS=no NUM_CORES=8`` restarted at
the global route from R39's tree stage. The following table gives the
figures of each stage. Setup and hold of the global route are on the
fitted estimate, those of the final stage on sign-off's extraction.

==========================  ================  ================  ================
Figure                      R39 routed        Global route      Final (routed)
==========================  ================  ================  ================
clk_core setup, slow        -1.637 ns, 1,297  +0.142 ns         -0.355 ns, 55
clk_core TNS                -434.2 ns         0                 -7.8 ns
clk_link setup, slow        +0.803 ns         +0.209 ns         +0.802 ns
clk_core hold, fast         -0.026 ns, 18     +0.004 ns         -0.003 ns, 1
Router markers              0                 -                 2
Antenna nets                4                 -                 110
Cells                       65,200            65,470            65,470
Strip utilization           55.9%             56.2%             56.2%
==========================  ================  ================  ================

The repair rounds at global route inserted 225 and 22 buffers and sized up
629 and 65 cells. The detailed route took 1,636 s and ended with two
Metal2 shorts to VDD on one net, so the route stage's antenna rounds, which
run only on a route without markers, did not run and 110 antenna nets were
left to the ECO's last round.

4. First ECO round
==================

The first round's sizing pass read +0.152 ns after sizing 89 cells and
swapping pins on 37, and the buffering pass that follows found no
violation. Hold took 36 buffers. Extracted again, the round came to
-0.359 ns at ten endpoints (TNS -0.99 ns), with 983 nets rerouted, 276
router markers after its eight iterations and 129 antenna nets:

.. code-block:: text

   clk_core       setup WNS   -0.359 ns   TNS     -0.987 ns   failing     10   slow corner
   clk_core       hold  WNS    -0.01 ns   failing     12   fast corner

Its worst path is one that the sizing pass had read as met. The round was
replayed on the routed database in a session of its own, step by step up
to the sizing pass, with and without pin swaps. Every step before the
sizing left the path at -0.304 ns. With swaps the pass read +0.444 ns on
it, mostly through one ``sg13g2_a22oi_1`` that it timed at 0.940 ns, where
the extraction puts it at 1.664 ns with the same load:

.. code-block:: text

   with swaps     0.065    0.887    0.940    7.301 ^ _53483_/Y (sg13g2_a22oi_1)
   extracted      0.065    0.965    1.664    8.025 ^ _53483_/Y (sg13g2_a22oi_1)

Without swaps the pass read +0.111 ns on the same path, by sizing its
``sg13g2_and2_1`` and ``sg13g2_nand2_1`` up. The ECO's setup repair no
longer swaps pins.

The markers lay in two clusters at (2,820 to 2,930, 1,845 to 1,860) µm, in
the strip above partition 2, among 28 clock buffers and 11 clock gates of
the receive channels. There every clock net drops from Metal4 to its pins,
and the router was still clearing them (322, then 276) when its
iterations ran out. A round's route now has twenty iterations, as the
route from scratch needed ten.

5. Trunks after the first round
===============================

The first round's reroute again moved the core clock's trunk: the
partitions' clock pins arrived up to 0.30 ns later at the slow corner
(``u_link3`` 2.206 to 2.502 ns). The trunk pass found 99 trunk nets with
shapes below Metal4 and rerouted all of them in its three iterations, but
left their via stacks among the receive channels' clock gates. The
clean-up route that followed started from 919 markers and ran on one
thread (cpu time equal to elapsed time):

.. code-block:: text

   Number of violations = 919, 920, 920, 625, 562, 492, 347, 341, 234

It was stopped after 40 minutes, in its ninth iteration. The trunks are
now put back once, after the second round, and the clean-up route is
bounded at sixteen iterations.

6. Second round, cut off
========================

The second round started from the first round's database with the ECO
script of commit 3b88049 (no pin swaps, twenty route iterations); the first
round had run with that of commit e603b66. Its sizing pass read +0.150 ns
after sizing 34 cells, and its hold pass found 101 endpoints at the fast
corner, all on ``u_link3``'s ``tx_data`` inputs, and inserted 43 buffers.
The machine was shut down during its detailed route, and the build folder
with every database of R40 was lost with it, so the round's routed figures,
the trunk put-back and the clean-up route were never read. The flow was
rebuilt from an empty build folder at commit 3b88049 (R42).

7. Not checked
==============

No sign-off run was made on R40's databases. Its figures above come from the
flow's own reports on sign-off's extraction (``6_final`` and ``7_eco_1``).

