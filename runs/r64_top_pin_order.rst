.. =============================================================================
.. r64_top_pin_order.rst - top of the route mends, AXI pins reordered
.. =============================================================================

=======================================================================
R64: top of the route mends with the AXI address channels by the memory
=======================================================================

1. Runs
=======

A new machine, so the build folder started empty. ``make abstract-scu_link
NUM_CORES=8`` rebuilt the partition to its views at commit ``1341861`` in
38 minutes. Placement trials of the top ran in folders of their own on
views written from the partition's placed database, and the chosen
floorplan then ran in the build folder with ``make final-scu NUM_CORES=8``
at commit ``2bfd27a``, and ``make eco-scu NUM_CORES=8`` took it through the
ECO chain and, at commit ``1d9a157``, the closing rounds.

2. Cause of R60's congestion
============================

On R60's placement (reproduced here to the digit: clk_core +0.094 ns at
placement, -0.904 ns with 911 hold buffers after the tree stage) the
registers of each DMA walker lay along the strip by field. For send channel
8 the mean x of each field was as follows.

====================  ===========
Field                 Mean x (um)
====================  ===========
``address_q``         about 700
``gap_q``             about 2,250
``words_left_q``      about 3,150
``blocks_left_q``     about 3,600
``block_words_q``     about 3,700
====================  ===========

Each walker was drawn between its AXI address pins, which in name order lay
at x 1,135 to 1,414 um (AR) and 1,418 to 1,697 um (AW), and the descriptor
memory at the north-east corner (x 3,430 to 4,213 um), which loads every
field. The number of nets whose pins lie on both sides of a vertical line
through the strip peaked at 2,225 at x = 2,500 um, while a column of the
strip holds about 2,075 horizontal tracks (83 gcells of 7.2 um with about
25 tracks each on Metal3 and Metal5). Every gcell over capacity in a quick
global route of the placement lay in two columns at x 2,425 to 2,525 um.
The tree stage's worst path ran from the memory's fetch register to
``gap_q`` of send channel 8 through 25 ``sg13g2_buf_1`` (3.3 ns) that the
setup repair had strung along the 2.5 mm between them.

3. Trials
=========

Each trial was placed and read by a global route with two congestion
iterations and the route stage's layer adjustments. The table gives the
largest number of nets across a vertical line.

=============================================  ===========  ===========  ==============
Trial                                          Nets across  Overflow     clk_core at
                                                                         placement
=============================================  ===========  ===========  ==============
R60's floorplan (pins in name order)           2,225        407          +0.094 ns
Placement density 0.58 instead of 0.65         3,564        not routed   -4.969 ns
AR, R, clock, W, B, AW from west to east       1,958        85           +0.079 ns
R, W, B, AW, AR, clock in the W data           1,696        38           +0.052 ns
=============================================  ===========  ===========  ==============

The lower density spread every group over the strip and failed. With the
address channels at the east end, next to the memory, both walkers sit
together between their pins and the memory, and the data channels stay at
the centre, where the 128-bit paths to the four partitions start. The last
order was taken, with ``irq``, ``rst_core_n`` and ``clk_core`` kept at the
middle of the pin row, as before (``flow/scu/floorplan.tcl``).

4. Stages
=========

The following table compares the stages with R60.

==========================  ===========================  ===========================
Figure                      R60                          R64
==========================  ===========================  ===========================
Nets across, widest column  2,225                        1,736
Placement, clk_core         +0.094 ns                    -0.049 ns (13 endpoints)
Quick global route after    407                          12
placement, overflow
Tree stage, clk_core setup  -0.904 ns, 410 endpoints     +0.278 ns
Tree stage, repair          236 setup and 911 hold       26 setup and 809 hold
                            buffers                      buffers
Quick global route after    2,629                        30
the tree, overflow
Global route stage          12,026 over after 50         0 over, usage 35.6% (63 s)
                            iterations (65 min)
Global route stage, setup   not reached                  clk_core +0.139 ns,
                                                         clk_link +0.147 ns
Global route stage, hold    not reached                  +0.030 ns
Strip utilization           56.8% (tree)                 56.6% (global route)
==========================  ===========================  ===========================

5. Route and final stage
========================

The detailed route took 2,725 s and left 12 router markers after its eight
iterations (R59: 508). The final stage's extraction read as follows.

.. code-block:: text

   clk_core       setup WNS   -0.531 ns   TNS    -11.534 ns   failing     98   slow corner
   clk_link       setup WNS    0.726 ns   TNS      0.000 ns   failing      0   slow corner
   clk_core       hold  WNS   -0.034 ns   failing      5   fast corner
   cells                         67459
   strip utilization              56.6 %

