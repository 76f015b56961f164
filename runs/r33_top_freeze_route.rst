.. =============================================================================
.. r33_top_freeze_route.rst - top on the outline at RTL freeze
.. =============================================================================

=====================================
R33: top on the outline at RTL freeze
=====================================

1. Runs
=======

``make final-scu BUILD_ROOT=build/s5 LINK_DEPS=no
LINK_PNR_VIEWS=build/s5/early_views NUM_CORES=8`` placed and routed the top
on the frozen outline (4,247.2 x 2,245.3 µm, 9.54 mm², 1.89:1). So that the
top could start while the partition was routed, its stages up to the route
read timing views written from the partition's tree-stage database of R32;
the final stage and the ECO read the routed partition's views. A clean
``make`` uses the routed views throughout.

2. Global route
===============

With the stock adjustments of the top (0.65, 0.5, 0.15, 0.15 on Metal2 to
Metal5) the global route still overflowed after 80 rerouting iterations, an
hour, and was stopped. With the partition's adjustments (0.30, 0.30, 0.05,
0.05) it ended without overflow after 50 iterations:

.. code-block:: text

   Metal2          456932        157929           34.56%             0 /  0 /  0
   Metal3          553575        323836           58.50%             0 /  0 /  0
   Metal4          631961         98742           15.62%             0 /  0 /  0
   Metal5          601214        295598           49.17%             0 /  0 /  0

The following table gives the figures after the tree and after global
route, with its two repair rounds.

==========================================  ====================  ====================
Figure                                      Tree                  Global route
==========================================  ====================  ====================
clk_core setup, slow                        -0.097 ns, 8          -2.066 ns, 132
                                            endpoints             endpoints
clk_link setup, slow (PHY outputs)          +0.787 ns             +0.951 ns
clk_core hold, fast                         +0.020 ns             -0.128 ns
clk_core mean insertion / spread, slow      3.35 / 0.81 ns        3.23 / 0.57 ns
Cell area, strip utilization                1,226,368 µm², 54.9%  1,260,986 µm²
==========================================  ====================  ====================

The PHY transmit outputs, which missed by 0.619 ns in R28, now meet with
+0.95 ns: the partition's PHY registers sit 2.06 ns after its pin and the
top's trunk adds 0.53 to 0.58 ns.

3. Cause of the clk_core miss
=============================

The worst path runs through the FP64 adder of the store-and-forward path,
whose 2,054 cells spread over 1.9 mm of the strip (10% to 90% of them over
0.97 mm). One of its nets carries 0.59 pF behind a ``sg13g2_buf_16``:

.. code-block:: text

   4    0.59    0.13    1.12    6.63 ^ wire34174/X (sg13g2_buf_16)
   2    0.01    0.49    2.16    8.79 v _50653_/Y (sg13g2_inv_1)

The strip is 570.8 µm tall on the frozen outline, against 722 µm in R27, so
the placer spread the central logic along it, and the wider die lengthens
every hop. Keeping the adder and the channel walks together (a placement
region for each) is the next attempt.

A trial kept the store-and-forward path's cells in a column of the strip's
full height at the die's centre (an inclusive region of 239.9 x 572.2 µm for
its 75,490 µm² at 55%), in a scratch build. The timing-driven global
placement stopped in its rebuffering with RSZ-2008 (``buffering pin
_63361_/X: wire step options empty``), so the region was not taken into
the flow and its effect on the adder's paths was not measured.

4. Trunk pass
=============

The first run of this global route stopped in the trunk pass on the
``clk_ring`` net, whose port pin lies on Metal3 at the west edge, where no
path from Metal4 exists (DRT-0255). Nets with a port pin below Metal4 are
now left to the signal route.

5. Overflow after the repair rounds
===================================

The rerun of the global-route stage (after the trunk-pass fix) ended its
first global route without overflow, but the incremental reroute of the
second repair round left five gcells over their horizontal capacity by one
track each: four in the column of a ``VSS`` strap's via stacks at
x = 1,954 µm in the densest part of the strip, and one in the south gap at
x = 1,339 µm beside the ``clk_link`` trunk.

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:22 usage:23 overflow:1
       bbox = (1951.2000, 1893.6000) - (1958.4000, 1900.8000) on Layer -

The route stage starts only from a global route without overflow. The
stage now routes the whole block again from scratch when the rounds leave
overflow, and stops if overflow remains. On this placement that reroute,
after the repairs had added their cells, ended with more overflow than the
incremental one:

.. code-block:: text

   Metal3          553575        327622           59.18%             1 /  0 /  2
   Metal4          631961         98598           15.60%             1 /  1 / 10
   Metal5          601214        300577           50.00%             3 /  0 / 62
   Total          2243682        883655           39.38%             5 /  1 / 74
   [ERROR GRT-0116] Global routing finished with congestion.

The detailed route was therefore not started. The overflow and the setup
miss both come from the central logic packed into the centre of the
570.8 µm strip, and the next attempt is at placement: a lower placement
density there, or regions for the store-and-forward path and the channel
walks, judged again at global route.

A second trial in a scratch build placed the top with routability-driven
global placement, as the partition is placed. Its tree stage came to
-0.013 ns on clk_core (against -0.097 ns), and its first global route ended
without overflow in 352 s (against 580 s). Its two repair rounds took 540 s
and 654 s, but again left overflow, and the whole reroute after them ended
with 306 tracks over, most on Metal2. The placement change is kept, and the
repairs at global route, which add their buffers in the full centre of the
strip, are the next thing to change.

6. Status
=========

The results of the detailed route, the ECO and sign-off of this top follow
in the table of runs when they exist; the README gives the state at its
commit.
