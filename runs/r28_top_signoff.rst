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

3. Surviving mutants
====================

The mutants check passed at 87% and 75%. These survived, and each wants a
sharper bench check; none was removed:

.. code-block:: text

   survivor 10 (all): rtl/scu_regs.sv:302: '|forwarded' stuck at 1 (u_regs.g_route[3].low_carry)
   survivor 11 (all): rtl/scu_dma_walk.sv:307: '|block_words[c][15:3]' stuck at 1 (block_low)
   survivor 17 (all): rtl/scu_top_arbiter.sv:46: last[0] stuck at 0 in '|last' (above_last)
   survivor 27 (all): rtl/scu_link_port.sv:108: '~send_full[i]' stuck at 1 (u_link1.u_port.send_push)
   survivor 91 (control): rtl/scu_dma_walk.sv:302: '|words_left[c][15:2]' inverted (shape_next_pair)
   survivor 92 (control): rtl/scu_regs.sv:454: u_regs.answer stuck at 1 in 'ANSWER: begin'
   survivor 98 (control): rtl/scu_dma_desc.sv:51: '!fetch_stale' stuck at 1 (fetch_done)
   survivor 107 (control): rtl/scu_dma_recv.sv:219: '3'(i) == response_count' stuck at 1 (response_pair)
   survivor 109 (control): rtl/scu_link_lane.sv:236: u_link0.g_link[2].u_lane.hold_q is never reset
