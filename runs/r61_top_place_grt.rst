.. =============================================================================
.. r61_top_place_grt.rst - top placement with the router's congestion, stopped
.. =============================================================================

======================================================================
R61: top placement with the global router's congestion, placer stopped
======================================================================

1. Run
======

``make groute-scu NUM_CORES=8`` at commit ``173ac15`` with R60's fix in
``flow/scu/place.tcl``: the route stage's layer adjustments set before
global placement, which ran with ``-routability_use_grt``.

2. Result
=========

The routability iterations took their congestion from the global router,
which reported congestion in every iteration, but they again inflated no
cell and read the congestion at about 1.016:

.. code-block:: text

   [INFO GPL-0062] Total inflated area:        1767195.367 um^2 (+0.00%)
   [INFO GPL-0049] Routing congestion (1.0164) higher than minimum (1.0168). Consecutive non-improvement count: 3.
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
   Floating point exception

The placer stopped with a floating-point exception as it went back to its
snapshot, and the stage failed. This is a fault of the tool, which the
project does not work round, and the option was taken out again.

3. Where R60's congestion comes from
====================================

A global route with two congestion iterations takes under 20 s, so it
judges a placement quickly. On R60's databases, with the route stage's
layer adjustments, it read as follows.

=================================  ===================  ==================
Database                           Overflow, Metal3     Overflow, total
=================================  ===================  ==================
R60 placement                      151                  522
R60 tree stage                     1,080                2,629
R60 tree stage, 15 extra           not read             1,430
iterations
R60 global route stage (50 extra   9,084                12,026
iterations)
=================================  ===================  ==================

The tree stage's repairs (236 setup buffers, 403 upsized cells and 911
hold buffers, with chains of 25 ``sg13g2_buf_1`` on paths from the
descriptor memory's fetch register) multiply the overflow by five. Fifteen extra iterations of the quick route
bring it down to 1,430, while the global route stage's 50, after its
partition diodes, ended at 12,026; why the stage's iterations diverge is
not yet read.

4. Next
=======

Placement guidance for the strip's large groups (the routes' entries, the
adder and both walkers) from the data flow, judged by this quick global
route after placement and after the tree stage; and a tree stage whose
hold repair does not lay delay chains across the congested centre.
