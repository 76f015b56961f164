.. =============================================================================
.. r21_top_route.rst - first routed and streamed top
.. =============================================================================

=====================================
R21: first routed and streamed top
=====================================

1. Run
======

``make final-scu LINK_DEPS=no`` at ``c50d76d`` (the ring fix of R22
included), in a clean copy of the repository on 8 threads for the detailed
route and 4 for the other stages. The top was placed and routed against the
partition's clock-tree views of R16, and its final stage read the views of
the partition's ECO database (R17) and merged its GDS. The route stopped
after its eight iterations, as the stage now allows (R19), and wrote the
database and the GDS with the markers that remained.

=====================  ==========  ==========================================
Stage                  Time        Result
=====================  ==========  ==========================================
Synthesis              38 s        65,218 cells placed in the end
Placement              229 s       strip 49.6%
Clock tree             143 s       clk_core +0.310 ns, electrical clean
Global route           427 s       overflow 0, clk_core +0.103 ns
Detailed route         5,669 s     2,355 markers after 8 iterations
Final and GDS          95 s        6_final.gds with the partitions merged
=====================  ==========  ==========================================

2. Results
==========

The following table gives the figures of each stage, from the flow's own
extraction at the last. Setup is at the slow corner and hold at the fast
corner.

==========================  ================  ================  ==================
Figure                      Clock tree        Global route      Routed, extracted
==========================  ================  ================  ==================
clk_core setup              +0.310 ns         +0.103 ns         -0.896 / -16.5 ns
clk_link setup              -0.799 ns (216)   -0.680 ns (216)   -0.059 / -1.1 ns
clk_ring setup              +20.47 ns         +21.16 ns         +21.03 ns
clk_core hold               +0.018 ns         +0.030 ns         -0.368 ns (806)
clk_link hold               +0.042 ns         +0.133 ns         -0.478 ns (7)
Strip utilization           55.3%             55.8%             55.8%
Router markers              -                 -                 2,355
Antenna nets                -                 -                 39
==========================  ================  ================  ==================

3. Diagnosis
============

**Markers.** Sorted by their position within the 75.6 µm strap pitch, the
markers that remain lie under the TopMetal1 straps, where the top's power
grid moves the rail stacks. The top's offset stack puts one solid Metal2 jog
across the cell row, 3.6 µm wide, with full-width via arrays at its landing,
in 5,100 places, and it covers the pins of the cells underneath. The
partition builds the same offset as three 0.29 µm Metal2 columns and routed
clean.

=========  ==========  ==================  ===========
Iteration  Markers     Under the straps    Elsewhere
=========  ==========  ==================  ===========
1          7,968       4,456               3,512
4          2,691       2,645               46
8          2,355       2,348               7
=========  ==========  ==================  ===========

A placement with one site of padding on every cell and routability-driven
spreading cut the densest bins from 69 to 17 but the markers by only 8%,
and was not kept.

**Hold with the final views.** The top's clk_core tree was balanced against
the clock-tree views, in which the partitions' outputs leave later at the
fast corner than in the routed views. With the routed views, 806 endpoints
miss hold by up to 0.368 ns, for example ``u_link2/reg_rdata[18]`` at
``g_port[2].u_port.reg_rdata_q[18]``, whose data leaves the partition pin
0.63 ns after its clock while the capturing register's clock arrives 1.04 ns
after the partition's.

**Setup.** The worst clk_core paths end at ``u_regs.answer_data`` (-0.90 ns),
and the clk_link misses are PHY transmit outputs. The clk_core balance loop
of the clock-tree stage also fails when the partition side needs more than
one buffer, which this placement did not need.

4. Sign-off and own checks
==========================

``signoff run signoff/scu.toml -j 8 --record`` at ``0b49bd8`` read this
database with the partition's recorded run of R20. Its DRC, with the main
and the extra rule decks on the 9.46 mm² die, was still running after
1 h 45 min, so the run has no verdict and no row in ``runs/signoff.csv``
yet. Every other check had ended. Bench, coverage,
mutants (26 of 30, control 15 of 20), gate-level simulation, equivalence
with the RTL of ``0b49bd8``, crossings, the grid, IR drop (0.08%), power,
the SDC checks, size (38,259 cells against 39,000) and placement passed.
The following table gives what failed.

===========  ======================================================================
Check        Result
===========  ======================================================================
routing      2,355 markers and 466 shorts, nearly all against VDD or VSS on Metal2
lvs          5 shorts of signals to the supplies, from the same markers
antenna      40 nets, worst ratio 377.9 on a clk_core leaf net, as the route
             stopped before antenna repair
slack        setup -1.460 ns (``u_regs.answer_data``), PHY outputs -0.102 ns, hold
             -0.970 ns at the slow and -0.474 ns at the fast corner (scan inputs
             and partition outputs into the top)
electrical   slew at up to 50 pins and capacitance at up to 16
clocks       port spread 0.511 ns against 0.5 at one register, clock slew 302.7 ps
             at 9 pins
levels       the partition's run is open
===========  ======================================================================

The project's own checks on this database gave the following. Flat timing
first timed the partitions' clock crossings as synchronous paths (-4.5 ns),
because the top's constraints never hold the partition's crossing bounds;
the script now takes them from the partition's constraints of each mode.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
Rule report            clock trunks 1,378 exceptions in 1,940 trunk nets, padding 0,
                       free Metal5 tracks 0
Port-register skew     clk_core 2.058 ns, clk_link 0.024 ns, clk_ring 0.013 ns
Scan shift             68 chains through both levels pass
Utilization            strip 55.8%, floorplan targets pass
Flat timing, func      setup clk_core -0.896 ns, clk_link -2.926 ns (scan inputs into
                       the partitions' scan flops), hold clk_core -0.093 ns
Flat timing, shift     setup met, hold clk_core -0.093 ns
=====================  ==============================================================

5. Next
=======

The power grid's offset stacks are built as in the partition and the
route is judged after its first iteration. The top's tree is balanced
against the routed partition's views, or the partition's views are written
from its routed database before the top's tree is built.
