.. =============================================================================
.. r50_port_level.rst - third attempt at the top's port-register spread
.. =============================================================================

==============================================================
R50: the top's port registers levelled by tap choice
==============================================================

1. Runs
=======

A third attempt at the top's port-register spread (specification, section
10: at most 0.15 ns at the slow corner), after the leaf levelling of R30 and
the tree builder's level balancing (R48, trial B). The build folder was
empty at the start, so the partition and the top's stages up to placement
were rebuilt at commit ``f1956f5`` with R47's flow (``make place-scu``,
then ``make final-scu`` for the reference below).

- Tree-stage trials: the top's tree stage of that placement, with a
  levelling step after the partition balance, stopped after the levelling
  and judged on placement estimates. Thirteen trials (t1 to t13) ran four
  threads each, three at a time, while the procedure was changed between
  them (section 4).
- Routed trial: the levelling of trial t9, the best, in the tree stage of a
  side checkout, then ``make final-scu`` (global route, detailed route,
  extraction) and ``make eco-chain-scu`` (section 6). The side checkout's
  tree stage ran the levelling unconditionally; the procedure
  (``flow/scu/port_level.tcl``) is the one committed in ``676689e``, where
  the tree stage runs it only with ``PORT_LEVEL=yes``.
- Reference: R47's flow on the same placement, ``make final-scu`` in the
  main build folder.

The port-skew script (``scripts/port_skew.tcl``) judged both routed
databases on the extraction that ``final-scu`` writes beside them.

2. Cause
========

Probes of the tree database (t0: the tree stage stopped after the partition
balance) traced the clock path of every port register that lay more than
0.12 ns after its reference:

.. code-block:: text

   u_link0: 0 registers later than 3.605
   u_link1: 27 registers later than 3.534
   u_link2: 447 registers later than 3.531
   u_link3: 553 registers later than 3.603

Three causes, in order of weight:

- **Gated branches.** The tree builder hangs each clock gate on the upper
  tree through a delay chain. The transmit gate of port 3 has its 128
  registers at 3.77 ns, 0.29 ns after its partition's reference, behind a
  gate whose clock pin is at 3.045 ns; the three entry gates of lane 3 put
  their registers at 3.78 to 3.81 ns. Within each branch the registers lie
  within 0.02 ns of each other.
- **Leaves on long wires.** ``g_port[2].u_port.reg_rdata_q`` sits in the
  strip's lowest row at x 3,000 to 3,250 um, on leaves whose buffer hangs on
  a net driven from x 2,569 um (``clkbuf_6_10_0_clk_core_regs``), 540 um
  away: the leaf buffer sees its clock at 3.46 ns against 3.19 ns at the
  driver, and six of these registers sit behind a wire buffer of the tree
  builder's net repair as well, at 3.94 ns.
- **References apart.** The partitions' clock pins arrive at 2.054, 1.983,
  1.980 and 2.052 ns (slow), so the registers that all four partitions share
  (``u_axi_read.id``, ``read_select``) have a window of 0.075 ns less than
  the others.

3. Procedure
============

``flow/scu/port_level.tcl``, in the tree stage after the partition
balance:

- ``equalise`` gives each partition earlier than the latest by more than
  0.02 ns the buffer size beside its clock pin that brings it nearest the
  latest. The step from ``sg13g2_buf_8`` to ``sg13g2_buf_4`` at the pin is
  0.136 ns, so links 1 and 2 went from 0.071 ns early to 0.065 ns late: the
  references became 3.477, 3.522, 3.520 and 3.474 ns.
- ``level`` moves units to existing nets whose arrival puts them within 0.06
  ns of their reference: a clock gate with its branch to an upper net within
  600 um, a leaf buffer with its leaf to an upper net, an ungated register
  to another leaf within 80 um or, with up to seven others, onto a new leaf
  buffer. A net at the fanout limit of 8 is reached by swapping with a sink
  that carries no port register. Upper nets stay upper nets and leaves stay
  leaves, so the clock trunk rule's classes hold. Each move of a gate, and
  each batch of leaf or register moves, is kept only when the port
  registers' summed time outside their windows does not grow on fresh
  estimates; else it is taken back. Three rounds.

In the routed trial it made 99 moves, tried 30 swaps, kept no new buffer
and removed 11 buffers that were left without a load; the tree stage took
683 s against 134 s without it.

4. Tree-stage trials
====================

Spread of each interface on placement estimates at the slow corner (the
project's measure: the registers and the partition's reference), in ns:

