.. =============================================================================
.. r23_reset_x_syntax.rst - four-state reset check and an RTL syntax change
.. =============================================================================

==========================================================
R23: four-state reset check and an RTL syntax change
==========================================================

1. Failure
==========

The project's four-state reset check (``make check-reset-x``), run on the
RTL of ``c50d76d``, stopped in Icarus Verilog's elaboration with 45 errors.

.. code-block:: text

   FAIL compile: exit 45, 50 lines, the first: rtl/scu_dma_lane.sv:208: error:
   A reference to a net or variable (`k') is not allowed in a constant expression.

Icarus accepts a loop variable as the index of a packed array's outer
dimension, but not a further select after it (``head_select[k][DEPTH-2:0]``).
The constructs came in with the fanout copies of R10 in ``scu_dma_lane``,
``scu_dma_count`` and ``scu_sf``, after the check had last passed.

2. Change and proof
===================

The copies' loops became generate loops with the same signal names,
registers, ``keep`` attributes and reset values, and the two half-word lines
of ``scu_dma_count`` one 32-bit line. For each module a Yosys equivalence
run (``read_slang`` of both versions, ``equiv_make``, ``equiv_simple -seq 5``
and ``equiv_induct -seq 5``, ``equiv_status -assert``) proved the old and new
RTL equal, with the design's parameters. A planted change in each module
was found unproven, so the proof can fail.

===================  ==============================  ==================
Module               Equivalence cells               Result
===================  ==============================  ==================
``scu_dma_lane``     1,237 proven, 0 unproven        equivalent
``scu_dma_count``    1,045 proven, 0 unproven        equivalent
``scu_sf``           7,434 proven, 0 unproven        equivalent
===================  ==============================  ==================

The proof leaves out the assertions, which are unchanged, and models the
clock-gate cell by its function on both sides. The reset check then passed
(36 of 36), the bench passed with the same figures, and Verilator's lint
warnings were those of the old RTL.

3. Effect on the layouts
========================

The top's routed database of R21 was synthesized from ``c50d76d``. Because
the logic is proven unchanged, its netlist stands for the new RTL, and the
sign-off's own equivalence check compares them again. The next build
synthesizes from the new RTL.
