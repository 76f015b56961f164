.. =============================================================================
.. r17_link_eco.rst - second timing ECO of the routed partition
.. =============================================================================

==============================================
R17: second timing ECO of the routed partition
==============================================

1. Runs
=======

``make eco-scu_link NUM_CORES=8`` on the routed block of R16, with the ECO
stage as corrected after R15 (no locked cells, setup margin 0.15 ns). The
first two attempts stopped in the setup repair.

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'place9697/X' and net 'net9696' at grid (248400, 1054800): found route to
   1 pins, expected 4

``net9696`` carries an antenna diode of the routing stage. Trials on the
same database, two minutes each, showed that the buffer-removal move builds
a tree from the stored global routes to estimate slew, and stops on this
net whether the global route is run again first or not, and that without
an incremental global route the repair crashes as soon as it moves a pin.
With ``-skip_buffer_removal`` the repair ran through. ``repair_design`` now
runs first, because the routed block had slew and capacitance misses on
feedthrough nets and SRAM read pins (five slew, five capacitance and ten
fanout violations found, 16 buffers inserted). The third attempt took
1,517 s, of which 396 s were detailed routing and three antenna rounds.

2. Results
==========

The following table compares the extracted block before and after.

=========================  ==================  ==================
Figure                     Before (R16)        After
=========================  ==================  ==================
clk_core setup, slow       +0.617 ns           +0.627 ns
clk_link setup, slow       -0.432 / -0.527 ns  -0.281 / -0.549 ns
clk_core hold, fast        +0.029 ns           +0.047 ns
clk_link hold, slow        -0.271 / -2.000 ns  +0.041 ns
clk_link hold, fast        -0.117 / -1.338 ns  +0.030 ns
Shift mode                 as func             setup +20.6, hold +0.030 ns
Cells added                -                   99 (83 hold buffers, 16 buffers)
Nets rerouted              -                   642
Router violations          0                   0
Antenna nets               0                   1 (net9999, Metal2)
Placement check            16 padding,         2 padding, 1 blocked diode
                           2 blocked diodes    (ANTENNA_287)
Utilization                57.4%               57.5%
=========================  ==================  ==================

The repair expected +0.135 ns on clk_link. Two endpoints of link 0 remain,
``fifo_hold`` and ``link_normal``, at -0.28 ns. Their path runs from a
staging FIFO's reset synchronizer through five side-channel feedthroughs,
where a ``sg13g2_buf_1`` drives 0.20 pF with a 1.25 ns slew, so the lane's
logic sits on both sides of a macro pair. Sizing that buffer would recover
about 0.5 ns, which the repair did not see, because the nets it changed
carried the old extracted parasitics.

3. What is open
===============

A second ECO round on ``7_eco.odb`` would likely close the two endpoints.
The cause, the lane spread over both sides of the macros, belongs to the
placement of the next pass. The last antenna net and the diode and padding
misses of the placement check remain, since a late antenna diode takes the
free site beside its gate whatever the padding.
