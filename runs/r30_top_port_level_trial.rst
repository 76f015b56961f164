.. =============================================================================
.. r30_top_port_level_trial.rst - trial of port register levelling at the top
.. =============================================================================

==================================================
R30: trial of port register levelling at the top
==================================================

1. Run
======

A trial of the top's tree stage (``make cts-scu BUILD_ROOT=build/s5t
LINK_DEPS=no``) on the frozen outline, with the partition's views written
from its tree-stage database of R29, levelled the top's port registers as
the partition's tree stage does (``clock_balance.tcl``). The registers that
face a partition were levelled together with the partition's own port
registers, at their arrival at the partition's ``clk_core`` pin plus their
mean insertion from the view stage.

2. Result
=========

The four partitions' interfaces share registers (the register port's write
data goes to all four), so they were joined into one group of 2,400
registers. The following lines give the first and the last round.

.. code-block:: text

   axi                                      round  0:  357 members, spread 0.398 ns
   u_link0+u_link1+u_link2+u_link3          round  0: 2400 members, spread 0.748 ns
   axi                                      round  7:  357 members, spread 0.184 ns
   u_link0+u_link1+u_link2+u_link3          round  7: 2400 members, spread 0.178 ns
   port register level buffers: 3835

The spread fell to 0.18 ns in both groups but stayed above the 0.15 ns of
specification 10.3, at a cost of 3,835 clock buffers, about 35,000 µm². The
same trial also showed a chain of 30 ``rebuffer`` cells that setup repair had
strung on the descriptor memory's read data into the send walks, with
clk_core at -0.57 ns after the tree.

3. Outcome
==========

The top's tree stage does not level its port registers. The top's spread
stays an open item of the port-skew script (R33), and a levelling that
works on whole branches rather than on leaves is the next attempt.
