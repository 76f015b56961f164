.. =============================================================================
.. r42_clean_signoff.rst - both levels rebuilt from an empty build folder
.. =============================================================================

=========================================================
R42: both levels rebuilt from an empty build folder
=========================================================

1. Run
======

The build folder of R40 was lost with its machine, so both levels were
rebuilt from an empty build folder at commit ``3b88049`` with the steps of
``make signoff``, run side by side to save time:

.. code-block:: text

   make -j2 layouts NUM_CORES=8                  both levels to GDS, ECOs included
   signoff run signoff/scu_link.toml -j 4        once the partition's ECO was written
   make own-checks                               the partition's part, on its ECO database

The commits after ``3b88049`` change run records, the views' manifest and
the top's feed points (section 3.1), none of them an input of a flow
stage. The following table gives the time of each stage. The global
route and route of the top shared the machine with the partition's
sign-off and a mutant run, so they took longer than in R40.

========================  ==========  ==========
Stage                     scu_link    scu
========================  ==========  ==========
place                     126 s       668 s
tree                      234 s       467 s
global route              451 s       1,986 s
route                     2,199 s     3,230 s
final                     66 s        209 s
ECO                       1,695 s     not finished
timing views              125 s       -
========================  ==========  ==========

Every figure of both levels up to the top's final stage equals that of the
run before it (R32 and R35 for the partition, R40 for the top): the flow
repeats exactly with its thread counts pinned.

2. Partition
============

The partition's sign-off ended in SIGNOFF PASS, with 30 checks passed and
the same figures as R35 (the record check compared all 26 with
``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 331 s
   PASS  drc          3 of 3 items passed, 4044 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS scu_link: 30 passed; not applicable: frozen, rebuilt, levels, faults

========================================  ==================
Figure                                    Sign-off (R42)
========================================  ==================
Setup, slow corner, both modes            +0.114 ns
Hold, fast corner                         +0.029 ns
Die area (goal at most 1,710,000 µm²)     1,707,441 µm²
Utilization                               55.7%
Static IR drop                            0.077%
Clock slew, typical corner                117 ps
Mutants, all and control                  90%, 95%
Power, workload                           16.52 mW
========================================  ==================

The partition's own checks on the same database:

.. code-block:: text

   PASS clock trunks: 0 exceptions in 511 clock trunk nets of clk_core, clk_link
   PASS padding: 0 exceptions among 7324 padded cells, one site 0.48 um
   PASS free tracks: 0 exceptions on 782 lines every 2.10 um (Metal5 pitch 0.42 um)
   FAIL core port registers: 328 registers on clk_core, slow spread 0.189 ns,
        mean insertion 1.666 ns; fast spread 0.102 ns, slow spread above 0.15 ns
   PASS phy0 port registers: 36 registers on clk_link, slow spread 0.035 ns
   scan shift: 15 passed, 0 failed (12 chains)
   utilization and floorplan: 10 passed, 0 failed

3. Top
======

The top repeated R40 up to its routed database: global route +0.142 ns,
65,470 cells, a strip utilization of 56.2%, and the same two Metal2 shorts
to ``VDD`` after the route, so its antenna rounds did not run again. Its
first ECO round, now without pin swaps, sized 104 cells up, buffered 14
nets and inserted 36 hold buffers, and its detailed route then started
from 16,349 markers. It ran mostly on one thread, at 5 to 25 minutes an
iteration, because the markers lie in one cluster. After its eleventh
iteration, two and a half hours in, 270 markers were left and nine
iterations remained, so the round was left running when this record was
written:

.. code-block:: text

   Number of violations = 16349, 4097, 3376, 1974, 1610, 1414, 1245, 1033, 741,
                          573, 354, 270

Of the 1,974 markers after the third iteration, 1,512 lay within
(2,800 to 2,950, 1,800 to 1,900) µm, the receive channels' clock gates
and buffers above partition 2 where R40's first round also left its
markers. That window holds 72% cell area and 25 pins per 100 µm²
(12 clock gates, 62 ``sg13g2_buf_8``), against 67% and 22.6 in a window
of the same size over partition 1. The legalization that follows the
repairs moved cells by 1,906 µm in total, at most 23.9 µm, and the round
rerouted every net of each moved cell. With twenty iterations a round and
two rounds, the ECO cannot end within a working session, so the top's
ECO database was not written, the trunk put-back and the clean-up route
did not run, and the top has no ECO sign-off in R42.

3.1 Sign-off of the routed database
-----------------------------------

The routed database (``6_final``) was run through sign-off as a
diagnostic, with a copy of the top's configuration whose ``[files]``
name ``6_final.odb`` and ``6_final.gds`` (``--out`` of its own). Its
verdict and lines:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 110 nets break an antenna rule: _00422_ on Metal3 at u_regs.irq$_DFF_PN0_/D
         (ratio 272.72, at most 200.00), ...
   OPEN  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 17 pins over; worst u_send_walk.g_channel[9].u_count_gate.u_cell/GATE
         2.953 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 6 pins over; worst place29938/X 654 fF (at most 600)
   OPEN  slack        31 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.35484 ns (at least 0), g_lane[0].u_lane.head_select[4]$_DFFE_PN0P_/Q
         to u_axi_write.m_axi_wdata[100]$_DFF_P_/D; 55 of 23447 endpoints miss, by 7.837 ns in all
         fail hold/func/fast_1p32V_m40C: -0.003016 ns (at least 0), u_regs.g_route[0].control_q[1]$_DFF_PN0_/Q
         to u_regs.g_route[1].operand_high_q[10]$_DFF_PN0_/SCD; 1 of 23439 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 225.02 ps (at most 150), g_port[3].u_port.tx_valid$_DFF_PN0_/CLK;
         22 of 11147 pins over
   FAIL  lvs          10 of 11 items passed
         fail shorts: 1 shorts: VDD [clkbuf_3_2_0_u_sf.g_slot[0].high_clock/VDD (2082.48, 1925.91)]
         with g_lane[2].u_lane.g_entry[0].value[44] [_43481_/A2 (2822.88, 1748.25)]
   FAIL  routing      4 of 6 items passed
         fail shorts: 1 shorts: VDD to g_lane[2].u_lane.g_entry[0].value[44] on Metal2 at 2824.120 1746.360 um
   PASS  drc          3 of 3 items passed
   PASS  mutants, gatesim, bench, coverage, equiv, crossings, grid, power, macros (23 checks in all)
   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.0687 % (at most 1), 24.8 mV at partition_diode_2385 (3962.16, 18.9)
   SIGNOFF FAIL scu (not signed off): 23 passed; failed: routing, antenna, ir, lvs, record;
   open: slack, clocks, electrical; not applicable: frozen, rebuilt, faults

The setup figure equals the flow's own (``-0.355 ns``, 55 endpoints), so
the fitted wire values of R40 hold through extraction. The record check
failed because ``runs/signoff.csv`` still held R28's figures of the earlier
outline; its top rows now hold this run's figures. The LVS short is
the route's two Metal2 markers: ``g_lane[2].u_lane.g_entry[0].value[44]``
at ``_43481_/A2`` (2,822.9, 1,748.3) µm crosses a ``VDD`` Metal2 jog.

The first run of the ``ir`` check stopped with an error:

.. code-block:: text

   ERROR ir           0 of 2 items passed
         error drop/VSS: power.sources: ['TopMetal1', 64.05, 2256.45] lies on no wire of VSS

The feed points that the top's configuration includes are written by the
power-grid stage, and the committed copy was still that of the earlier
outline, 2,831 µm tall. It was replaced by the stage's output for the
frozen outline (3,304 points, the highest at 2,218.65 µm) and ``ir`` was
run again alone (``--only ir``, ``--out`` of its own), with the result in
the lines above. VDD passes. The VSS drop lies at the antenna diodes that
the top places beside the partitions' inputs in the 21 µm south gap. Its
cause was not traced in this run.

3.2 Own checks of the routed database
-------------------------------------

The top's own checks were run on the same database (``DB``,
``TOP_NETLIST`` and the SPEF set to ``6_final``):

