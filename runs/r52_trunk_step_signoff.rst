.. =============================================================================
.. r52_trunk_step_signoff.rst - make signoff with the first trunk step, failed
.. =============================================================================

==============================================================
R52: ``make signoff`` with the top's first trunk step
==============================================================

1. Run
======

``make -j3 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at commit
``008a0f4``, in a build folder that held every stage of R47's flow up to
the top's final stage, rebuilt in R50's session at commit ``f1956f5``.
Those stages were up to date and did not run, so the partition is R47's.
The top's ECO chain (4,126 s) and closing stage (3,055 s, with the trunk
step) ran, then ``signoff run`` on both levels and the own checks.

2. Result
=========

The trunk step did what it did in R51:

.. code-block:: text

   trunk exceptions               18       (7_eco_10, the last closing round)
   Clean-up: 36 nets beside the trunks freed, 92 trunk marker ends kept
   [INFO DRT-0199]   Number of violations = 530.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   trunk exceptions out            0

and the own checks passed but for the port-register spread, with the rule
report at zero at both levels:

.. code-block:: text

   PASS clock trunks: 0 exceptions in 1802 clock trunk nets of clk_core, clk_link, clk_ring
   PASS padding: 0 exceptions among 15811 padded cells, one site 0.48 um
   PASS free tracks: 0 exceptions on 1069 lines every 2.10 um (Metal5 pitch 0.42 um), 123989 Metal5 shapes

Sign-off passed the partition and failed the top:

.. code-block:: text

   SIGNOFF PASS scu_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  routing      4 of 11 items passed
        fail rules/Min_Area/Metal2: 5844 ... clk_core at 2005.920 1971.060 um ...
        fail rules/Min_Area/Metal3: 5846 ...
        fail rules/Min_Area/Metal4: 1308 ...
        fail shorts: 2 shorts: clknet_5_5_0_u_sf.stage_clock to clknet_6_0_0_clk_core_regs on Metal4
             at 1760.160 1816.500 um, clknet_leaf_37_clk_core to g_receive[2].u_channel.held_clock
             on Metal4 at 2908.320 1855.140 um
   FAIL  drc          rule/M4.b at (1760.32, 1816.69), rule/M5.b at (2217.59, 1836.34)
   FAIL  lvs          the same two shorts
   SIGNOFF FAIL scu (not signed off): 27 passed; failed: routing, drc, lvs

Setup in sign-off was +0.100 ns (R47: +0.123 ns), hold +0.031 ns.

3. Cause
========

- **Patches lost.** The wire encoder of ``flow/wire_type.tcl`` took each
  patch's offsets from ``dbWire getShape``, which gives an empty box for a
  patch, so every trunk's minimum-area patches came out of the clean-up as
  ``RECT ( -x -y -x -y )``. The script checked its work on the shapes that
  ``dbWirePathItr`` gives, which leave patches out, so it did not see it.
  The R51 database has the same fault, which its record did not find,
  because no sign-off ran on it.
- **Markers between fixed nets.** The trunk pass left markers between a
  rerouted trunk and another trunk, and between a trunk and a supply
  strap. With both sides fixed, the router neither repaired nor reported
  them, so the clean-up ended at zero markers with two shorts and a
  spacing fault in the layout.

4. Fix
======

Commit ``1fff640``: the patch offsets are read from the wire's data, and
the encoder checks that the raw encoding changes only in the type bits of
each path's opcode. On ``7_eco_10`` every one of 1,802 trunks came back
byte for byte after a round trip to ``FIXED`` and back, and the check
rejects a copy of the encoder that loses the patches, as R52's did. The
clean-up leaves the trunks of a marker without a freed net movable. The
pass and clean-up run twice, in a make stage of their own after the
closing rounds (R53).
