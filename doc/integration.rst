.. =============================================================================
.. integration.rst - SCU hand-off to chip integration
.. =============================================================================

=====================
SCU integration notes
=====================

1. Design
=========

The SCU is handed to chip integration as one hard block, the top level
``scu``, which holds four hardened link partitions (``scu_link``, instances
``u_link0`` to ``u_link3``) in a row along its south edge. The outline is the
one frozen with the RTL (SCU specification, section 7.1.2). Both levels were
built from an empty build folder by one ``make signoff`` at commit
``c2146d5`` (R47), which also ran the sign-off of each level and the
project's own checks, and every figure below comes from that run's
databases unless a row names another run. ``make integration-figures``
prints the outline, pin, supply and clock figures again from the databases
in ``build/``. Release 1.0 is made from these databases (R49); section 8.3
lists what stays open. The RTL has since changed in its reset crossings and
store-and-forward routes (SCU specification, sections 3 and 5.3). Its
partition is rebuilt (R55) and signed off (R59), and its top is not yet
signed off (R57 to R59), so release 1.0 and the figures below are of the
frozen RTL and are to be made again. The current RTL's top has a taller
strip (158 rows, die 4,247.2 x 2,271.78 µm) and 69 scan chains, 21 in the
top and 12 in each partition from chain 21 + 12p.

``make views`` builds the hand-off set from the signed-off databases into
``build/views/``, one folder for each level, and lists each file with its
source, its run and its SHA-256 in ``build/views/manifest.txt``. The target
fails when a view cannot be built, or when a file differs from the one that
sign-off read. The following table lists the set.

======================================  ============  ==================================================
View                                    Level         Notes
======================================  ============  ==================================================
GDS                                     both          the top's GDS holds the partition's layout in its
                                                      four places
Abstract LEF                            ``scu_link``  the file that the top's sign-off read
Liberty, slow, typical and fast         ``scu_link``  the files that the top's sign-off read, with the
                                                      partition's clock insertion
Netlist with scan                       both          includes the filler cells
SPEF, slow, typical and fast            both          maximum RC (capacitance x 1.12), nominal, minimum
                                                      RC (x 0.88), as sign-off extracts them
SDC, func and shift, resolved           both          port delays tied to a named register, readable
                                                      without the sign-off tools
SDC, func and shift, source             both          the files that sign-off read
Database                                ``scu``       the routed top after its ECO
Sign-off report                         both          ``report.json`` of each level's sign-off (R47)
======================================  ============  ==================================================

The source constraints call the sign-off command's clock helper, so the
resolved ones are given for the chip's timing. They are written with all
three corners loaded, so the register that a port delay counts from is the
one nearest the mean clock arrival at every corner. Sign-off picks it for
each corner alone. Read back with the delivered SPEF, the resolved files give
the worst slack of each level, mode and corner within 3 ps of sign-off's.

2. Outline and pins
===================

2.1 Outline
-----------

All partitions are placed in orientation R0 with their origins at
y = 21.0 µm, the south gap that holds the PHY pins' nets, the ``clk_link``
trunk and the hold delay of the PHY inputs. The following table gives the
frozen outline.

==================================  ==================================  ==========================
Figure                              Value                               Source
==================================  ==================================  ==========================
Die (w x h)                         4,247.2 x 2,245.32 µm, 9.54 mm²,    R47
                                    1.89:1
Partition (w x h)                   1,038.4 x 1,644.3 µm                R47
Partition pitch                     1,058.4 µm (14 strap pitches)       specification 7.2
Partition origins in x              16.8 + 1,058.4 p µm, p = 0 to 3     R47
Channel between partitions          20.0 µm                             specification 7.2
West and east margins               16.8 µm                             specification 7.1.2
South gap                           21.0 µm                             R47
Strip above the partitions          4,213.6 x 570.78 µm (151 rows);     R47
                                    580.02 µm from the partitions' top
                                    edge to the die edge
==================================  ==================================  ==========================

The channels between partitions hold no logic. Every pin of the top lies on
the die edge, and the west and east pins lie in the strip, north of the
partitions.

2.2 Pins of the top
-------------------

