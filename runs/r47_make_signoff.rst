.. =============================================================================
.. r47_make_signoff.rst - one make signoff from an empty build folder
.. =============================================================================

==========================================================
R47: ``make signoff`` from an empty build folder
==========================================================

1. Run
======

One command, at commit ``c2146d5`` on an empty build folder (a new
machine), with the thread counts pinned:

.. code-block:: text

   make -j3 signoff NUM_CORES=8 SIGNOFF_FLAGS=--record

It built both levels to GDS with their ECOs, ran ``signoff run`` on each
(``-j 6``, the partition's beside the top's layout), and ran the own
checks. It started at 17:37 and ended at 22:41, after 5 h 4 min; ``make`` exited with an error because the own checks failed (section 4). Stage ends, from the
databases' times:

========================  ==========  ==========
Stage                     scu_link    scu
========================  ==========  ==========
place                     17:38       18:38
tree                      17:42       18:42
global route              17:47       18:58
route and final           18:09       19:31
ECO chain                 18:30       21:06
closing stage             -           22:03
========================  ==========  ==========

The top's stages waited for the partition's views, and a run of the
continuous integration on a clean clone shared the machine for the first
25 minutes (it passed in 1,513 s).

2. Partition
============

.. code-block:: text

   SIGNOFF PASS scu_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.114 ns and hold +0.029 ns, and the 24 recorded figures equal
R46's to the digit: the partition's flow repeats exactly. ``record`` is
not applicable because the run wrote the record.

3. Top
======

.. code-block:: text

   SIGNOFF PASS scu: 30 passed; not applicable: frozen, rebuilt, faults, record

The ECO rounds rerouted the same nets as in R46 (360, 84, 70, 70, 6 and
44 in rounds 1 to 5 and the first closing round), every round to zero
markers, and the trunk put-back rerouted 47
trunks with 10 exceptions left after the clean-up route. Sign-off reads
clk_core setup +0.123 ns (func, slow) and hold +0.031 ns (fast), shift
setup +4.039 ns, PHY outputs +0.816 ns, clock slew 104 ps at the typical
corner, static drop 0.128% on ``VDD`` and 0.108% on ``VSS``, DRC 0 markers
on 590 main rules, LVS clean, die 9,536,323 µm². Its 24 recorded figures
equal R46's, so ``runs/signoff.csv`` did not change.

4. Own checks
=============

.. code-block:: text

   PASS reset check: 36 passed, 0 failed
   PASS rule report scu_link: clock trunks 0 of 511, padding 0, free tracks 0
   FAIL rule report scu: clock trunks 18 exceptions in 1802; padding 0, free tracks 0
   PASS scan shift: scu_link 12 of 12 chains; scu 68 of 68 chains
   FAIL port registers scu_link: core 0.189 ns; phy0..2 0.035, 0.030, 0.021 ns
   FAIL port registers scu: axi 0.267 ns; u_link0..3 0.227, 0.271, 0.568, 0.556 ns; ring 0.028 ns
   PASS flat timing, func: clk_core +0.123 / +0.031 ns, clk_link +0.114 / +0.029 ns, clk_ring +21.763 / +0.062 ns
   PASS flat timing, shift: every clock met (setup +16.657 ns or more, hold +0.029 ns)
   PASS utilization: scu_link 55.7% of the core; scu 56.4% of the strip

The excerpt of the rule report is in ``runs/r47_rule_report.txt``. The
top's port-skew check did not run inside ``make signoff``: the Makefile
ran each level's check as a recipe line, so the partition's failure ended
the target before the top's line. It was run by hand on the same database
(the figures above), and the targets now run both levels and fail at the
end.

5. Outcome
==========

One ``make signoff`` from an empty build folder gives SIGNOFF PASS at
both levels and repeats R46 to the digit, with the die-area goals met.
The own checks leave the top's trunk rule (18 nets) and the port-register
spread at both levels open; each has its attempts recorded (R31, R43,
R44; R30, R48) and stays listed in ``signoff/pending``. The design is
therefore not signed off as a whole. The hand-off views and release 1.0
are made from these databases (R49).
