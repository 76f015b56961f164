.. =============================================================================
.. r20_link_signoff.rst - recorded sign-off of the partition
.. =============================================================================

==========================================
R20: recorded sign-off of the partition
==========================================

1. Runs
=======

``signoff run signoff/scu_link.toml -j 4`` on the ECO database of R17, first
at ``82b946e`` and then with ``--record`` at ``c50d76d``, which holds the
ring fix of R22 (the partition's layout is the same in both, since the fix
is in the top's RTL). The recorded run took 1,900 s, and its figures are in
``runs/signoff.csv``.

2. Results
==========

The recorded run passed 23 checks and left five open, as the following
table gives. The first run also failed bench, coverage, mutants and
gate-level simulation on the ordering run's ring check (R22), which the
recorded run passed, with mutants at the bar and gate-level runs passing
from three random starts and all ones on both netlists.

===========  ======================================================================
Check        Result
===========  ======================================================================
slack        setup -0.969 ns, 43 of 11,759 endpoints (the flow's extraction read
             -0.281 ns); hold -0.041 ns at the fast corner, 9 endpoints
electrical   slew over at 2 pins (2.741 ns against 2.507), capacitance at up to 10
             (354 fF against 300 on ``fanout13813/X``, 91.6 fF against 64 on an
             SRAM read pin)
clocks       clock slew 243 ps against 150 ps at the typical corner at 12 pins
antenna      ``net9999``, ratio 230.2 against 200 on Metal4
placement    antenna diode ``ANTENNA_287`` on a blocked layer
===========  ======================================================================

DRC, LVS, routing, IR drop, power, equivalence, crossings, the SDC checks,
coverage and mutants passed.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.9689 ns (at least 0),
     g_link[0].u_recv_fifo.u_wr_reset.u_sync.q$_DFF_PN0_/Q to
     g_link[0].u_lane.fifo_hold$_DFF_PN1_/D; 43 of 11759 endpoints miss

3. Diagnosis
============

The flow extracts once with the platform's rules and reads those
parasitics at both corners. Sign-off extracts with the PDK's rules and via
resistance, and times the slow corner with maximum and the fast corner with
minimum RC. The long paths through the side channel therefore lose about
0.7 ns against the flow's figure, and the mover's hold paths to the
retransmit SRAM lose their 0.03 ns margin. The next ECO reads sign-off's
parasitics for each corner, as its own ECO procedure describes, and the
side-channel crossings shrink with the wider partition of the outline at
RTL freeze.
