.. =============================================================================
.. r37_link_release_bars.rst - partition sign-off with the release bars
.. =============================================================================

===============================================
R37: partition sign-off with the release bars, PASS
===============================================

``signoff run signoff/scu_link.toml --release -j 4`` on the ECO database of
R32, the one that R35 signed off, with the RTL and scripts of ``ca9f9e1``
for the partition, 1,084 s. Nothing of the partition changed between R35 and
this run.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1084 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS scu_link: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compares the main figures with ``runs/signoff.csv`` of R35
and passed on all 26. Five mutants survived (3, 11, 26, 99 and 104 of the
run's draw). No bench case has been added for them yet, so they stand as
open items of the bench. The
project lists no planted faults and no committed views, so those two bars
do not apply.

This is not yet release 1.0, which needs the top signed off from a clean
build.