The top has 1,089 signal pins: 413 on the north edge and 434 on the south
edge on Metal4, 104 on the west edge and 138 on the east edge on Metal3. The
following table gives their order along each edge, as pin centres in the
R47 database, measured from the die origin along the edge: x on the north
and south edges and y on the west and east edges. Within a bus the bits
ascend from west to east or from south to north.

=======  ===========================================  =====  =========================  ============
Edge     Pins, in order                               Count  Position                   Pitch
=======  ===========================================  =====  =========================  ============
north    ``m_axi_*`` of the R, W, B, AW and AR        410    x 1,135.20 to 3,112.80 µm  4.80 µm
         channels, in that order, each channel's
         signals in name order
north    ``irq``, ``rst_core_n``, ``clk_core``,       3      x 2,119.20 to 2,128.80 µm  4.80 µm
         between ``m_axi_wdata[67]`` and ``[68]``
south    ``phy_*`` in 12 groups, links 0 to 11 from   432    x 288.00 to 3,928.80 µm    0.96 µm
         west to east. Each group holds its link's       
         ``rx_data``, ``rx_sop``, ``rx_valid``,          
         ``tx_data``, ``tx_sop`` and ``tx_valid``.       
south    ``clk_link``, ``rst_link_n``, between the    2      x 2,119.20, 2,128.80 µm    -
         groups of links 5 and 6
west     ``ring_in_*`` (ack, addr, data, valid,       51     y 1,675.38 to 1,948.38 µm  5.46 µm
         write)
west     ``rst_ring_n``, ``clk_ring``                 2      y 1,953.84, 1,959.30 µm    5.46 µm
west     ``ring_out_*``, as ``ring_in_*``             51     y 1,964.76 to 2,237.76 µm  5.46 µm
east     ``scan_in[0]`` to ``[67]``                   68     y 1,694.70 to 1,891.68 µm  2.94 µm
east     ``scan_out[0]`` to ``[67]``                  68     y 1,894.62 to 2,091.60 µm  2.94 µm
east     ``scan_en``, ``test_mode``                   2      y 2,094.54, 2,097.48 µm    2.94 µm
=======  ===========================================  =====  =========================  ============

Each PHY group lies under the matching PHY pins of its partition
(section 2.3).

2.3 Pins of the partition
-------------------------

The partition's abstract LEF has 376 signal pins on the north edge and 110 on
the south edge, all on Metal4 at a pitch of 0.96 µm within a group. The
following table gives their order in the R47 database, measured in x from
the partition's origin.

=======  ==============================================================  =====  =======================
Edge     Pins, in order                                                  Count  Position
=======  ==============================================================  =====  =======================
south    ``phy_*`` of local links 0 to 2, each link's group ordered as   108    271.20 to 736.80 µm
         at the top
south    ``clk_link``, ``rst_link_n``                                    2      516.96, 521.76 µm
north    ``tx_credit``, ``tx_data``, ``tx_link``, ``tx_mask``,           136    373.92 to 503.52 µm
         ``tx_valid``
north    ``clk_core``, ``rst_core_n``                                    2      516.96, 521.76 µm
north    ``rx_credit``, ``rx_data``, ``rx_link``, ``rx_mask``,           136    565.92 to 695.52 µm
         ``rx_valid``
north    ``link_up``, ``reg_ack``, ``reg_addr``, ``reg_rdata``,          76     905.76 to 977.76 µm
         ``reg_req``, ``reg_wdata``, ``reg_write``
north    ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``           26     1,003.68 to 1,027.68 µm
=======  ==============================================================  =====  =======================

The partition's Metal5 obstruction leaves the free tracks open (section 4),
and its TopMetal1 holds only its 14 straps of each net, which are its supply
pins.

3. Supplies
===========

3.1 Straps and supply pins
--------------------------

The block has one supply and one ground net, ``VDD`` and ``VSS``, at 1.2 V
nominal. Its TopMetal1 straps run north to south over the whole die, the
partitions included, and are its supply pins. TopMetal2 is left to the chip,
and the block has no shape on it. The following table gives the straps of
the R47 databases.

=========================  =========================================  ==========================
Figure                     ``VDD``                                    ``VSS``
=========================  =========================================  ==========================
Straps                     on x = 26.25 + 75.6 i µm; 59 strap         on x = 64.05 + 75.6 i µm;
                           shapes in all                              57 strap shapes in all
