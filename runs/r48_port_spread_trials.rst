.. =============================================================================
.. r48_port_spread_trials.rst - second and third attempts at port-register spread
.. =============================================================================

=====================================================
R48: trials on port-register spread, both levels
=====================================================

1. Runs
=======

Trials in side folders on the databases of R47 (commit c2146d5), while R47
went on. None of them changed a committed file. Each trial copied its input
database and ran a modified copy of a stage script:

=====  ==========  ===================================  ================================================
Trial  Level       Input                                Change
=====  ==========  ===================================  ================================================
A      scu_link    ``4_place.odb``                      tree stage with ``clock_tree_synthesis
                                                        -balance_levels``
B      scu         ``4_place.odb``                      tree stage with ``-balance_levels``
C      scu_link    ``7_eco.odb`` and its SPEF of each   one ECO round that levels the core port
                   corner                               registers on the extracted parasitics
=====  ==========  ===================================  ================================================

The port-skew script (``scripts/port_skew.tcl``) judged each result, with
placement estimates on the tree databases and with the extraction of the
ECO database in trial C.

2. Cause, as R47's tree stage shows it
======================================

At the top's tree stage of R47 (placement estimates, slow corner) the
clk_core registers spread over 1.992 ns, the port registers as follows:

.. code-block:: text

   FAIL axi port registers: 357 registers on clk_core, slow spread 0.251 ns, mean insertion 3.467 ns
   FAIL u_link0 port registers: 626 registers on clk_core, slow spread 0.235 ns, mean insertion 3.385 ns
   FAIL u_link1 port registers: 626 registers on clk_core, slow spread 0.174 ns, mean insertion 3.446 ns
   FAIL u_link2 port registers: 626 registers on clk_core, slow spread 0.418 ns, mean insertion 3.536 ns
   FAIL u_link3 port registers: 626 registers on clk_core, slow spread 0.488 ns, mean insertion 3.692 ns

The partitions' side (clock pin plus the view's port insertion) lies at
3.479, 3.407, 3.406 and 3.477 ns. In the group of ``u_link3`` the 42
registers that all four partitions share (``u_axi_read.id``,
``read_select``) arrive with the partition at 3.47 ns, the lane and port
registers of link 3 in a body 0.15 to 0.35 ns later, and a tail of
``g_port[3].u_port.reg_rdata_q`` up to 0.49 ns later. The top-only spread of
``u_link1`` is 0.163 ns, so a delay on each partition's own clock pin alone
would not close any group.

3. Results
==========

A and B: ``-balance_levels`` left both trees as they were. The partition's
levelling log is the same line for line (core port registers 0.154, 0.123,
0.140 ns in its three rounds, 8 level buffers), and the top's port figures
are the five lines above, digit for digit.

C: the core port registers of R47's partition spread by 0.189 ns on its
extraction. Their lag behind the latest, in 25 ps bins from 0, counted
16, 5, 24, 73, 76, 61, 72 and 1 registers. The 250 registers that lagged by
0.09 ns or more got an ``sg13g2_buf_1`` on their leaf, 60 buffers on 60
nets; the round then repaired setup and hold, rerouted and was extracted
again:

.. code-block:: text

   FAIL core port registers: 328 registers on clk_core, slow spread 0.314 ns, mean insertion 1.805 ns

The buffered registers became the latest, and those left alone lagged them
by 0.2 to 0.3 ns: one buffer stage at the slow corner with its leaf load
is about 0.3 ns, against lags of 0.09 to 0.2 ns. (The trial's own
extraction step stopped for a missing variable of the trial's environment;
the database was extracted afterwards by the same procedure.)

4. Outcome
==========

Three attempts at the partition's core side have now failed: the tree
stage's levelling (R29 to R32, 0.187 to 0.189 ns routed), the level
balancing of the tree builder (A, no change) and levelling on extracted
parasitics (C, 0.314 ns). At the top, the leaf levelling of R30 (0.18 ns at
3,835 buffers) and the level balancing (B, no change) have failed. The
spread stays an open item of the port-skew check at both levels, at its
best figures of R46 and R47. Levelling below a buffer stage needs a delay
finer than the library's smallest buffer gives at the slow corner, such as
the choice of leaf net by its arrival rather than a buffer in front of it,
which was not tried.
