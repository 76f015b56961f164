.. =============================================================================
.. r53_trunk_rounds_signoff.rst - top ECO with the repeated trunk step, sign-off
.. =============================================================================

==============================================================
R53: the top's trunk step in rounds, sign-off of the top
==============================================================

1. Run
======

In the build folder of R52, at commit ``b41dd92``:

.. code-block:: text

   make eco-scu NUM_CORES=8                      ECO chain, closing rounds, trunk rounds, GDS
   signoff run signoff/scu.toml -j 6 --record
   make own-checks

The ECO chain (4,090 s) and the closing rounds (2,255 s) ran at commit
``1fff640``, whose trunk step had two fixed rounds; the run was stopped as
the trunk stage began and ``make eco-scu`` was started again at
``b41dd92``, whose chain and closing stages are the same, so that only the
trunk stage ran (1,811 s). The partition was not rebuilt, and its verdict
is R52's sign-off run (``SIGNOFF PASS scu_link: 29 passed``), which the
top's levels check read. The build folder was not emptied, so this is no
clean ``make signoff``.

2. Trunk rounds
===============

==============  =============  ===============  ===========  =======
Round           Trunks routed  Freed nets       Left out     Markers
==============  =============  ===============  ===========  =======
1               18             36               4            0
2               4              2                1            0
3               1              4                0            0
==============  =============  ===============  ===========  =======

A trial in a side folder on a copy of the same ``7_eco_10`` gave the same
counts round for round.

3. Sign-off and own checks
==========================

.. code-block:: text

   SIGNOFF PASS scu: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS clock trunks: 0 exceptions in 1802 clock trunk nets of clk_core, clk_link, clk_ring
   PASS padding: 0 exceptions among 15811 padded cells, one site 0.48 um
   PASS free tracks: 0 exceptions on 1069 lines every 2.10 um (Metal5 pitch 0.42 um), 123987 Metal5 shapes
   PASS clk_core setup: WNS 0.095 ns, TNS 0.000 ns over 41501 endpoints at the slow corner
   PASS clk_core hold: WNS 0.031 ns, TNS 0.000 ns over 41587 endpoints at the fast corner

==============================  ==================  ==================
Figure                          R47                 R53
==============================  ==================  ==================
Trunk exceptions, top           18 of 1,802         0 of 1,802
Setup, top, sign-off            +0.123 ns           +0.095 ns
Hold, top, sign-off             +0.031 ns           +0.031 ns
DRC, LVS, routing               clean               clean
IR drop, top                    0.128%              0.128%
Port spread, worst group        0.568 ns            0.569 ns
==============================  ==================  ==================

Every own check passed but the port-register spread, which is R47's
within 1 ps at each group (partition core side 0.189 ns, top AXI 0.268 ns,
partitions 0.227 to 0.569 ns). The scan shift, the reset check and flat
timing in both modes passed. ``--record`` wrote the top's figures to
``runs/signoff.csv``. The 28 ps of setup that the rounds cost come from the
42 freed nets rerouted around the fixed trunks.

4. Not run
==========

``make views`` and the release runs were not repeated on this database,
so the hand-off views of release 1.0 remain R47's.