Width                      3.6 µm                                     3.6 µm
Pin shapes                 112                                        112
Partition straps           14, x = 9.45 + 75.6 i µm from the          14, x = 47.25 + 75.6 i µm
                           partition's origin                         
=========================  =========================================  ==========================

``make integration-figures`` counts every TopMetal1 shape of a net as a
strap. Beyond the straps on the 75.6 µm grid, it finds three more shapes of
``VDD`` and one of ``VSS`` off the grid, 14.5 to 61.1 µm from their
neighbours; their position is not given here, and the chip should read them
from the delivered GDS or database before it places its own straps.

The partition pitch is a whole number of strap pitches, so the partition's
straps continue the top's grid, and the top's straps run over them.

3.2 Feed points and static drop
-------------------------------

The drop analysis of the top assumes that the chip's TopMetal2 straps run
east to west at the pitch and offsets of the TopMetal1 straps, and feeds the
grid at each crossing with a strap of its own net. The power-grid stage
writes these points, and ``flow/scu/feed_points.toml`` holds its output for
the frozen outline: 1,680 points of ``VDD`` and 1,624 of ``VSS``, with
``VDD`` from (26.25, 26.25) µm and the highest row at 2,218.65 µm; R47's
power-grid stage wrote the same points. They are taken as ideal supplies, so the drop of the chip's
grid down to TopMetal2 is outside the budget below.

The specification's 3% static drop per rail is shared between the levels, as
the following table gives.

============  ======  ========================================  ======
Level         Share   Worst static drop                         Run
============  ======  ========================================  ======
``scu_link``  2.0%    0.077% (0.93 mV, ``VSS``) and 0.066%      R47
                      (``VDD``)
``scu``       1.0%    0.128% (1.53 mV, ``VDD``) and 0.108%      R47
                      (``VSS``)
============  ======  ========================================  ======

4. Free Metal5 tracks
=====================

One Metal5 track in five is kept free of all metal over the whole block, the
partitions and the supply grid included, for the chip's memory bus. Metal5
runs east to west, so the free tracks are horizontal lines. The partition
origins lie on the track period, so the tracks continue through the
partitions. The following table gives the tracks (SCU specification,
section 8).

==========================  ==================================================
Figure                      Value
==========================  ==================================================
Position                    y = k x 2.1 µm from the die origin, k >= 1
Line width                  0.20 µm
Band kept clear             0.62 µm, the line and 0.21 µm on each side
Neighbouring shapes         keep the spacing that the technology LEF's table
                            gives for their width and parallel run length
Exceptions                  0 in the partition and the top (R47)
==========================  ==================================================

5. Clocks
=========

5.1 Clocks and insertion delay
------------------------------

The three clocks are mutually asynchronous. The following table gives them
as sign-off times them.

=============  ========  ========  ==================  =================
Pin            Edge      Period    Setup uncertainty   Hold uncertainty
=============  ========  ========  ==================  =================
``clk_core``   north     7.142 ns  0.215 ns            0.05 ns
``clk_link``   south     10 ns     0.30 ns             0.05 ns
``clk_ring``   west      40 ns     1.20 ns             0.05 ns
=============  ========  ========  ==================  =================

The following table gives the insertion delay of the rising edge from each
clock pin, at each corner, in the R47 database with sign-off's extraction.
A partition's registers are reached through its clock pin and the tree paths
of its timing view. The top has no ``clk_link`` register, and the partitions
have no ``clk_ring`` register.

=============  ======  ================  ================  ==================  ==================
Pin            Corner  Top's registers,  Top's registers,  Partition clock     Partition
                       mean              range             pins                registers
=============  ======  ================  ================  ==================  ==================
``clk_core``   slow    3.715 ns          3.260 to 4.393    2.019 to 2.385      3.182 to 3.903
``clk_core``   typ     2.310 ns          2.038 to 2.782    1.263 to 1.526      1.994 to 2.479
``clk_core``   fast    1.544 ns          1.361 to 1.896    0.848 to 1.047      1.350 to 1.695
``clk_link``   slow    -                 -                 0.504 to 0.590      2.415 to 3.395
``clk_link``   typ     -                 -                 0.310 to 0.374      1.506 to 2.119
``clk_link``   fast    -                 -                 0.201 to 0.252      1.017 to 1.441
``clk_ring``   slow    0.581 ns          0.538 to 0.634    -                   -
``clk_ring``   typ     0.362 ns          0.333 to 0.396    -                   -
``clk_ring``   fast    0.236 ns          0.215 to 0.258    -                   -
=============  ======  ================  ================  ==================  ==================

