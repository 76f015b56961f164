.. =============================================================================
.. r36_top_groute_strip.rst - top global route on the frozen outline
.. =============================================================================

==============================================
R36: top global route without overflow, -0.048 ns
==============================================

1. Runs
=======

``make groute-scu BUILD_ROOT=build/s5 LINK_DEPS=no
LINK_PNR_VIEWS=build/s5/early_views NUM_CORES=8`` on the routability-driven
placement of R33's second trial, now the flow's placement. Its tree stage
gives clk_core -0.013 ns, clk_link +0.787 ns and hold +0.023 ns, as in that
trial.

2. Buffers in the south gap
===========================

A rerun of R33's second trial, stopped after each repair round, listed the
nets with pins both below and above the partitions. There were none after
the antenna repair, 36 after the first round and 38 after the second. Each
ran through a buffer named by the repair of long wires (``wire34416``) at
the foot of a channel between partitions, for example:

.. code-block:: text

   net34379   _71595_   (sg13g2_a22oi_1)  at 1,718.4 / 1,682.1 µm
              wire34416 (sg13g2_buf_8)    at 1,698.7 /     3.8 µm
   net29949   wire34416                   to place29950 at 2,920.8 / 1,682.1 µm

The buffers lie at the x of the channels (1,056 to 1,076 µm and 2,112 to
2,134 µm) and at the bottom rows of the south gap. The repair had put them
in a channel, where there are no rows, and the legalizer moved them to the
nearest row below. Their nets then crossed a partition twice, and one of
them took 229 gcells of Metal2 with no capacity, which is the 229 tracks of
Metal2 overflow in that trial's whole reroute. The partitions' pin
locations as the timer sees them were checked and are correct.

The stage now lifts every cell that a repair added below the strip, and
that serves the strip, straight up to the strip's first row before the
legalizer runs (``flow/scu/strip.tcl``). The ECO does the same.

3. First run: the whole reroute did not converge
================================================

With the lift, the first round moved 28 cells and the second 12. The second
round's incremental reroute still ended with congestion, and the whole
reroute that follows ran 100 iterations without clearing it. The router
then dropped a clock net's non-default rule and started its iterations
again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 63/100
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_g_lane\[1\].u_lane.g_entry\[2\].entry_clock
   [INFO GRT-0102] Start extra iteration 1/100

The run was stopped in the third such cycle. In the earlier trial every
gcell of horizontal overflow lay in the columns of the supply stacks near
the strip's centre (x = 1,951 to 1,994 µm and 2,815 to 2,901 µm), one or two
tracks over, while Metal4 carried 13% and Metal2 34% of their tracks.

4. Fix
======

Two changes went into the next run:

* The tree builder's non-default rule is taken off every clock net, as the
  partition already does. The top had 552 such nets.
* Metal3, the lower horizontal layer, is held back by 0.15 instead of 0.30
  in the global route and the ECO's incremental route.

The first global route then ended without overflow in 53 s, against 396 s
with 43 of its 50 extra iterations before. Neither repair round left
congestion, so no whole reroute was needed, and no cell was lifted.

.. code-block:: text

   Total          2383831        822786           34.52%             0 /  0 /  0

The following table gives the figures after the tree and after global route
with its two repair rounds.

==========================================  ====================  ====================
Figure                                      Tree                  Global route
==========================================  ====================  ====================
clk_core setup, slow                        -0.013 ns, 1          -0.048 ns, 2
                                            endpoint              endpoints
clk_link setup, slow (PHY outputs)          +0.787 ns             +0.524 ns
clk_core hold, fast                         +0.023 ns             +0.031 ns
Overflow                                    -                     0
Cells, cell area                            61,820, 1,231,644 µm² 65,237, 1,253,651 µm²
Strip utilization                           55.1%                 56.0%
==========================================  ====================  ====================

The first route's clock trunk pass routed 1,782 of 1,783 trunk nets. With
no overflow and timing within 0.05 ns, the detailed route was started.
Holding back less of Metal3 may cost the detailed router more iterations
in the strip's centre; its result follows in the table of runs.
