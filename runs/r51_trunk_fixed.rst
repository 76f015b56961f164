.. =============================================================================
.. r51_trunk_fixed.rst - top's last trunk step with the trunks' wiring fixed
.. =============================================================================

==============================================================
R51: the top's trunks put back with their wiring fixed
==============================================================

1. Run
======

A fourth attempt at the top's clock trunk rule, after the trunk route
before the signal route (R31), the put-back with a clean-up route (R43) and
that clean-up with lifted guides (R44). The input is R50's closed database
(``7_eco.odb``, 20 trunk exceptions), copied to a side folder. The two
sessions ran the scripts of commit ``008a0f4`` on six threads each:

.. code-block:: text

   TRUNK_STEP=route TRUNK_IN=a0 TRUNK_OUT=a1 openroad ... flow/trunk_repair.tcl
   TRUNK_IN=a1 TRUNK_OUT=a2 openroad ... flow/scu/trunk_clean.tcl

The second session ran with its trunks fixed, which ``008a0f4`` switches
on with ``TRUNK_FIXED=1``; the trial's copy of the script did so
unconditionally.

2. Cause
========

The rule report of R50's closed database names short Metal3 pieces beside
pins, one to seven shapes a net:

.. code-block:: text

   FAIL clock trunks: 20 exceptions in 1791 clock trunk nets of clk_core, clk_link, clk_ring
        g_receive[6].u_channel.held_clock (1 shapes, Metal3 2.12 um at 2914.94 1869.32)
        g_receive[5].u_channel.held_clock (4 shapes, Metal3 1.64 um at 2914.46 1858.82)
        clknet_0_g_lane[2].u_lane.g_entry[2].entry_clock (5 shapes, Metal3 12.68 um at 2829.02 1737.86)
        clknet_5_29_0_u_sf.stage_clock (3 shapes, Metal3 3.08 um at 2672.54 1892.00)
        ...

The trunk pass puts such nets back on Metal4 and Metal5 (``trunk
exceptions left 0`` in every run since R43). The detailed router of the
clean-up route that follows then rips up trunks that share a marker with
the freed nets and routes them again on every layer, and so do the later
ECO rounds. Lifting the trunks' guides (R44) did not stop it, because the
router leaves the guides to clear a marker.

3. Fix
======

The router neither rips up nor reroutes a net whose wiring is of type
``FIXED``, and with a fixed net in the block its rip-up-all passes become
incremental ones. ``flow/wire_type.tcl`` encodes a net's wire again path by
path with a new type and checks that its shapes come out unchanged. The
clean-up route marks every trunk ``FIXED`` before its route and ``ROUTED``
after it, so that only the nets at the trunk pass's markers move. Setting
all 1,791 trunks took 2.1 s.

4. Result
=========

The trunk pass rerouted the 20 nets and left 58 markers after its three
iterations. The clean-up freed the 25 nets that those markers name:

.. code-block:: text

   Clean-up: 25 nets beside the trunks freed, 63 trunk marker ends kept
   [INFO DRT-0199]   Number of violations = 312.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 0.

=============================  ===================  ===================
Figure                         R50 closed           R51
=============================  ===================  ===================
Trunk exceptions               20 of 1,791          0 of 1,791
Padding, free tracks           0, 0                 0, 0
Router markers                 0                    0
Antenna violations             0                    0
clk_core setup, slow           +0.153 ns            +0.152 ns
Hold, fast                     +0.031 ns            +0.030 ns
=============================  ===================  ===================

Setup and hold are the flow's own, on each database's extraction with
sign-off's RC; the R50 figures are those of its sign-off run. Trunk,
padding and free-track counts are the rule report's
(``scripts/rule_report.tcl``) on each database, antennas ``check_antennas``.
The clean-up route took 322 s.

5. Outcome
==========

The step closed the trunk rule on the database it was tried on, but no
sign-off ran on it. R52 then found two faults of this commit's step that
the rule report and the router's markers do not show: the wire encoder
lost every trunk's minimum-area patches, and markers between two fixed
nets were neither repaired nor reported. R51's database has the first
fault and so is no clean layout. Both are fixed in ``1fff640``
(``runs/r52_trunk_step_signoff.rst``).