Ranges are in ns, over the four partitions in the last two columns. The
partition's own insertion, from its R47 database with sign-off's
extraction, is as the following table gives. Its 108 PHY
registers hang on a branch of their own from the ``clk_link`` pin (SCU
specification, section 10.1), so the PHY beats see only that branch.

=============  ======  ====================  ====================  ====================
Pin            Corner  Registers, mean       Registers, range      PHY registers, mean
=============  ======  ====================  ====================  ====================
``clk_core``   slow    1.615 ns              1.354 to 1.869 ns     -
``clk_core``   typ     0.998 ns              0.840 to 1.160 ns     -
``clk_core``   fast    0.649 ns              0.558 to 0.770 ns     -
``clk_link``   slow    2.711 ns              1.932 to 3.073 ns     1.938 ns
``clk_link``   typ     1.696 ns              1.210 to 1.914 ns     1.210 ns
``clk_link``   fast    1.134 ns              0.820 to 1.270 ns     0.830 ns
=============  ======  ====================  ====================  ====================

The chip balances ``clk_core`` and ``clk_ring`` against the mean at the
top's registers, because the port budgets count from it (section 5.2). The
PHY budgets count from the ``clk_link`` pin itself.

5.2 Port budgets
----------------

Sign-off assumes that an ``sg13g2_buf_2`` drives each input and that each
output drives 10 fF, the PHY outputs 20 fF. An input delay is the time from the clock edge to the data
at the pin, and an output delay is the time that the chip needs from the pin
to its capturing edge. The edge is the clock's arrival at the top's register
nearest the mean (section 5.1), and for ``clk_link`` the edge at the pin. The
following table gives the budgets of func mode (``scan_en`` and ``test_mode``
low), which the chip must meet. The minimum delay of every port is 0 ns.

=====================================  ============  ================  =================
Ports                                  Clock         Input delay, max  Output delay, max
=====================================  ============  ================  =================
``m_axi_*``                            clk_core      2.9 ns            2.9 ns
``phy_*``                              clk_link      5.0 ns            5.0 ns
``ring_*``                             clk_ring      16.0 ns           16.0 ns
``irq``, ``scan_en``, ``test_mode``    clk_core      2.9 ns            2.9 ns
``scan_in``, ``scan_out``              the chain's   hold only         hold only
=====================================  ============  ================  =================

A scan input reaches only the scan data pins of its chain's first flops, which
func mode never loads, so its setup is not timed there. The resets take no
budget. A reset's path from its pin to every register is bounded to 7.0 ns,
clock insertion excluded, and its hold is not timed (section 6).

In shift mode the tester drives all three clock pins with one 25 MHz clock
(40 ns, with 1.20 ns of setup uncertainty). Every port has an input and output
delay of 16.0 ns against the clock of its chain or interface, ``scan_en`` and
``test_mode`` are high, and the three resets are held high.

6. Resets
=========

``rst_core_n``, ``rst_link_n`` and ``rst_ring_n`` are active low. Each is
asserted asynchronously and released through a two-stage synchronizer in each
level and clock domain that uses it, so logic leaves reset on the second
rising edge of its clock after the pin rises. Release therefore needs the
clock running but has no timing against it. In test mode the synchronizers
are bypassed and the pins act directly. A reset of one domain alone has the
effects in the following table (SCU interface, section 2).

================  ================================================================================
Reset             Effect
================  ================================================================================
``rst_core_n``    Clears the channels, registers, routes, the AXI master and every staging FIFO.
                  Outstanding AXI transactions are abandoned, so the memory side must be reset
                  with it. Each link that was up resynchronizes with its far end.
``rst_link_n``    Clears every link side and every staging FIFO. ``link_up`` of every link falls,
                  each running channel ends its move with ``LINK_RESET`` status, and each link
                  then resynchronizes with its far end.
``rst_ring_n``    Clears the ring side of the ring node. An access that had already crossed to
                  ``clk_core`` completes there, but its response is not sent.
================  ================================================================================

