.. =============================================================================
.. r28_top_signoff.rst - recorded sign-off of the top
.. =============================================================================

=====================================
R28: recorded sign-off of the top
=====================================

1. Runs
=======

``signoff run signoff/scu.toml -j 8 --record`` at ``e105b1b`` on the ECO
database of R27, 1,271 s. Its figures are in ``runs/signoff.csv``.
A run of the same database without bench, coverage, mutants and gate-level
simulation (``--only``, its own folder) came first and set the pending rows:
it passed routing, antenna, LVS, DRC and levels, whose old rows (from R21)
it reported as no longer failing, and it failed the crossings check on the
scan inputs, which the cut of their functional setup check (specification
2.3) makes asynchronous. They are now listed as a crossing of scheme
``other`` in func mode, with that reason; sign-off prints such an entry as
not verified.

.. code-block:: text

   SIGNOFF OPEN scu (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

2. Results
==========

=====================  ====================================================
Check                  Result
=====================  ====================================================
slack                  setup -0.096 ns at 6 of 23,447 endpoints (clk_core);
                       PHY transmit outputs -0.619 ns at 216 of 497; hold
                       met (+0.031 ns at the fast corner)
electrical             slew at 2 pins (2.578 ns against 2.507), capacitance
                       at up to 8 pins (389 fF against 300)
clocks                 clock slew 152.3 ps at 1 of 11,147 pins (limit
                       150 ps); port spread within the limit (0.262 ns)
routing, antenna       no marker, open, short or antenna violation
DRC                    the kit's main rules, no marker; the extra rules
                       were left out (``extra_rules = false``); density was
                       not checked; the partitions are checked by their own
                       run (R26)
LVS                    every pin and port on its net
IR drop                0.176% (2.1 mV), against the 1.0% share
power                  111.6 mW on the workload, of which 69.1 mW in the
                       partitions' and memory's views and 17.0 mW clock
bench, coverage        pass; mutants 87% and 75% in control
gate-level simulation  every run passes
equivalence, RTL       pass
=====================  ====================================================

Against R21: router markers 2,355 to 0, LVS shorts 5 to 0, antenna nets 40
to 0, hold -0.970 ns to met, clk_core setup -1.460 ns to -0.096 ns, clock
slew 302.7 ps at 9 pins to 152.3 ps at one. The PHY transmit outputs went
from -0.102 ns to -0.619 ns, since the partition's views now carry its
clk_link insertion as sign-off extracts it (R27).