=====  ======================================================  =======  =======  =======  =======  =====
Trial  Change                                                  u_link0  u_link1  u_link2  u_link3  axi
=====  ======================================================  =======  =======  =======  =======  =====
t0     none (R47's tree stage)                                 0.215    0.180    0.426    0.492    0.249
t2     swaps and leaf moves, no take-back, reach 250 um,       0.097    0.090    0.439    0.622    0.097
       equalise
t3     as t2, window 0.05 ns, reach 300 um, 4 rounds           0.118    0.153    0.430    0.622    0.107
t4     as t2, reach 600 um                                     0.194    0.234    0.306    0.448    0.142
t9     take-back on summed time outside the windows,           0.215    0.151    0.250    0.366    0.094
       reach 600 um
t10    as t9, window 0.05 ns, 4 rounds                         0.186    0.167    0.346    0.501    0.100
t12    as t9, windows centred on the ungated registers'        0.176    0.167    0.337    0.501    0.249
       median
=====  ======================================================  =======  =======  =======  =======  =====

Trials stopped before their end: t1 (as t2 without equalise, 0.228 to
0.628 ns in its third round), t5 (window 0.05 ns, reach 450 um; 0.785 ns at
u_link3 in its fourth round), t6 to t8 (take-back on the groups' spreads:
a gate move that brought one branch in was taken back while another branch
still set the spread, so u_link3 stayed at 0.6 ns), t11 (window 0.07 ns,
reach 800 um; 0.464 ns at u_link3 in its third round) and t13 (t12 without
equalise; 0.631 ns in its second round). Gates of lane 3 and port 3 found
no upper net in their window within 250 um (t2, t3); with 600 um they moved
(t4, t9). Single registers of port 3 east of x 3,400 um found no tap in
any trial: every upper net there was at the fanout limit, and a new leaf
buffer has no sink to swap with.

5. Routed result
================

Both databases after ``final-scu``, port-skew script on their extraction:

.. code-block:: text

   reference (R47's flow)
   FAIL axi port registers: 357 registers on clk_core, slow spread 0.265 ns
   FAIL u_link0 port registers: 626 registers on clk_core, slow spread 0.227 ns
   FAIL u_link1 port registers: 626 registers on clk_core, slow spread 0.282 ns
   FAIL u_link2 port registers: 626 registers on clk_core, slow spread 0.575 ns
   FAIL u_link3 port registers: 626 registers on clk_core, slow spread 0.561 ns
   PASS ring port registers: 102 registers on clk_ring, slow spread 0.028 ns

   R50 (levelled tree)
   FAIL axi port registers: 357 registers on clk_core, slow spread 0.215 ns
   FAIL u_link0 port registers: 626 registers on clk_core, slow spread 0.194 ns
   FAIL u_link1 port registers: 626 registers on clk_core, slow spread 0.291 ns
   FAIL u_link2 port registers: 626 registers on clk_core, slow spread 0.324 ns
   FAIL u_link3 port registers: 626 registers on clk_core, slow spread 0.314 ns
   PASS ring port registers: 102 registers on clk_ring, slow spread 0.021 ns

The worst group went from 0.575 to 0.324 ns; u_link1 widened by 0.009 ns.
Against the tree stage's estimates the routed spreads moved by -0.052 (u_link3)
to +0.140 ns (u_link1). Timing of the
final stage (before the ECO), from each database's final summary:

==============================  ===========================  ===========================
Figure                          Reference                    R50
==============================  ===========================  ===========================
clk_core setup, slow            -0.347 ns, TNS -6.568 ns,    -0.387 ns, TNS -8.116 ns,
                                55 failing                   57 failing
clk_link setup, slow            +0.816 ns                    +0.819 ns
clk_core hold, fast             +0.002 ns                    -0.010 ns, 2 failing
cells                           65,470                       65,703
==============================  ===========================  ===========================

Global route met timing in both (clk_core +0.142 and +0.140 ns) with no
overflow.

6. ECO chain on the levelled database
=====================================

``make eco-chain-scu`` ran its seven rounds on the levelled database end to
end in 53 minutes. Its last round's summary (flow extraction):

.. code-block:: text

   clk_core       setup WNS    0.112 ns   TNS      0.000 ns   failing      0   slow corner
   clk_link       setup WNS    0.819 ns   TNS      0.000 ns   failing      0   slow corner
   clk_core       hold  WNS    0.031 ns   failing      0   fast corner

so the chain ends with setup and hold met on the levelled tree, as on
R47's. The spread, however, widened again in the ECO's first two rounds:

.. code-block:: text

   after round 2 (7_eco_2)   axi 0.238, u_link0 0.194, u_link1 0.268, u_link2 0.476, u_link3 0.520 ns
   after round 4 (7_eco_4)   axi 0.238, u_link0 0.194, u_link1 0.288, u_link2 0.462, u_link3 0.503 ns
   after round 7 (7_eco_7)   axi 0.238, u_link0 0.194, u_link1 0.288, u_link2 0.463, u_link3 0.504 ns

On round 2's extraction the latest registers of the two groups are single
registers, 0.1 to 0.2 ns after the body of their group:

.. code-block:: text

   u_link3 (reference 3.660 ns): g_port[3].u_port.link_up_q[2] 4.143, link_up_q[1] 4.049,
           then g_lane[3].u_lane.count[0] 3.908; earliest 3.623 ns
   u_link2 (reference 3.683 ns): g_port[2].u_port.tx_valid 4.119,
           g_lane[2].u_lane.write_pointer[0] 4.048, head_pair 4.048, then 3.939; earliest 3.643 ns

``link_up_q[2]`` of port 3 sits, in both trees, on a net of the upper tree
that the tree builder left driving five buffers and this one register
(``clknet_6_9_0_clk_core_regs``, driver at x 2,214 um, register at x 2,903
um), and the ECO's clock-slew repair of round 1 put it behind a buffer of its
own (``eco_clock_buffer_0``); ``tx_valid`` of port 3, on the net of the
tree builder's wire buffer ``wire33433``, got the same. The levelling took
such registers as ungated registers in their window on the placement
estimate, and the estimate did not show the slew that the ECO repairs.
Without the single registers above 4.0 ns the groups would lie at 0.285 and
0.296 ns.

7. Closing stage and sign-off on the levelled database
======================================================

The closing stage (``make eco-scu``, 1,532 s) then wrote ``7_eco.odb``.
``signoff run`` ran on it (``-j 6``, without ``--record``), after the
partition's own run on its rebuilt database, which gave ``SIGNOFF PASS
scu_link: 29 passed`` with setup +0.114 ns and hold +0.029 ns, R47's
figures:

.. code-block:: text

   FAIL  record       25 of 26 items passed, 0 s
           fail excepted_endpoints: 546, recorded as 540 (within 0.02)
   SIGNOFF FAIL scu (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Every check but the comparison with the recorded figures of R47 passed:
setup +0.153 ns (R47: +0.123 ns), hold +0.031 ns, DRC, LVS, IR drop and
die area as R47. The record fails because the levelled tree changes the
design's figures, here the endpoints under timing exceptions (546 against
540); only a recorded run of the whole flow with the levelling switched on
can give a new record. The own checks on the same database:

.. code-block:: text

   FAIL axi port registers: 357 registers on clk_core, slow spread 0.238 ns
   FAIL u_link0 port registers: 626 registers on clk_core, slow spread 0.199 ns
   FAIL u_link1 port registers: 626 registers on clk_core, slow spread 0.291 ns
   FAIL u_link2 port registers: 626 registers on clk_core, slow spread 0.468 ns
   FAIL u_link3 port registers: 626 registers on clk_core, slow spread 0.504 ns
   PASS ring port registers: 102 registers on clk_ring, slow spread 0.021 ns
   FAIL clock trunks: 20 exceptions in 1791 clock trunk nets of clk_core, clk_link, clk_ring
   PASS padding: 0 exceptions among 15811 padded cells, one site 0.48 um
   PASS free tracks: 0 exceptions on 1069 lines every 2.10 um (Metal5 pitch 0.42 um), 123909 Metal5 shapes
   PASS clk_core setup: WNS 0.153 ns, TNS 0.000 ns over 41501 endpoints at the slow corner
   PASS clk_core hold: WNS 0.027 ns, TNS 0.000 ns over 41587 endpoints at the fast corner

(flat timing in functional mode; shift mode, the scan shift and the reset
check were not run on this database). Against R47's signed-off database the
worst port group narrows from 0.568 to 0.504 ns and AXI from 0.267 to
0.238 ns, u_link1 widens from 0.271 to 0.291 ns, and the trunk rule has 20
exceptions against 18.

8. Outcome
==========

Three different attempts at the top's spread have now failed: leaf
levelling (R30, 0.18 ns at 3,835 buffers), the tree builder's level
balancing (R48, no change) and tap choice (R50, 0.194 to 0.324 ns routed
before the ECO and 0.199 to 0.504 ns on the closed database).
The spread stays a listed miss. The signed-off database remains R47's, at
0.227 to 0.568 ns. R50's closed database narrows the worst group to 0.504
ns and passes every sign-off check but the record, yet it adds two trunk
exceptions and has no recorded run of its own, so the default flow leaves
the levelling out and ``PORT_LEVEL=yes`` switches it on. What the attempt did
not reach: taps for registers under full upper nets (a new leaf buffer with
nothing to swap), the single port registers that the tree builder leaves on
upper nets (section 6), and a finer step at the partitions' clock pins than
one buffer size (0.136 ns).