While a domain is in reset, no port of it accepts a transfer. The AXI master
holds its valids, ``m_axi_rready`` and ``m_axi_bready`` low, PHY beats are
ignored and ``phy_tx_valid`` is low, and the ring node forwards requests
unanswered while ``clk_core`` logic is in reset and for up to three ring cycles
after either domain leaves reset (SCU interface, section 2).

7. Test
=======

The design has full scan in 68 chains, each inside one level and one clock
domain. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and chains
20 + 12p to 31 + 12p run through partition ``u_linkp``. The following table
gives the chains, with their lengths from the scan-chain reports of the
placed levels of R47.

==================  ============  ============  ===============
Chains              Level         Clock         Flops per chain
==================  ============  ============  ===============
0 to 17             ``scu``       clk_core      579
18                  ``scu``       clk_core      569
19                  ``scu``       clk_ring      156
20+12p to 24+12p    ``u_linkp``   clk_core      399
25+12p              ``u_linkp``   clk_core      396
26+12p to 30+12p    ``u_linkp``   clk_link      560
31+12p              ``u_linkp``   clk_link      556
==================  ============  ============  ===============

The chains hold every register, 11,147 in the top and 5,747 in each
partition. A load takes 579 shift cycles, 23.2 µs at 25 MHz. In shift mode
``scan_en`` and ``test_mode`` are high, the reset synchronizers are bypassed
and the clock gates are open. Shift timing is met at both levels in
sign-off (R47: partition setup +2.120 ns and hold +0.029 ns, top setup
+4.039 ns and hold +0.031 ns, the worst corner each), and a shift
simulation through all 68 chains of both levels' netlists passes (own
check, R47). Only func
and shift mode are timed. Capture with ``test_mode`` high is not a mode of
its own, and no test patterns are handed over.

8. Left to the chip
===================

8.1 Fill and density
--------------------

The layouts contain filler cells but no metal or active fill.
Neither level's sign-off checked density (R47, and the release runs
R49), so fill and the kit's density rules are left to the chip.

8.2 Rule checks
---------------

Each level's DRC ran on its signed-off GDS with the rule sets in the
following table. Each level checks the blocks inside it as black boxes. The
partitions are checked by their own run, and the memories are the kit's. The
top leaves out the kit's extra rules, as the release bars do above 10,000
cells, because two of the extra decks were still running single-threaded
after 1 h 45 min on this die (R21).

============  ======================  =====  ============  ======
Level         Rule sets               Rules  Markers       Run
============  ======================  =====  ============  ======
``scu_link``  main and extra          862    0             R47
``scu``       main                    590    0             R47
============  ======================  =====  ============  ======

The release runs (R49) check the kit's main rules only at both levels, as
the release bars do above 10,000 cells.

LVS is clean at both levels, and neither level has an antenna violation.

8.3 Open items
--------------

Both levels end in SIGNOFF PASS in the sign-off of ``make signoff``
(R47): ``scu_link`` with setup +0.114 ns and hold +0.029 ns, ``scu``
with ``clk_core`` setup +0.123 ns and hold +0.031 ns, its PHY
transmit outputs within their 5.0 ns budget. The top's ECO now ends with
trunk rounds that leave no clock trunk below Metal4, and its sign-off on
that database passes with setup +0.095 ns and hold +0.031 ns (R53). The
views of this release are still R47's, whose top has 18 trunk nets with
short Metal2 or Metal3 wires beyond an access patch. The block is not
signed off as a whole, because one of the project's own checks stays open
(SCU specification, section 10) after three recorded attempts at each
level:

- port-register spread against 0.15 ns at the slow corner: the
  partition's core-side port registers 0.189 ns, and at the top the AXI
  port registers 0.267 ns and the registers facing each partition
  0.227 to 0.568 ns. The timing of every port is met in sign-off with these
  spreads; the spread narrows the margin that the chip's own clock skew can
  take.

In the top's GDS, 100 cells of the partition's hierarchy (standard cells,
memory cells and vias) hold every shape twice, because the top's stream reads
the partition's GDS after the libraries that already hold those cells. The
geometry is the same as the partition's GDS, and ``make views`` checks it.
The GDS is handed over as sign-off read it.

The partition's PHY registers spread by at most 0.035 ns on each link, and
its rule report shows no exception to any of the three rules.
