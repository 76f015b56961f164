.. =============================================================================
.. r65_top_signoff.rst - top sign-off and own checks on R64's layout
.. =============================================================================

=================================================
R65: the top's sign-off and own checks on R64
=================================================

1. Runs
=======

On R64's build folder at commit ``e8ea22a``, once ``make eco-scu`` had
written ``build/scu/7_eco.odb``: ``signoff run signoff/scu.toml -j 6``, the
command of ``make signoff-scu``, with the partition's verdict of R64 in
place (the target itself would have run the partition's sign-off again),
and beside it the top's own checks, each as its ``make`` target runs it
for the top.

2. Sign-off
===========

.. code-block:: text

   FAIL  size         1 of 2 items passed, 11 s
   PASS  crossings    10 of 10 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  electrical   19 of 19 items passed, 318 s
   PASS  slack        36 of 36 items passed, 320 s
   PASS  bench        17 of 17 items passed, 416 s
   PASS  lvs          11 of 11 items passed, 929 s
   PASS  power        5 of 5 items passed, 942 s
   PASS  routing      6 of 6 items passed, 1100 s
   PASS  gatesim      24 of 24 items passed, 1135 s
   FAIL  drc          3 of 4 items passed, 1256 s
   PASS  ir           2 of 2 items passed, 1309 s
   PASS  mutants      2 of 2 items passed, 1684 s
   FAIL  record       19 of 26 items passed, 0 s
   SIGNOFF FAIL scu (not signed off): 28 passed; failed: size, drc, record; not applicable: frozen, rebuilt, faults

The run fails on two checks. The first is ``size``:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 11 s
         fail cells: 45229 cells (at most 39000), buffers and ties aside; 26000 planned

The frozen RTL's top had 38,259 such cells (R21). The mends of the routes
and of the write FIFO lane (the routes' own entries and one lane entry per
link, specification sections 5.3 and 6.3) added the rest, and no layout
can mend it. The limit is the specification's and stays as it is; the
miss stands in ``signoff/pending`` until an RTL with the same behaviour at
the ports fits in fewer cells.

The second is one DRC marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1256 s
         fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (3837.76, 2148.21) in scu

The marker lies 1 um below the descriptor memory's lower edge (y =
2,149.22 um), above the tie cells of the memory's pins
(``u_fetch.u_desc_memory.u_macro_198`` and ``_206``), which sit in R0 in
the row that ends 2.18 um below the memory, so that their NWell faces the
memory's. The rows under the memory are cut with a halo of 2.0 um
(``flow/scu/floorplan.tcl``), and the frozen RTL's layout had no such
marker (R47). The mend, a wider halo below the memory or tie cells kept
out of that row, is not yet made.

Setup reads +0.145 ns and hold +0.031 ns (fast corner), power 114.95 mW
on the workload, static IR drop 0.170%, clock slew 136 ps at the typical
corner, mutants 86.7% and 75% in control. The ``record`` check compares
with the figures recorded for the frozen RTL's top (R47): cell area, power,
endpoints, exceptions' endpoints, cells and wire length differ, and three
bench figures of the route cases are new. They are recorded with the first
top sign-off that passes.

3. Own checks
=============

==========================  ==========================================================
Check                       Result on R64's layout
==========================  ==========================================================
Rule report                 fails: 1 clock trunk exception in 1,961 trunk nets, 0.96 um
                            of Metal3 on ``clk_ring`` beside its port pin on the west
                            edge, which lies on Metal3; padding 0 of 17,571 cells,
                            free tracks 0 on 1,081 lines
Scan shift                  72 of 72 pass: compile, a shift of 636 cycles at 40 ns, and
                            each of the 70 chains of the top and its partitions
Port-register spread        fails, as listed: AXI 0.457 ns, partitions 0.309 to
                            0.570 ns, ring 0.015 ns at the slow corner
Flat timing, func           11 of 11 pass: clk_core setup +0.145 ns, hold +0.014 ns
Flat timing, shift          9 of 9 pass
Utilization and floorplan   11 of 11 pass: 21 chains of 156 to 580 flops
Four-state reset check      36 of 36 outputs known (RTL, unchanged)
==========================  ==========================================================

The trunk passes of the ECO stage ran all four times and each left the
same exception, since the port's own pin is on Metal3, so the net cannot
reach it on Metal4 alone.

4. Left unchecked
=================

The hand-off views and the integration figures were not made on this
layout, because it is not signed off.
