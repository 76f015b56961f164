.. =============================================================================
.. r58_top_route_timing.rst - first full run of the mended top, stopped
.. =============================================================================

===================================================================
R58: the mended top routes without overflow but misses setup by 1.3 ns
===================================================================

1. Run
======

``make -j3 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at commit
``335929d``, on the build folder of R55 and R56. The partition's synthesis
reran, because the package changed (``TOP_SCAN_CHAINS``), and gave the same
netlist, so every later partition stage was up to date. The top ran from
synthesis. The run was stopped in the top's detailed route, after its global
route stage, once that stage's figures were read (section 3).

2. Partition
============

.. code-block:: text

   SIGNOFF PASS scu_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures equal R55's, with the slow_memory run's new figure
``bench_idle_route_send_rate_pct`` = 100 added. The record was not kept,
because the top's RTL changed after this run, and the partition's sign-off
runs the top's bench.

3. Top
======

The following table gives the top's stages.

===========================  ============================================
Stage                        Figures
===========================  ============================================
Placement (432 s)            strip 50.1%, 7,851 tie cells shared, 20
                             clk_core chains of 581 flops
Tree (395 s)                 strip 55.6%, clk_core -0.365 ns (11
                             endpoints), hold +0.018 ns
Global route (89 s)          no overflow after 8 extra iterations,
                             38.2% of the tracks in use
Repair rounds 1 and 2        -1.589 ns to -1.151 and -1.121 ns
After the stage (2,121 s)    clk_core -1.300 ns, TNS -314.1 ns, 798
                             endpoints; hold +0.030 ns; 68,114 cells,
                             1,347,892 µm², strip 57.3%
===========================  ============================================

Metal3 at 0.05 cleared the congestion of R56 and R57 as the trials
predicted.

4. Cause
========

Every worst path starts at the head of write FIFO lane 3 (its
``head_select`` registers, x = 3,736 µm) or at the ``link_up`` registers of
partition port 3:

.. code-block:: text

   g_lane[3].u_lane.head_select[1] -> g_lane[3].u_lane.skip    -1.30 ns
   g_lane[3].u_lane.head_select[1] -> u_axi_read.credit[6]     -1.06 ns
   g_port[3].u_port.link_up_q[2]   -> g_receive[9]...held_word -1.03 ns
   g_port[3].u_port.link_up_q[2]   -> u_sf.held[1]             -1.03 ns

The route's take was formed from the lane head and the state of the route's
entries, which sit at x = 2,630 µm, and the take then set the lane's pop
and, through the send credit wanted in the same cycle, the read scheduler's
credit counters at x = 1,602 µm. That is a round trip of about 2.2 mm, or a
run of 2.1 mm, in one core cycle. Setup repair buffered these wires into
chains of 26 buffers (2.9 ns on the first path).

5. Fix
======

Commit ``f4f56b2`` forms the lane's pop from its head and a per-link flag
that the route registers from the next state of its entries, asks for the
send credit from the filled entries a cycle after the take, and registers
the SF_COUNT word count. The bench passes every run, with every link and
route at line rate. R59 runs the whole flow again on it.
