.. =============================================================================
.. r43_top_eco_locked.rst - top ECO with the unchanged cells locked
.. =============================================================================

=====================================================
R43: top ECO with the unchanged cells locked
=====================================================

1. Cause
========

R42's first ECO round on the top did not end: its detailed route started
from 16,349 markers and had 270 left after eleven iterations and two and a
half hours, 1,512 of the 1,974 after the third iteration within
(2,800 to 2,950, 1,800 to 1,900) µm above partition 2. The round
legalized with every cell free. The legalizer then shifted neighbours of
the new and resized cells, every net of a moved cell lost its wires, and
the router reworked the densest part of the strip.

2. Fix
======

The round records each cell's master and place before its repairs and
locks every cell that is unchanged when it legalizes (``legalize.tcl``).
New, resized and lifted cells stay free. The legalizer keeps a free cell's
padding but not a locked neighbour's, so after each pass any pair of
abutting cells of which one is padded and one is free has its locked cell
freed, and the pass is repeated (at most five passes). The cells are set
back to placed afterwards.

3. Run
======

Commit ``d96cd31``, ``make eco-scu NUM_CORES=8`` on R42's routed top
(``6_final``, unchanged): the two rounds, the trunk put-back and the
clean-up route of that commit.

.. code-block:: text

   Legalization: 163 cells free, 65365 locked
   Legalization pass 1: 0 padding conflicts beside free cells
   Legalization: 66 cells moved by 801.2 um in all, 375 nets to route again
   Number of violations = 4444, 542, 407, 99, 7, 2, 2, 0          (first round)

   Legalization: 12 cells free, 65519 locked
   Legalization: 6 cells moved by 97.2 um in all, 26 nets to route again
   Number of violations = ..., 33, 23, 0                          (second round)
   Found 114 net violations                                       (antenna, first pass)
   Number of violations = 6418, 625, 481, 39, 21, 15, ..., 0
   Found 1 net violations                                         (antenna, second pass)
   Number of violations = ..., 98, 0
   Found 0 net violations

========================================  ==============  ==============
Figure                                    R42 round 1     R43 round 1
========================================  ==============  ==============
Cells free to move                        65,528          163
Nets rerouted                             not counted     375
Markers after iteration 3                 1,974           99
Detailed route                            > 2.5 h, open   2,065 s, 0
clk_core setup, slow (own extraction)     -               +0.018 ns
clk_core hold, fast                       -               +0.029 ns
========================================  ==============  ==============

The two Metal2 shorts to ``VDD`` that the route left at
``_43481_/A2`` (2,824.1, 1,746.4) µm, where the net crosses a plain
stack's Metal2 array, were cleared in the round's seventh iteration.

The second round, then the last, ended as follows on its own extraction:

.. code-block:: text

   clk_core       setup WNS   -0.004 ns   TNS     -0.004 ns   failing      1   slow corner
   clk_core       hold  WNS    0.028 ns   failing      0   fast corner
   antenna rounds                    2
   antenna nets                      0
   _61940_/Y                               2.51    2.58   -0.07 (VIOLATED)     (max slew, 3 pins)

Its repairs had met timing, and the diodes' reroute took the last 22 ps
and put one net over its slew limit. The trunk pass then found 52 trunk
nets with shapes below Metal4 (the route's 30, and leaf nets that became
trunks when the rounds gave far clock pins a buffer of their own) and
routed all 52 on Metal4 and Metal5, leaving 147 markers, 107 of them in
(2,800 to 3,000, 1,800 to 2,000) µm. The whole-block clean-up route of
``trunk_repair.tcl`` then stood at 147 markers through three iterations:

.. code-block:: text

   Number of violations = 147, 147, 147

With every net routed, the router keeps each net's wires and reaches
none of the markers. It was stopped there, so R43 wrote no ECO database
and had no sign-off.

4. Fixes that followed
======================

- A third round after the trunk put-back repairs what the diodes and the
  trunks' new routes cost, with diodes where its own reroute needs them
  and no new clock-pin buffers, which would make new trunks (commit
  ``47c4bf6``).
- The top's clean-up route (``trunk_clean.tcl``) first destroys the wires
  of the nets that share a marker with a trunk and keeps the trunks'
  own. Run on R43's put-back database (commit ``07eb0fc``), it freed 60
  nets and routed to zero markers:

  .. code-block:: text

     Number of violations = 1139, 179, 159, 20, 1, 1, 0

  The router still ripped up and rerouted some trunks among those
  markers: 13 of 1,800 trunk nets had shapes below Metal4 afterwards,
  against none after the put-back.
