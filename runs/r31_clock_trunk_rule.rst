.. =============================================================================
.. r31_clock_trunk_rule.rst - causes of the clock trunk exceptions
.. =============================================================================

==============================================
R31: causes of the clock trunk rule exceptions
==============================================

1. Runs
=======

The rule report's trunk exceptions of the last routed pass (R26 partition,
R27 top) were traced to their causes on the routed databases, and a trunk
pass was tried on copies of the partition's global-route and route
databases (``flow/clock_layers.tcl``, 4 threads).

2. Causes
=========

The following table gives the exception nets by cause. Each net counts
once, under the first cause that explains it.

=============================================================  ============  ============  =========  =========
Cause                                                          scu_link      scu_link      scu        scu
                                                               route         ECO           route      ECO
=============================================================  ============  ============  =========  =========
Exception nets / trunk nets                                    444 / 630     474 / 634     1431 /     1502 /
                                                                                           1991       1992
Global route put the net on Metal2 or Metal3                   5             5             617        610
of these, register leaves that a dummy-load inverter of the    -             -             580        580
tree builder made trunks
Pin access: the router used Metal2 or Metal3 anywhere in the   334           287           551        483
gcell of a pin (7.2 µm), against two pitches in the rule
The router left the guides' layers                             103           148           263        327
The ECO rerouted a net that was clean before                   -             28            -          74
The ECO added the net or changed its pins                      -             4             -          8
Built after global route (antenna diode)                       2             2             0          0
=============================================================  ============  ============  =========  =========

The tree builder's own nets (``clknet_*``, ``delaynet_*``) make 418 of the
partition's 474 and 1,335 of the top's 1,502. One net of the partition,
``delaynet_27_clk_link``, ends on the SRAM's ``B_CLK``, a Metal2 pin at the
macro's edge whose via stack meets the macro's blockage.

3. Trials
=========

The following table gives the trials on the partition.

==========================================================  ==========  ==========  =======
Trial                                                       Exceptions  Router      Time
                                                                        markers
==========================================================  ==========  ==========  =======
Route of R26 as it is                                       444         0           -
Trunk nets alone on Metal4 and Metal5, on the global route  0           3 (shorts   173 s
                                                                        at B_CLK)
Then the signal route in a session of its own               138         0           1568 s
Trunk nets rerouted on the finished route (stopped)         -           1,041 after ~12 min
                                                                        3 passes
==========================================================  ==========  ==========  =======

On extraction the trunk-first trial moved the mean clock insertion by
+0.003 ns (clk_core) and +0.030 ns (clk_link) and left skew within 0.01 ns.
The 138 nets that remain are trunks that the signal route tore up and
routed again below Metal4. A second trunk pass in the same session as
another detailed route ran about ten times slower, so the pass is the only
detailed route of its session.

4. Outcome
==========

The global-route stage of both levels now routes the trunk nets first
(``route_clock_trunks``), and the top's tree is built without dummy loads.
The exceptions that the signal route and the ECO leave are counted by the
rule report of R32 and R33. Holding the trunk wires through the signal
route is the next attempt.
