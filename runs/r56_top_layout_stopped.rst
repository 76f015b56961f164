.. =============================================================================
.. r56_top_layout_stopped.rst - top layout of the mended RTL, stopped
.. =============================================================================

=================================================================
R56: the top's first layout of the mended RTL, stopped in routing
=================================================================

1. Run
======

``make -j3 signoff NUM_CORES=8`` at commit ``757d7bd`` in an emptied build
folder, with the partition of R55 (section 2 of its record) as its view.
The top's stages ran to the tree; its global route was stopped after 1 h
40 min, where R47's took 16 minutes, with 9,142 congestion entries in
``groute_congestion.rpt`` after 30 extra iterations. No detailed route,
ECO or sign-off of the top was run on this RTL.

2. Figures
==========

The following table compares the top with R47, the frozen RTL's run.

===============================  ===================  ====================
Figure                           R47 (frozen RTL)     R56
===============================  ===================  ====================
Synthesized cells (Yosys)        48,634               58,151
Synthesized area                 966,633 um2          1,074,780 um2
Cell area after the tree         about 1.24 mm2       1,382,217 um2
Share of the strip               56.4%                about 63%
clk_core spread, slow            0.57 ns (R33)        0.779 ns
clk_core setup after the tree    met                  -1.113 ns, 40 endpoints
Global route                     no overflow          9,142 congested gcells,
                                                      stopped
===============================  ===================  ====================

3. Cause
========

The store-and-forward mend gives each of the four routes two 128-bit
entries with their selects and a write-back path from the shared adder,
which adds 108,000 um2 (11.2%) of synthesized area and about 2,800 buffers
to a strip of the frozen outline that was sized for 56%. The congestion
lies between x = 2,250 and 2,970 um, where the routes' entries, the write
FIFO lanes and the partition ports meet (the first report entries name
``u_sf.g_route[*].g_entry[*]`` words beside ``g_port[2].u_port.tx_data``).
The worst setup paths after the tree (``u_fetch.fetch_data`` to the walkers'
``gap_q``, -1.11 ns) carry chains of about 30 hold buffers, because the
wider clock spread makes those paths hold-critical at the fast corner as
well.

4. Next
=======

The top needs a layout of its own before its sign-off. Fixes to judge at
placement and global route in one run:

- fewer bits held for the routes, for example one entry a route, since a
  route's credit loop of 6 to 8 core cycles is shorter than the 14 cycles
  of a two-word transfer at line rate (specification, section 5.3), or
  entries held in latches rather than flip-flops;
- the routes' entries placed beside the adder, away from the ports of
  partition 2, with a placement region;
- two more scan chains, since the own scan check reported a chain over 600
  flops on this netlist.

5. Left unchecked
=================

The top's sign-off, own checks, port skew and flat timing were not run on
this RTL. The top's figures in the README remain those of the frozen RTL
(R47, R53).
