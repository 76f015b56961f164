.. =============================================================================
.. r35_link_freeze_signoff.rst - partition sign-off on the outline at RTL freeze
.. =============================================================================

=========================================================
R35: partition sign-off on the outline at RTL freeze, PASS
=========================================================

1. Run
======

``signoff run signoff/scu_link.toml -j 4 --record`` on the ECO database of
R32 (``build/scu_link/7_eco.odb``, commit ``89ce43b`` and the flow of
``2d94b3c``), 2,064 s. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS scu_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

An earlier run on the ECO database before the memory read nets were buffered
failed one item, which led to that change (R32):

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_receive.u_bits_lo/B_DOUT[28] 65.71 fF (at most 64)

2. Results
==========

The following table gives the main figures against the partition's last
sign-off on the earlier outline (R26).

============================  ======================  ======================
Figure                        R26 (811.6 µm wide)     R35 (frozen outline)
============================  ======================  ======================
Die                           811.6 x 2,060.1 µm      1,038.4 x 1,644.3 µm,
                                                      1,707,441 µm² (goal at
                                                      most 1,710,000)
Utilization                   57.6%                   55.7%
Setup, slow                   +0.190 ns               +0.114 ns
Hold, fast                    +0.027 ns               +0.029 ns
clk_link mean insertion,      3.56 ns                 2.71 ns
slow
Clock-pin slew, typical       101 ps                  117 ps
Port-register spread          within the limit        0.165 ns, within the
(sign-off)                                            limit
Static IR drop                0.125%                  0.077% (0.93 mV)
Power, workload               17.25 mW                16.52 mW
Mutants, all / control        90% / 90%               90% / 90%
DRC (main and extra), LVS     clean                   clean
============================  ======================  ======================

The PHY registers are listed as registers clocked apart for pin timing, and
the PHY ports are timed against the ``clk_link`` pin (specification, section
10.1). Sign-off's clocks check passed with them.

3. Own checks on the same database
==================================

The rule report (``LEVEL=scu_link openroad -exit -no_init
scripts/rule_report.tcl``) shows 0 exceptions to each rule:

.. code-block:: text

   PASS clock trunks: 0 exceptions in 511 clock trunk nets of clk_core, clk_link (23978 shapes, 11426 access patches below Metal4), 1241 leaf nets
   PASS padding: 0 exceptions among 7324 padded cells, one site 0.48 um
   PASS free tracks: 0 exceptions on 782 lines every 2.10 um (Metal5 pitch 0.42 um), 48388 Metal5 shapes
 The floorplan and utilization check passes
(55.7%, outline 1,038.4 x 1,644.3 µm). The scan shift passes on all 12
chains, and the four-state reset check on 36 of 36 outputs. The port-skew
script holds each interface to 0.15 ns and fails the core-side registers at
0.189 ns; the three PHY links spread 0.019 to 0.044 ns.
