.. =============================================================================
.. r49_release.rst - release runs of both levels, release 1.0
.. =============================================================================

==========================================
R49: release runs of both levels, 1.0
==========================================

1. Runs
=======

On the databases of R47 (commit ``c2146d5``), with the release bars:

.. code-block:: text

   signoff run signoff/scu_link.toml --release -j 4 --out build/release/scu_link
   signoff run signoff/scu.toml --release -j 4 --out build/release/scu

The top's run read the partition's verdict from the partition's release
run. A first try of the partition's run with ``--record`` stopped at once
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``); the record had been written by R47.

2. Results
==========

.. code-block:: text

   SIGNOFF PASS scu_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS scu: 31 passed; not applicable: frozen, rebuilt, faults

Both runs compare their figures with ``runs/signoff.csv`` and pass
(``record``: 26 of 26 items at the top). Under the release bars each
level's DRC runs the kit's main rules only, since each level has over
10,000 cells; R47's partition sign-off ran the extra rules as well (862
rules, 0 markers). Density was not checked.

3. Release 1.0
==============

Release 1.0 is these databases, the views that ``make views`` builds from
them (25 files with a manifest, 205 s) and the integration notes. The
sign-off command passes both levels under the release bars; the project's
own checks leave the top's trunk rule and the port-register spread open
(R47, ``signoff/pending``), so the design is released with those misses
listed and is not signed off as a whole.
