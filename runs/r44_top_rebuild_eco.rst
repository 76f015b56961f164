.. =============================================================================
.. r44_top_rebuild_eco.rst - top rebuilt with the rail stacks, ECO in three rounds
.. =============================================================================

=============================================================
R44: top rebuilt with the rail stacks, ECO in three rounds
=============================================================

1. Run
======

The top was rebuilt from its power grid at commit ``d96cd31``, which adds
stacks to rails that pdngen left without them. The partition and its
views are R42's. The ECO was started with ``make eco-scu`` at commit
``07eb0fc``, and its scripts changed while it ran, each before the step
that reads it began: the clean-up route lifts the trunks' guides from
``9e47cd6``, the third round buffers slow gates from ``ec593cc``, and the
fourth round, added in ``2037a0e``, was run by hand with that commit's
command once the third had ended.

.. code-block:: text

   make place-scu NUM_CORES=8          power grid and placement
   make final-scu NUM_CORES=8          tree, global route, route, final
   make eco-scu NUM_CORES=8            ECO rounds 1 to 3, trunk put-back, clean-up
   openroad ... flow/scu/eco.tcl       round 4 (ECO_SIZING_ONLY=1), then the GDS
   signoff run signoff/scu.toml -j 4
   make own-checks                     the top's part

The ECO's make stamp holds the digest of ``07eb0fc``, so the next
``make`` runs the ECO again.

========================  ==========
Stage                     scu
========================  ==========
power grid                23 s
place                     817 s
tree                      457 s
global route              2,002 s
route                     3,480 s
final                     212 s
========================  ==========

2. Power grid
=============

.. code-block:: text

   Offset via stacks: 4970
   Stacks added to rails without them: 56

All 56 went to the south gap's last VSS rail at 18.9 µm, which had one
stack before. Placement, the tree and global route came out as in R42 but
for the clock trunk in the south gap (clk_link setup +0.645 against
+0.629 ns after the tree). The route left two markers again, and its
final stage read:

.. code-block:: text

   clk_core       setup WNS   -0.347 ns   TNS     -6.568 ns   failing     55   slow corner
   clk_core       hold  WNS    0.002 ns   failing      0   fast corner
   antenna nets                    115

3. ECO
======

Each round legalized with its unchanged cells locked and routed to zero
markers:

=======================  ===========  ===========  ===========  ===========  ===========
Step                     Round 1      Round 2      Trunk        Clean-up     Round 3
=======================  ===========  ===========  ===========  ===========  ===========
Cells added / upsized    59 / 13      5 / 1        -            -            24 / 1
Clock pins buffered      5            2            -            -            0
Cells free / moved       157 / 62     34 / 17      -            -            35 / 3
Nets rerouted            353          83           55 trunks    57 freed     65
Markers, by iteration    3,551, 433,  1,534, 169,  -            1,090, 247,  1,563, 124,
                         319, 2, 0    109, 2, 0                 194, 12, 8,  91, 0
                                                                8, 0
Antenna nets left        121          0 (two       -            -            0
                                      passes)
Trunk exceptions out     -            55           0            8            8
clk_core setup, slow     -0.508 ns    +0.022 ns    -            +0.015 ns    -1.470 ns
clk_core hold, fast      +0.027 ns    +0.010 ns    -            +0.017 ns    +0.028 ns
=======================  ===========  ===========  ===========  ===========  ===========

Timing is the flow's own on each step's extraction with sign-off's RC.
The top's clean-up route freed 57 nets and reached zero markers, where
the partition's clean-up had stood still in R43, and left 8 trunks with
shapes below Metal4 after lifting 13 guides.

The third round's ``repair_design`` found 15 nets over the fanout limit
of 8, which the first two rounds had not reported, and buffered 21 nets
with ``sg13g2_buf_1``. Its timing repair read those nets without
parasitics (worst slack +0.027 ns before the repair), and after the
reroute and extraction setup stood at -1.47 ns over 213 endpoints:

.. code-block:: text

   u_axi_write.pack_select[5]$_DFF_PN0_/Q    0.72    4.66
   _47716_/Y (sg13g2_inv_8)                  0.18    4.84
   fanout35051/X (sg13g2_buf_1)  cap 0.20    0.97    5.81
   fanout35050/X (sg13g2_buf_1)  cap 0.15    1.14    6.95
   ...
   u_axi_write.m_axi_wdata[73]$_DFF_P_/D            11.39   slack -1.47

The round's output was kept as ``7_eco_5``, and a fourth round was added
(commit ``2037a0e``) that sizes cells and adds hold delay only, so that
every net its repair reads has been extracted. It was run by hand on
``7_eco_5`` with the command of the new recipe.

The fourth round sized 32 cells up, added 2 hold cells and rerouted 58
nets (markers 1,107, 179, 175, ..., 0, no antenna net):

.. code-block:: text

   clk_core       setup WNS   -0.223 ns   TNS     -0.274 ns   failing      2   slow corner
   clk_core       hold  WNS    0.031 ns   failing      0   fast corner
   g_port[2].u_port.reg_rdata_q[19]$_DFF_P_/Q    0.30    0.33   -0.03 (VIOLATED)   (max capacitance)

