.. =============================================================================
.. r54_recovery_faults.rst - reset crossings, routes and stale words after freeze
.. =============================================================================

======================================================================
R54: reset crossings, store-and-forward routes and stale receive words
======================================================================

1. Cases
========

The bench's ``+test=recovery`` run was written from the specification on the
frozen RTL (commit ``7f4dbfb``) and failed there in every case. The lines
below are from that run in ``signoff run signoff/scu.toml --only bench``.

==========================  ==================================================================
Case                        Failing line on the frozen RTL
==========================  ==================================================================
Counters, link reset        ``TX_PACKETS kept through a link reset of link 0: register 1002
                            reads 00000004, expected 00000003``
RESYNC, link reset          ``link 5 resynchronized with request number 1 after a link
                            reset, not 0``
Counters, core reset        ``TX_PACKETS after a core reset of link 0: register 1002 reads
                            00000001, expected 00000000``
RESYNC, short core reset    ``link 5 resynchronized with request number 6 after a short core
                            reset, not 5``
Short core resets           assertion ``pulse_spacing`` failed in counter 6 of link 2 in
                            partition 0, at the 200 ns pulse
Route to a link that is     ``link 9 still owes 0 channel and 30 routed words``, SF_COUNT
down                        reads 0, expected 0x1e
Route across a restart      ``link 9 still owes 0 channel and 40 routed words``
of its send link
Route to a refusing link    ``receive links at 47.5% of line rate beside a route to link 9``
ADD route in each           ``links at 43.5% of line rate`` beside an ADD route in each
partition                   partition, and far ends resent with no error injected
Stale receive word          ``receive move of link 4 holds fe4008380000012c at 4000490000``,
                            a word received before the link restarted
==========================  ==================================================================

With the mends (commits ``a817751`` to ``a3b2cb1``) every run of the bench
passes at both levels, the recovery run included (12 runs, 48 s of
simulation in all), and coverage passes at both levels.

2. Crossings entry of the link-side reset
=========================================

The partition's crossing entry for ``fifo_hold`` and the synchronized link
reset had no ``to`` list. It now names the core side's catch synchronizers
of the staging FIFOs and the counter crossings. ``signoff run --only
crossings`` was run on floorplan databases of both netlists, through a copy
of the configuration whose ``odb`` names that database (the check reads the
netlist from the database):

===================  ===================================================================
Netlist              Result with the new entries
===================  ===================================================================
Frozen RTL           FAIL: ``g_link[2].u_lane.fifo_hold (clk_link) to
                     g_link[2].u_recv_fifo.u_rd_reset.u_sync.stage1_q (clk_core)`` and 23
                     more unlisted. The link-side reset reaches the core side's reset
                     synchronizer, whose output clears the pointers between clk_core edges.
Mended RTL           func mode: every crossing listed and of its scheme
===================  ===================================================================

Shift mode reported 3,690 unlisted crossings on both floorplan databases,
whose scan chains are not yet stitched. That mode is judged in sign-off on
the routed database.

The top's entry for ``u_axi_write.m_axi_bready``, the register that
synthesis merged with ``core_ready``, now stands under the synchroniser
scheme with the ring node's ``u_core_ready_sync.stage1_q`` as its ``to``.
``signoff run --only crossings`` on the top's placed database of R56 passed
10 of 10 items.

3. Unit tests
=============

The staging FIFO unit test checks that each side's status changes only at
its own clock edges, that the other side takes a reset within three of its
edges and shows nothing once cleared. A first mend that added a third
pointer stage passed it but cost the send refill loop a cycle of each clock,
and the partition's loop test fell to 96.9% of line rate at L = 29, so the
pointers keep two stages and are cleared only after the other side is seen
in reset. With that, 40 of 40 unit checks and 51 of 51 link checks pass.
