.. =============================================================================
.. r24_top_grid_stacks.rst - top route with the offset stacks in columns
.. =============================================================================

==================================================
R24: top route with the offset stacks in columns
==================================================

1. Run
======

``make final-scu LINK_DEPS=no`` in a clean copy of ``c628da8`` with one
change, the offset via stacks of the top's power grid (R21). A rail stack
that would meet a free Metal5 track is now rebuilt as three single-cut
columns two Metal2 pitches apart, each with a 0.29 µm Metal2 wire to the
nearer of the two middle Metal5 tracks of its group, as in the partition.
Before, one solid Metal2 jog, 3.6 µm wide, covered the pins of the cells
beneath. The grid moved 5,090 stacks, and pdngen reported every supply
shape connected. The route took 1,423 s against 5,669 s in R21.

2. Results
==========

The following table gives the router's markers after each iteration,
counted under the straps (within 4 µm of a strap's centre) and elsewhere.

=========  ==================  ==================
Iteration  R21, all / under    R24, all / under
=========  ==================  ==================
1          7,968 / 4,463       4,623 / 1,532
2          7,295 / 4,349       3,850 / 1,248
3          3,119 / 2,942       61 / 50
4          2,691 / 2,642       19 / 18
8          2,355 / 2,345       6 / 6
=========  ==================  ==================

The following table gives the timing from the flow's own extraction, setup
at the slow corner and hold at the fast corner.

=================  ==================  ==================
Figure             R21                 R24
=================  ==================  ==================
clk_core setup     -0.896 ns (78)      -0.684 ns (105)
clk_link setup     -0.059 ns (65)      -0.018 ns (6)
clk_core hold      -0.368 ns (806)     -0.193 ns (477)
clk_link hold      -0.478 ns (7)       -0.467 ns (8)
=================  ==================  ==================

The rule report found no exception on the free Metal5 tracks and none on
padding, and 1,333 clock-trunk exceptions. Sign-off's grid check passed on
the routed database.

3. What is open
===============

The six markers that remain sit at one VSS stack 1.34 µm below the
descriptor memory's lower edge, where its pins are. A stack that close to
a macro's pin edge should land on the track of the group below. Antenna
repair did not run, because markers remained (33 antenna nets). IR drop
with single-cut columns, DRC and LVS were not run on this database. The
change entered the flow after R21, whose recorded sign-off predates it.
