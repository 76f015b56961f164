.. =============================================================================
.. r16_link_rebuild.rst - partition rebuilt from an empty build folder
.. =============================================================================

==================================================
R16: partition rebuilt from an empty build folder
==================================================

1. Run
======

``make eco-scu_link NUM_CORES=8`` at ``9d84e99`` in an empty build folder,
from synthesis to the routed and extracted block (the ECO stage of the same
command is R17). The flow was that of R11 with two changes: the routing
stage declares the placement padding before its antenna rounds, and the run
used eight threads where R11 used six.

2. Results
==========

Every stage gave exactly the figures of R11, so the flow repeats from
committed files. The following table gives the stage times and results.

=====================  ===========  =============================================
Stage                  Time         Result
=====================  ===========  =============================================
Synthesis to tree      about 8 min  clk_link insertion 3.66 ns slow, as in R11
Global route           107 s        overflow 0, clk_core +0.349, clk_link -0.123
Detailed route         1,926 s      0 violations, 2 antenna rounds, 0 antenna nets
Final                  43 s         clk_core +0.617, clk_link -0.432 ns
=====================  ===========  =============================================

The placement check after filler failed as in R11.

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (16).
   [WARNING DPL-0010] Blocked layers check failed (2).
    ANTENNA_218
    ANTENNA_220

Declaring the padding did not help, because ``repair_antennas`` puts a
diode on a free site next to its gate without consulting it. The project's
rule report on ``6_route.odb`` gave 444 clock-trunk exceptions, 16 padding
exceptions and 0 on the free Metal5 tracks, the same as R14.
