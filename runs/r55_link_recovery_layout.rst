.. =============================================================================
.. r55_link_recovery_layout.rst - partition layout and sign-off of the mended RTL
.. =============================================================================

==========================================================
R55: the partition's layout and sign-off of the mended RTL
==========================================================

1. Runs
=======

The partition was built from an emptied build folder with ``NUM_CORES=8``:

===========  ===========  =================================================================
Step         Commit       What ran
===========  ===========  =================================================================
First        ``757d7bd``  ``make abstract-scu_link``, then ``make -j3 signoff``, whose
layout                    partition sign-off failed (section 2) and whose top was stopped
                          (R56)
ECO          ``8a22ac9``  register buffering added to the ECO rounds; ``make
                          abstract-scu_link`` reran the ECO and the views only
Sign-off     ``a3b2cb1``  ``make signoff-scu_link SIGNOFF_FLAGS=--record``
===========  ===========  =================================================================

A rerun of the partition with ``NUM_CORES=4`` was started by mistake between
the two. Its command lines differ, so it rebuilt the stages from the
floorplan, and it was stopped in routing. The stages were then rerun with
``NUM_CORES=8`` and the final stage found its inputs unchanged, so the
routed database repeated the first layout byte for byte.

2. First sign-off
=================

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst g_link[1].u_lane.next_seq_q[0]$_DFFE_PN0P_/Q
         329.6 fF (at most 300), g_link[0].u_send_fifo.g_entry[2].data_q[68]$_DFF_P_/Q 304 fF (at most 300)
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught

``repair_design`` leaves a routed register net as it is, and the ECO's own
upsizing takes buffers and inverters only. The second register drives
``scan_out[1]`` across 1 mm. Each ECO round now buffers register outputs
over 260 fF before its repair (six on the first round, none on the second).
The bench gained checks for the survivors (ACK_ONLY of every link after a
link-only reset among them).

3. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS scu_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The following table compares the figures with R47, the frozen RTL's run.

=========================  ===============  ===============
Figure                     R47              R55
=========================  ===============  ===============
Setup slack, sign-off      +0.114 ns        +0.159 ns
Hold slack, sign-off       +0.029 ns        +0.030 ns
Cell area                  552,864 um2      562,419 um2
Utilization                55.7%            56.3%
Power, workload            16.52 mW         17.29 mW
Static IR drop             0.077%           0.070%
Clock slew, typical        117 ps           108 ps
Mutants caught             90%, 95%         86.7%, 90%
Coverage                   -                100% of 503
Excepted endpoints         2,604            2,710
=========================  ===============  ===============

4. Own checks
=============

.. code-block:: text

   PASS clock trunks: 0 exceptions in 491 clock trunk nets of clk_core, clk_link
   PASS padding: 0 exceptions among 7408 padded cells, one site 0.48 um
   PASS free tracks: 0 exceptions on 782 lines every 2.10 um (Metal5 pitch 0.42 um)
   FAIL core port registers: 328 registers on clk_core, slow spread 0.167 ns
   PASS shift: 623 cycles of 40 ns with scan_en and test_mode high (12 chains)
   PASS utilization: 56.3% of the core, cells 562419 um2, macros 385067 um2

The port-register spread stays a listed miss (0.167 ns against 0.15 ns,
R47 0.189 ns). Flat timing across both levels was not run, because the
top has no routed database of this RTL (R56). The hand-off views were not
made again.

The layout picture ``scu_link_route.png`` is this run's routed partition
before its ECO.