.. code-block:: text

   FAIL clock trunks: 30 exceptions in 1797 clock trunk nets of clk_core, clk_link, clk_ring
   PASS padding: 0 exceptions among 15811 padded cells, one site 0.48 um
   PASS free tracks: 0 exceptions on 1069 lines every 2.10 um (Metal5 pitch 0.42 um)
   FAIL axi port registers: 357 registers on clk_core, slow spread 0.262 ns
   PASS ring port registers: 102 registers on clk_ring, slow spread 0.023 ns
   FAIL u_link0 port registers: 626 registers on clk_core, slow spread 0.217 ns
   FAIL u_link1 port registers: 626 registers on clk_core, slow spread 0.274 ns
   FAIL u_link2 port registers: 626 registers on clk_core, slow spread 0.574 ns
   FAIL u_link3 port registers: 626 registers on clk_core, slow spread 0.560 ns
   FAIL clk_core setup: WNS -0.355 ns, TNS -7.837 ns over 41501 endpoints at the slow corner (flat, func)
   FAIL clk_core hold: WNS -0.003 ns, TNS -0.003 ns over 41587 endpoints at the fast corner (flat, func and shift)
   PASS clk_link setup: WNS 0.114 ns (flat, func); hold 0.029 ns
   PASS shift: 635 cycles of 40 ns with scan_en and test_mode high, 68 of 68 chains
   PASS utilization: 56.2% of the strip, cells 1258858 um2, macros 93181 um2, strip 2404947 um2
   PASS outline: die 4247.20 x 2245.32 um, 1.89:1, 9.536 mm2

The 30 trunk exceptions lie where the route's trunk pass left Metal3
and Metal2 stubs among the strip's clock gates. Every interface's port
registers spread by more than 0.15 ns. The top's clock tree balances
each partition's pin against the top's mean, not each interface's port
registers against one another (specification, section 10).

4. Not run
==========

The top's ECO did not finish, so ``make own-checks`` and ``signoff run
signoff/scu.toml`` on the top's ECO database, and ``make views``, were not
run. The partition's own checks ran on its ECO database, the top's on its
routed database only.

5. Next
=======

The ECO's route must not start from thousands of markers. The repairs
of a round are to be placed with the cells around them held, so that only
the nets of new and resized cells are rerouted, and the receive channels'
window above partition 2, next to which the route left its two Metal2
shorts, is to be placed at a lower density.
