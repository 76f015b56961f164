.. =============================================================================
.. r63_eco_route_trial.rst - ECO round on R59's routed top, cause of the restart
.. =============================================================================

=====================================================================
R63: why an ECO round rerouted the top, and a round that does not
=====================================================================

1. Run
======

Trials of the top's first ECO round (``flow/scu/eco.tcl``, 4 to 6 threads)
on R59's routed database (commit ``f4f56b2``), each in a folder of its own
outside the build folder. The round's steps were stopped one at a time and
the router's first iteration read after each, and the nets without wires
and the nets whose wires changed were counted after every step.

2. Cause
========

Up to legalization no wire is lost or changed apart from the 836 nets that
the round itself changed. The incremental global route at the end of the
round then finds some gcells over capacity after it reroutes those nets,
rips up every net through such gcells, and drops their wires:

.. code-block:: text

   Routing: 4382 nets without wires before the detailed route, 836 changed

Of the 3,546 extra nets, 3,137 signal and 409 clock nets touch no edited
cell. They are the long nets of the strip's centre (median span 264 um
against 32 um for the block, 28% of the block's total span), so the
detailed route has to fit a large share of the wiring back into the densest
area and behaves as a route from scratch. The clock-pin split of the first
round (31 buffers, each at the centroid of clock pins up to 1.5 mm apart)
leaves 407 tracks over after the first reroute; without it 52 remain, which
still start the rip-up.

========================================================  ================  ============================
Trial                                                     Nets without      Router, first iteration
                                                          wires
========================================================  ================  ============================
Read back, no edit                                        0                 510 markers
Wires of 4,046 random nets destroyed                      4,046             2,414 at 30%
Round as in R59                                           4,382             85,824 (30 min)
Round without the clock-pin split                         1,451             7,614 at 30%
Round with congestion allowed at the incremental route    842               14,950 (4 min 20 s)
========================================================  ================  ============================

3. Fix
======

``eco.tcl`` now ends its incremental global route with
``-allow_congestion``, so that the few gcells left over go to the detailed
router instead of starting the rip-up. The round stops with an error when
more than 1.2 times its changed nets plus 50 are left without wires. On the
round as in R59 the check stops it:

.. code-block:: text

   Error: eco.tcl, 226 the incremental global route left 4382 nets without wires for 836 changed ones

The round with the fix routed as follows (markers after each iteration).

.. code-block:: text

   14950  2035  1714  584  381  306  271  209  209  172  93  85  43  43  ...  1  0

The detailed route ended at 0 markers after 4,013 s of the round, against
R59's round, which had reached 16,871 markers after four iterations. The
round's timing after extraction is not usable yet:

.. code-block:: text

   clk_core       setup WNS   -9.206 ns   TNS  -6180.607 ns   failing   2380   slow corner
   clk_core       hold  WNS   -2.166 ns   failing    168   fast corner

Its worst path runs from ``u_regs.route_index`` to a route entry through a
``sg13g2_buf_4`` (``place34153``) that reads a load of 2.12 pF, behind
which one ``sg13g2_inv_1`` takes 9.66 ns. R59's database read -0.494 ns on
the same paths, so the round's route or its extraction gave some nets a
load far beyond their wiring before the round. Which one, and whether the
congestion left to the detailed router detoured them, is not yet read, so
the fix makes a round end but does not yet make it usable.

4. Left open
============

The diode rounds reroute through ``legalize_diodes`` in the procedures that
both levels share, whose incremental global route is left as it was, so
that the partition's signed-off layout stages stay up to date. The clock-pin
split still places each buffer at a centroid of pins up to 1.5 mm apart.
Neither the top's remaining ECO rounds nor its sign-off ran on this fix,
because the top of the current RTL does not pass global route (R60).
