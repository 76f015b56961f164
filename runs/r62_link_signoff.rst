.. =============================================================================
.. r62_link_signoff.rst - partition sign-off on the route mends
.. =============================================================================

==========================================
R62: partition sign-off on the route mends
==========================================

1. Run
======

``make signoff-scu_link NUM_CORES=8 SIGNOFF_FLAGS=--record`` at commit
``02d7a4a`` (RTL of ``173ac15``). The partition's layout stages were up to
date (R55). Its sign-off runs again because its bench is the top-level
bench, which now holds the three route cases.

2. Result
=========

.. code-block:: text

   PASS  bench        16 of 16 items passed, 591 s
   PASS  coverage     3 of 3 items passed, 711 s
   PASS  mutants      2 of 2 items passed, 1376 s
   PASS  drc          3 of 3 items passed, 1685 s
   SIGNOFF PASS scu_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every recorded figure equals R59's, and the bench's two new rate figures
were added to ``runs/signoff.csv`` (``bench_route_beside_sends_rate_pct``
100.1, ``bench_sends_beside_route_rate_pct`` 100). Coverage: 503 of 503
lines and 204 of 207 branches. Mutants: 26 of 30 and 18 of 20 in control
caught, the same survivors as R59.
