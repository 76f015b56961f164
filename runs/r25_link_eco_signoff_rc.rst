.. =============================================================================
.. r25_link_eco_signoff_rc.rst - partition ECO on sign-off's parasitics
.. =============================================================================

==============================================
R25: partition ECO on sign-off's parasitics
==============================================

1. Runs
=======

``make eco-scu_link NUM_CORES=8`` from the routed partition of R16, four
times while the stage took its present form:

* the final stage alone, with the new extraction;
* one ECO round on those parasitics (the stage of R17 with the new
  extraction);
* two rounds, at ``1097d49`` (1,670 s);
* two rounds with the clock-pin step, at ``00c751f`` (1,787 s), whose
  database is the one handed over.

2. Diagnosis
============

Sign-off read setup -0.969 ns on the partition where the flow read
-0.281 ns (R20). Its parasitics script, read in the run folder, extracts
with the kit's OpenRCX rules, not the platform's, after setting the
technology LEF's cut resistances (contact 22 Ω, Via1 to Via4 20 Ω, TopVia1
4 Ω, TopVia2 2.2 Ω), and its three SPEF files differ in the capacitance unit
alone: 1.12 pF at the slow corner, 1 pF at the typical and 0.88 pF at the
fast one. ``flow/extract.tcl`` now does the same, in the final and ECO
stages of both levels and in the partition's views. With it, the final
stage reads what the first sign-off run of R14 read:

.. code-block:: text

   clk_link       slow  setup  WNS   -1.041 ns  TNS   -32.488 ns
   clk_link       slow  hold   WNS   -0.175 ns  TNS    -0.483 ns
   clk_link       fast  hold   WNS   -0.161 ns  TNS    -2.859 ns

A single round on these parasitics expected +0.207 ns and read -0.299 ns
after its route and extraction, 9 endpoints in link 0's lane. The path ran
through ``fanout13813``, a ``sg13g2_buf_1`` driving 0.42 pF with a 2.16 ns
slew (1.66 ns of delay), which repair_design had left over its limit
because it could not rebuffer the routed net:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _21220_/Y
   [WARNING EST-0027] no estimated parasitics. Using wire load models.

3. Fix
======

* Drivers that repair_design leaves over their slew or capacitance limit
  take the next stronger buffer or inverter, and a memory read pin in that
  state gets a buffer beside it (``flow/eco_lib.tcl``).
* Two rounds, each a session of its own on the parasitics that the round
  before extracted, since nets that a round creates carry none until then,
  and extraction drops the router's patches.
* Sign-off's clock check then failed alone: 245 ps of clock slew at the
  typical corner (limit 150 ps) at 12 ``region_write_data`` registers of
  link 2. The tree builder had hung single registers on leaves of the
  gated ``hold_clk`` up to 360 µm from their leaf buffer (a ``sg13g2_buf_4``
  at y = 552 µm driving three registers beside it and one at y = 193 µm).
  Register clock pins over 0.22 ns of slew at the slow corner, which reads
  about 1.6 times the typical (0.39 ns against 245 ps at the worst pin), now
  get a ``sg13g2_buf_8`` of their own before the timing repair. The first
  round added three such buffers and the second three more, since the first
  ones stood beside the far registers and left the long wire on the leaf.

4. Results
==========

Flow's figures after each round of the handed-over run, with the new
extraction (the run at ``1097d49`` ended at +0.165 ns and +0.027 ns):

=====================  ===============  ===============  ===============
Figure                 before           round 1          round 2
=====================  ===============  ===============  ===============
clk_link setup         -1.041 ns        -0.044 ns        +0.190 ns
clk_core setup         +0.144 ns        +0.511 ns        +0.513 ns
hold, fast corner      -0.161 ns        +0.004 ns        +0.027 ns
hold, slow corner      -0.175 ns        +0.102 ns        +0.099 ns
cells added            -                153              20
drivers sized up       -                8                0
clock buffers          -                3                3
nets rerouted          -                1,055            105
router markers         -                0                0
antenna nets           -                0                0
=====================  ===============  ===============  ===============

A sign-off run of clocks, slack, electrical, placement and antenna alone
(``--only``) then passed each of them.

The routed partition has 25,537 cells, 562,235 µm² of cell area and
57.6% utilization. Its electrical report leaves one item, the fanout of 9
on a counter's clock net, whose ninth pin is an antenna diode. The
placement check reports one padding exception beside
``g_link[1].u_send_fifo.g_entry[2].data_q[68]``, which the rule report
counts.
