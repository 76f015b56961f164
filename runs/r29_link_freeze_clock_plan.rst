.. =============================================================================
.. r29_link_freeze_clock_plan.rst - partition clock plan on the frozen outline
.. =============================================================================

======================================================
R29: partition clock plan on the outline at RTL freeze
======================================================

1. Runs
=======

The partition was placed on the frozen outline (1,038.4 x 1,644.3 µm, 433
rows, specification 7.1.2) and taken through the clock-tree and
global-route stages five times, each with ``make groute-scu_link
BUILD_ROOT=build/s5 NUM_CORES=8``, while the clock plan of specification
10.1 was settled. Placement took 57 s and met setup (clk_core +0.770 ns,
clk_link +0.258 ns before the tree). The side-channel step placed 360
feedthrough buffers and left out the 63 clock nets.

.. code-block:: text

   side channel feedthroughs: 360, clock nets left out: 63
   PHY registers on their own branch: 108
   clk_link gate copies: 3
   PHY branch: 14 delay buffers, mean arrival 1.929 ns at the slow corner

2. Trials
=========

The following table gives each trial at global route, with parasitics
estimated from the routes.

=====  ==============================================  ==================  ==================  ================
Trial  Clock plan                                      clk_link setup      clk_link hold       Hold buffers
                                                       (slow)              (fast)              at the tree
=====  ==============================================  ==================  ==================  ================
1      one tree, PHY branch bare (0.56 ns)             met                 -1.639 ns, 546      682
                                                                           endpoints
2      bands and trunk, the builder balancing them,    +0.024 ns           -0.155 ns           832
       PHY branch bare
3      as 2, PHY branch delayed to 2.0 ns              +0.991 ns           -0.073 ns           not counted
4      as 3, clock gates follow their registers        see R32             see R32             see R32
=====  ==============================================  ==================  ==================  ================

Trial 1 built one tree over the whole domain. At global route a lane's
gated branch (``u_hold_gate``, the receive buffer's write registers between
the macro pairs) reached its registers 1.6 ns after the ungated ones:

.. code-block:: text

   0.47    0.94 ^ delaybuf_34_clk_link/X (sg13g2_buf_8)     [0.14 ns estimated at the tree]
   0.41    1.59 ^ g_link[1].u_lane.u_hold_gate.u_cell/GCLK (sg13g2_slgcp_1)
   0.30    2.50 ^ g_link[1].u_lane.region_write_data[36]$_DFF_P_/CLK

The macro stack blocks every layer that a clock may use, so a branch across
it must detour through the side channel, which the tree builder's estimate
does not see. Trial 2 split the domain into three bands with a trunk up the
side channel (specification 10.1). The builder balanced the bands and their
gated branches with chains of up to 22 delay buffers, and the whole domain
came to about 3.4 ns, while the bare PHY branch stayed at 0.56 ns. Hold
repair then padded the framers' CRC paths into the transmit registers with
delay cells, and those paths were left with +0.02 ns of setup. Trial 3
delayed the PHY branch to 2.0 ns with 14 buffers in front of its root. The
first routed pass of trial 3 (R32) then showed two lanes' hold gates placed
north of the stack with their registers between the pairs, at 2.31 ns
against 1.42 ns for the domain at the fast corner. Trial 4 moves each
clock gate to its registers in the band that holds most of them, and
copies it, on the same enable, for its registers in another band (three
copies, the lanes' hold gates). The domain's mean insertion fell from
3.37 ns to 2.68 ns at the slow corner, and the tree stage needed 6,000 µm²
less of cells.

Two other forms were tried and dropped. A second ``clock_tree_synthesis``
in the same session, for the bands alone, stops with CTS-0065 (its
characterization tables), and the builder's ``-clk_nets`` list takes an
escaped name with its braces (CTS-0056). The global route after the tree
stopped with GRT-0183 (heap underflow) on a lane's hold clock, which the
tree's non-default rule caused; the rule is now taken off every clock net.

3. Port registers
=================

The tree stage levels the port registers of each interface by clock
buffers in front of the early ones (``clock_balance.tcl``). The first form
inserted several buffers at once, counted a clock gate's pin as a port
register, and widened the core-side spread from 0.844 ns to 1.057 ns with
1,893 buffers. It now leaves clock gates out, inserts one buffer per net in a
round and stops once the widest group no longer narrows. On trial 4 the
core-side registers came from 0.154 ns to 0.099 ns with 121 buffers and the
PHY groups spread 0.017 to 0.047 ns.

4. Outcome
==========

Trial 4 is the clock plan of the pass. Its routed result and sign-off are
in R32. The top's port registers were not levelled this way (R30).