Its repair had read +0.074 ns. The worst path now runs through
``place26794`` (``sg13g2_buf_4``) driving 0.40 pF, a net that the round
rerouted. Each round thus ends within a few tenths of a nanosecond of
its target, and what its reroute costs is seen only in the next.

4. Sign-off of the ECO database
===============================

``signoff run signoff/scu.toml -j 4`` on the fourth round's database
(``7_eco``), with ``signoff/pending`` as it stood after R42:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row scu:antenna: remove the row
   OPEN  electrical
         fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
         g_port[2].u_port.reg_rdata_q[19]$_DFF_P_/Q 325.7 fF (at most 300), hold33548/X 322.4 fF
   OPEN  slack
         fail setup/func/slow_1p08V_125C: -0.22278 ns (at least 0),
         g_lane[0].u_lane.head_select[5]$_DFFE_PN0P_/Q to u_axi_write.m_axi_wdata[117]$_DFF_P_/D;
         2 of 23447 endpoints miss, by 0.2739 ns in all
   FAIL  lvs          fail pending/*: nothing fails under the pending row scu:lvs: remove the row
   FAIL  routing      fail pending/*: nothing fails under the pending row scu:routing: remove the row
   OPEN  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 175.62 ps (at most 150), u_fetch.fetch_data[62]$_DFF_P_/CLK;
         6 of 11147 pins over
   FAIL  ir           fail pending/*: nothing fails under the pending row scu:ir: remove the row
   PASS  drc, power, bench, coverage, gatesim, rtl, equiv, crossings, grid, placement, ...

Antennas, LVS, routing and the static drop now pass, and their pending
rows, which sign-off reports as failures while nothing fails under them,
were removed after the run. The drop is 0.11% on VSS and 0.13% on VDD
(1.29 and 1.53 mV), against 2.07% on VSS in R42. Slew passes; capacitance
fails at 4 pins, of which the worst is a register's output. Hold passes
at both corners.

5. Own checks
=============

.. code-block:: text

   FAIL clock trunks: 9 exceptions in 1800 clock trunk nets of clk_core, clk_link, clk_ring
   PASS padding: 0 exceptions among 15811 padded cells, one site 0.48 um
   PASS free tracks: 0 exceptions on 1069 lines every 2.10 um (Metal5 pitch 0.42 um)
   FAIL axi port registers: 357 registers on clk_core, slow spread 0.266 ns
   PASS ring port registers: 102 registers on clk_ring, slow spread 0.028 ns
   FAIL u_link0 .. u_link3 port registers: slow spread 0.226, 0.278, 0.574, 0.563 ns
   FAIL clk_core setup: WNS -0.223 ns, TNS -0.274 ns over 41501 endpoints at the slow corner (flat, func)
   PASS clk_core hold: WNS 0.031 ns (flat, func and shift); clk_link setup 0.114 ns, hold 0.029 ns
   PASS shift mode: every clock met (flat)
   PASS scan shift: 68 of 68 chains
   PASS utilization: 56.4% of the strip; outline, keep-out, pins, macros, partitions, tracks
   PASS reset check: 36 of 36 outputs known; partition checks as in R42

The port-register spread has one cause at the top. The partitions'
groups hold the receive-lane entries, which sit behind clock gates, and
east of the centre those arrive up to 0.4 ns after the other registers
of their group (``g_port[3]`` registers at 4.17 ns against a partition
side at 3.61 ns in R42's database). The tree balances each partition's
pin against the mean of all 10,996 top registers, not each interface.

6. A fifth round
================

A second sizing-only round on the signed-off database (``ECO_IN=7_eco``,
``ECO_OUT=7_eco_6``) rerouted 17 nets and ended at clk_core setup
-0.029 ns at one endpoint, hold +0.031 ns, no markers and no antenna net,
on the flow's extraction. The recipe now runs it as the last round
(commit ``ff7958c``). Its database was streamed and run through sign-off
as a diagnostic (a copy of the configuration with ``[files]`` at
``7_eco_6``, ``--out`` of its own):

.. code-block:: text

   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.029406 ns (at least 0),
                 g_lane[0].u_lane.skip$_DFFE_PN0P_/Q to u_axi_write.m_axi_wdata[96]$_DFF_P_/D;
                 1 of 23447 endpoints miss
   OPEN  electrical   capacitance: 4 pins over, worst 325.7 fF (at most 300)
   OPEN  clocks       slew/typ: 175.63 ps (at most 150), 6 of 11147 pins over
   FAIL  record       setup_slack_ns: -0.029406, recorded as -0.22278
   SIGNOFF FAIL scu (not signed off): 27 passed; failed: record; open: slack, clocks, electrical

Every other check passes on it, LVS, routing, antennas, DRC and the
drop included. ``runs/signoff.csv`` keeps the figures of the sign-off
in section 4, which ran on the configuration itself.