The worst setup paths end at the port registers of partitions 0 and 3
(``g_port[0].u_port.tx_data``), the far ends of the 128-bit read path.

6. ECO chain
============

The chain's rounds on sign-off's extraction read as follows (clk_core at
the slow corner, hold at the fast corner).

=====  ===============================  ==========  ==========  =======  =========  =======
Round  Kind                             Setup       Hold        Cells    Nets       Markers
                                                                added    rerouted
=====  ===============================  ==========  ==========  =======  =========  =======
1      repair, clock-pin split          -0.170 ns   -0.019 ns   79       485        0
2      repair, diodes (3 rounds)        -0.161 ns   -0.043 ns   11       119        0
3      trunks back on Metal4, Metal5    -           -           -        87         -
4      trunk clean-up                   -0.162 ns   -0.050 ns   -        56 freed   0
5      repair, diodes                   -0.944 ns   +0.029 ns   47       99         0
6      sizing only                      -0.135 ns   +0.032 ns   2        61         0
7      sizing only                      -0.135 ns   +0.032 ns   0        4          0
=====  ===============================  ==========  ==========  =======  =========  =======

The first round's incremental global route left no net without wires
beyond the 485 that it changed, and its detailed route ended at 0 markers
in 589 s, so R63's fault did not return on an uncongested strip, and no
net came back with a load beyond its wiring. Round 5 buffered nets that
the diodes had taken over the fanout limit with ``sg13g2_buf_1`` (one
drove 0.377 pF at a 2.4 ns slew), which the sizing rounds then upsized, as
in R44.

After round 7 one endpoint was left, the enable of partition 1's send
port clock gate (``g_port[1].u_port.u_tx_gate``), at -0.135 ns. Its path
ran through a ``sg13g2_nand4_1`` that took 1.44 ns into 96 fF, and a
second path to it through a fanout buffer of drive 1 that took 0.97 ns
into 0.2 pF. Sizing cannot mend the first, since the gate has no larger
drive. The closing rounds (``flow/scu/close.tcl``) now mend such stages
on every path within 0.05 ns of failing: a buffer or inverter whose
output slew exceeds 0.8 ns takes drive 8, and a logic gate gets a
``sg13g2_buf_8`` beside it for all its loads. A trial round with the
buffer alone moved the endpoint's worst path to the second one
(-0.127 ns). The closing stage then ran again from round 7 with the new
step.

7. Closing rounds
=================

The closing stage first ran from round 7 with the new step at a bound of
0.8 ns, which mended one stage in each of its two repair rounds:

.. code-block:: text

   7_eco_8   slow stage: fanout41797 sg13g2_buf_1 to sg13g2_buf_8, 1.262 ns
   7_eco_9   slow stage: _68694_ (sg13g2_nand4_1), 1.719 ns, gets eco_stage_buffer_0 for 1 loads

Each round's worst path to the clock gate's enable started at another
register, because the enable gathers ``link_up`` from the port registers
of all four partitions, 4 mm apart, through a cone of small gates. After
round 10 the worst path ran from ``g_port[3].u_port.link_up_q[1]``
through a fanout buffer of drive 1 (0.74 ns slew), a ``sg13g2_buf_2``
into 0.2 pF (0.63 ns) and a ``sg13g2_o21ai_1`` into 41 fF (0.65 ns), each
under the bound. A trial round with a bound of 0.5 ns on round 9's
database mended those three stages and read clk_core +0.146 ns with hold
at +0.031 ns and 0 markers, so the bound became 0.5 ns (commit
``e8ea22a``) and the closing stage ran again from round 7.

=====  =========================  ==================  ==================  =======
Round  Kind                       Setup, bound 0.8    Setup, bound 0.5    Markers
=====  =========================  ==================  ==================  =======
8      closing repairs, sizing    -0.054 ns           +0.128 ns           0
9      closing repairs, sizing    -0.038 ns           +0.144 ns           0
10     sizing only                -0.033 ns           +0.144 ns           0
=====  =========================  ==================  ==================  =======

With the bound of 0.5 ns round 8 upsized the fanout buffer and buffered
the ``sg13g2_o21ai_1``, and round 9 found nothing more to mend. Hold
ended at +0.031 ns at the fast corner, and the block at 68,012 cells and a
strip utilization of 56.8%.

8. Left unchecked
=================

The top's sign-off, its own checks (rule report, scan shift, port-register
spread, flat timing, utilization), the integration figures and the
hand-off views were not run on this layout. The partition's own checks ran
on its rebuilt database with the figures of R55 (rule report 0, 0 and 0,
12 scan chains, core-side spread 0.167 ns).
