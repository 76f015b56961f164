.. =============================================================================
.. r18_link_tree_trial.rst - trial of a rebuilt partition clock tree
.. =============================================================================

================================================
R18: trial of a rebuilt partition clock tree
================================================

1. Run
======

A copy of the repository at ``9d84e99`` started from the partition's placed
database of R16 and ran the clock-tree and global-route stages
(``make groute-scu_link NUM_CORES=4``) with a changed ``cts.tcl``. The change
was not taken into the flow, because setup and hold at global route came out
worse. The placed database, the constraints and every other stage were as
in R16.

2. Cause of the long clk_link insertion
=======================================

R16's tree reached a mean clk_link insertion of 3.66 ns at the slow corner
(1.80 ns for clk_core), with the latest sink, ``u_retransmit.u_bits_lo``,
at 4.15 ns. The side-channel step of placement had put feedthrough buffers
on three clock nets (``feedthrough_203`` on clk_link with 777 loads, and
``feedthrough_210`` and ``feedthrough_248`` on the lanes' hold clocks). The
tree builder starts a new tree at each of them, so the deepest branch
stacked three trees and a clock gate, about twelve levels and 3.4 ns. The
builder's balancing then padded the other branches with 194 delay buffers,
in chains of 16 to 31. With the three feedthroughs kept and every other
change made, the insertion was still 3.54 ns.

3. Trial
========

The trial removed the clock feedthroughs before the tree was built, let
clock gates share a macro-tree leaf only two at a time within 60 µm, split
leaves whose sinks spread over more than 200 µm, moved tree buffers whose
nets cross a macro pair into the side channel as ``sg13g2_buf_16``, and
gave early port registers a buffer of their own. The following table gives
the figures. At global route the parasitics are estimated from the routes.

======================================  ====================  ====================
Figure                                  R16                   Trial
======================================  ====================  ====================
clk_link insertion, slow, tree stage    3.659 ns              2.435 ns
clk_core insertion, slow, tree stage    1.796 ns              1.721 ns
Port-register spread, tree stage        0.135 / 0.190 ns      0.123 / 0.090 ns
Port-register spread, global route      0.195 / 0.349 ns      0.158 / 0.086 ns
Delay buffers in the tree               213                   53
clk_link setup, global route            -0.123 ns             -0.767 ns
clk_link hold, fast, global route       -0.036 ns             -0.156 ns
Slew violations, global route           2                     16
======================================  ====================  ====================

The spread is given as clk_core / clk_link, from the project's port-skew
script.

4. Outcome
==========

The worst path of the trial, ``quiet_q`` to a framer's ``phy_data``, lost
1.6 ns on a data path through three channel feedthroughs with slews of 1.0
to 1.5 ns, besides 0.25 ns of clock skew. The 17 large tree buffers in the
side channel are the likely cause, which was not confirmed. The next pass
keeps clock nets out of placement's feedthrough step, takes the leaf and
gate clustering of the trial, and checks the channel crossings and the
``quiet_q`` path at global route. The top's views must be written again
with it, because the partition's clk_link insertion falls by about 1.2 ns.
The clock-trunk rule was not judged, since the trial was not routed in
detail.
