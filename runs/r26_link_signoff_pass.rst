.. =============================================================================
.. r26_link_signoff_pass.rst - recorded sign-off of the partition, passed
.. =============================================================================

==================================================
R26: recorded sign-off of the partition, passed
==================================================

1. Run
======

``signoff run signoff/scu_link.toml -j 4 --record`` at ``00c751f`` on the
ECO database of R25, 2,070 s. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS scu_link: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

2. Results
==========

Every check passed. The rows of ``signoff/pending`` for the partition's
antenna, placement, slack, clocks and electrical checks were removed, since
a run with ``--only`` on the same database had passed them and reported
each row as no longer failing.

=====================  ==============================================
Figure                 Value
=====================  ==============================================
setup slack            +0.190 ns (func mode, slow corner)
hold slack             +0.027 ns
clock slew             101 ps at the typical corner (limit 150 ps)
clock latency          3.556 ns clk_link, 1.666 ns clk_core (slow)
port spread            0.353 ns (within sign-off's limit with macros)
power                  17.25 mW on the workload (clock 5.74 mW)
IR drop                0.125% (1.50 mV), against the 2.0% share
mutants                90% and 90% in control
cell area              562,235 µm²
=====================  ==============================================

The project's own port-register check holds the spread to 0.15 ns and is
run separately (``make port-skew``).

3. Against R20
==============

Setup went from -0.969 ns to +0.190 ns and hold from -0.041 ns to
+0.027 ns, because the ECO now repairs on parasitics extracted as sign-off
extracts them (R25). Clock slew went from 243 ps to 101 ps with six clock
buffers for far registers of gated leaves. The antenna diode on a blocked
layer and the antenna net of R20 are gone, since the ECO's detailed
placement legalized the diodes of the route stage.
