.. =============================================================================
.. r60_top_groute_overflow.rst - top of the route mends, stopped at global route
.. =============================================================================

=======================================================
R60: top of the route mends, global route over capacity
=======================================================

1. Run
======

``make groute-scu NUM_CORES=8`` on the RTL of commit ``173ac15`` (each link
owns its lane entry, forwarded transfers lower ``m_axi_rready`` for a
cycle), on the build folder of R59. The partition's stages were up to date.
The top ran from synthesis and was stopped in the repair rounds of its
global route stage, because the route stage starts only on an empty
congestion report.

2. Stages
=========

The following table compares the top's stages with R59.

==========================  ===========================  ===========================
Figure                      R59 (``f4f56b2``)            R60 (``173ac15``)
==========================  ===========================  ===========================
Placement, clk_core         +0.007 ns                    +0.094 ns
Tree, clk_core setup        -0.100 ns, 2 endpoints       -0.904 ns, 410 endpoints,
                                                         TNS -92.4 ns
Tree, hold                  met                          +0.020 ns, 911 hold buffers
Strip utilization at tree   55.5%                        56.8%, 65,731 cells
Global route                no overflow                  12,026 overflow after 50
                                                         extra iterations (65 min)
==========================  ===========================  ===========================

The tree stage's worst path runs from the descriptor memory's fetch
register to a send walker's ``gap_q``, as in R59, but now through a chain
of 25 ``sg13g2_buf_1`` left by the stage's repairs (3.3 ns of the path).

3. Congestion
=============

.. code-block:: text

   Metal2          478766        232119           48.48%             1 /  6 / 606
   Metal3          827212        544540           65.83%            21 /  2 / 9084
   Metal4          662497        135462           20.45%             2 /  7 / 301
   Metal5          627228        290900           46.38%            12 /  1 / 2035
   Total          2595703       1203021           46.35%            36 / 16 / 12026
   [WARNING GRT-0115] Global routing finished with congestion.

Of the 8,185 gcells in the congestion report, 6,277 lie over the partitions,
where Metal1 to Metal4 have no capacity: the router sent nets about 1 mm
(145 gcells each) over partition 2 on Metal3. The rest lie in the strip
between x = 2,300 and 2,650 um, short of horizontal tracks. The netlist
differs from R59's only in the lanes and the routes, but the global
placement put the strip's large groups elsewhere. The following table gives
the mean x of some groups (instances named by hierarchy, from the tree
stage's database and R59's final one).

==============================  ============  ============
Group                           R59 (um)      R60 (um)
==============================  ============  ============
``u_sf.g_route`` (entries)      2,560         2,150
``u_sf.u_adder``                1,651         1,186
``u_send_walk.g_channel``       1,644         2,246
``u_receive_walk.g_channel``    2,964         2,534
``u_axi_read.g_mask``           1,202         2,941
==============================  ============  ============

The entries and both walkers, each about 67,000 to 96,000 um2 with 64-bit
and 128-bit buses in and out, met above partition 2. The placer's own
congestion estimate did not see this: its routability iterations read a
weighted congestion of 1.10 to 1.16 and at most 1.06 in the worst 2% of
tiles, and inflated no cell (+0.00%), because its estimate counts the
vertical layers, which have room, with the horizontal ones, which do not.

4. Fix tried
============

The placement was to take its congestion from the global router, with the
route stage's layer adjustments set before it (``-routability_use_grt``),
so that the routability iterations would see the horizontal shortage. R61
ran it, and the placer stopped with a floating-point exception; the option
is out again.

5. ECO rounds
=============

R59's first ECO round rerouted the whole block (section 4 of its record).
Trials on R59's routed database, with one router iteration each, read as
follows.

=================================================  =====================================
Trial                                              First router iteration
=================================================  =====================================
Read back, fillers removed, no edit                510 markers in 1 min 48 s, wires kept
As above, incremental global route with no edit    510 markers, no net loses its wire
Wires of 4,046 random nets destroyed               2,414 markers at 30% of the iteration
ECO round 1 (sizing, 46 hold buffers, 180 cells    22,159 at 30%, 85,824 at its end
moved, 4,382 nets without wires)                   (30 min), as a route from scratch
=================================================  =====================================

A new session therefore keeps the routed wires, and neither the incremental
global route nor the unrouted nets explain the restart. Some edit of the
round breaks the wiring of most of the block in the router's view; which one
is not yet found. The round's incremental global route now uses the route
stage's layer adjustments (Metal3 0.05 instead of 0.15), and the round
writes the number of nets without wires before its detailed route.

6. Left unchecked
=================

The top was not routed, so no ECO, sign-off, own check, flat timing or view
was made on this RTL. The bench, coverage and mutants passed on it
(commit ``173ac15``).
