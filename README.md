# SCU: torus serial communications unit

The SCU moves 64-bit words between a lattice-simulation node's memory and its
twelve torus neighbours on IHP SG13G2. Four hardened link partitions
(`scu_link`, three links each) frame words into five-beat packets with a CRC-8
and recover from errors by acknowledgement and resend. The top (`scu`) holds
24 block-strided DMA channels, a 128-bit AXI4 master, four store-and-forward
routes with an FP64 adder for global sums, and a register ring node. The core
clock is 140 MHz, the link clock 100 MHz and the ring clock 25 MHz.

![The top of the current RTL after detailed routing, before its ECO, partitions merged (R64)](runs/scu_route.png)

**Status.** The RTL was frozen and laid out to SIGNOFF PASS at both levels
(commit 7f4dbfb, runs R47 and R53). Since then the RTL has changed to mend
faults that bench cases on legal input found: the pulse and FIFO crossings
take a reset of either domain on each side's own clock edges
(specification, section 3 rule 1), a link's words from before a restart
never reach its next move (R54), and the store-and-forward routes hold
their words in entries of their own, grant `rx_credit` only for a free
entry and take a send credit only for a transfer they hold (section 5.3).
Each link owns its entry of the write FIFO lane, so a transfer brought by
a credit of a disabled or moved route waits whole for the link's next
taker, and a forwarded transfer lowers `m_axi_rready` for one cycle to
reach the port bus (sections 5.3 and 6.3, commit 173ac15, the RTL at the
head). The bench passes every run at both levels, with a case for each
fault that fails before its mend, and coverage and mutants pass at both
levels. The partition gives **SIGNOFF PASS** (`scu_link`, 30 checks, R64,
on a build folder rebuilt from empty; recorded in R62). The top of the
current RTL is laid out (R64): with the AXI address channels at the east
end of the north pin row, next to the descriptor memory, global route has
no overflow, the detailed route leaves 12 markers and the ECO rounds route
to 0, with clk_core setup at +0.144 ns and hold at +0.031 ns on
sign-off's extraction. The top's sign-off on this layout (R65) passes 28
checks, timing, LVS, IR drop and the bench among them, and fails three. In
`size` the top has 45,229 cells of its own against at most 39,000,
because the route and lane mends added about 7,000 cells to the frozen
RTL's 38,259. In `drc` one rule breaks (NW.b1, PWell under 1.8 µm between
the descriptor memory's NWell and a row of tie cells below it). `record`
compares with the frozen RTL's recorded figures. Of the top's own checks
the rule report fails on one clock trunk exception (0.96 µm of `clk_ring`
on Metal3 beside its port pin) and the port-register spread stays the
listed miss; flat timing, scan shift, utilization and the four-state reset
check pass. The last finished and signed-off layout of the top is of commit 7f4dbfb
(R47, R53). **The design is not signed off.** Every figure names its
run; this README stands at commit e8ea22a, its figures at runs R64 and
R65.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz | `scu_link` worst setup +0.159 ns over both clocks in sign-off (R62, R64); `scu` +0.145 ns in sign-off of the current RTL's layout, which fails other checks (R65); +0.095 ns in sign-off on the frozen RTL (R53) | R62, R65, R53 |
| Link clock, slow corner | 100 MHz | `scu_link` met in sign-off (R62, R64); `scu` met in sign-off, PHY outputs +0.726 ns after the closing ECO rounds (R64, R65) | R62, R64, R65 |
| Ring clock | 25 MHz | `scu` met in sign-off, +21.566 ns after the closing ECO rounds (R64, R65) | R64, R65 |
| Hold, slow and fast corners | met | `scu_link` +0.030 ns (R62, R64); `scu` +0.031 ns in sign-off (R65), +0.031 ns on the frozen RTL (R53) | R62, R65, R53 |
| Line rate, least of 24 directions | >= 99% | 100.0%, and 100.0% with 29-cycle reads; every link at line rate beside an ADD route in each partition; a send link at 100.0% with 29-cycle reads beside a route that carries nothing; a route at 100.1% beside ten send moves | R62 (bench in sign-off); bench at 173ac15 |
| Acknowledge return | <= 10 link cycles | 8 | R62 |
| Ring answer | <= 8 ring cycles | 6 | R62 |
| Utilization | 56% | `scu_link` 56.3% (R55); `scu` strip 56.8% after the closing ECO rounds (R64) | R55, R64 |
| Outline | about 2:1 | 4,247.2 x 2,271.78 um, 1.87:1 (158 strip rows) | R64 |
| Die area goals | `scu_link` <= 1,710,000 um2, `scu` <= 9,650,000 um2 | 1,707,441 um2 (R55); 9,648,694 um2 (R64) | R55, R64 |
| Mutants caught | 85% of 30, 70% of 20 in control | `scu_link` 86.7% and 90% (R62, R64); `scu` 86.7% and 75% (R65) | R62, R65 |
| Coverage | from RTL freeze | 100% of 503 at the partition; passes at the top | R62 |
| Port-register clock spread | at most 0.15 ns, slow corner | `scu_link` core side 0.167 ns, PHY links 0.029 to 0.060 ns (R55, R64); `scu` AXI 0.457 ns, partitions 0.309 to 0.570 ns, ring 0.015 ns (R65): **open** | own check; attempts R30, R48, R50 |
| Manufacturability rule report | zero exceptions | `scu_link` trunks 0, padding 0, free tracks 0 (R55, R64); `scu` trunks 1 of 1,961 (`clk_ring` at its Metal3 port pin), padding 0, free tracks 0 (R65): **open** | own check, R64, R65 |
| Scan shift, every chain | passes | 70 of 70 chains, the top's 21 with its partitions' (R65) | own check |
| Four-state reset check | no control output unknown | 36 of 36 outputs known, current RTL | own check |
| Static IR drop | 2.0% partition, 1.0% top | `scu_link` 0.070% (R62); `scu` 0.170% (R65) | R62, R65 |
| DRC, LVS | clean | `scu_link` clean, main and extra rules (R62, R64); `scu` LVS clean and DRC 1 marker (NW.b1 below the descriptor memory), main rules (R65); clean on the frozen RTL (R47) | R64, R65, R47 |
| Power, workload | - | `scu_link` 17.29 mW (R62); `scu` 114.95 mW (R65) | R62, R65 |
| Clock slew, typical corner | at most 150 ps | `scu_link` 108 ps (R62); `scu` 136 ps (R65) | R62, R65 |

Closed: the recovery mends with a bench case for each, which fails before
its mend and passes now (R54; the idle route beside a send move in the
slow_memory run, 67.0% before and 100.0% after), and likewise the route
mends of 173ac15 (a route beside ten send moves in the sum run, 79.8%
before and 100.1% after; a receive move after a disabled route in the
restart run; moves beside a route moved onto a left credit in the
recovery run); the partition's crossing
list (R54); the partition's layout (R55) and its sign-off on the current
RTL (R62, and again on a rebuilt build folder in R64); the top's
congestion on the current RTL (R64: the address channels moved next to
the descriptor memory, global route without overflow); coverage in CI
at both levels; the outline at RTL freeze at both levels; the rule report at zero for each rule at the partition. On
the frozen RTL (commit 7f4dbfb) the top's ECO, one `make signoff` from an
empty build folder with SIGNOFF PASS at both levels (R47), the rule report
at zero at the top (R53), flat timing across both levels and the hand-off
views (`make views`, integration notes in `doc/integration.rst`) were
closed; they are to be made again on the current RTL. Open, each with its
cause in the run records and its row in `signoff/pending`:

- the top's sign-off of the current RTL: its layout fails `size`
  (45,229 cells of the top's own against at most 39,000), which only an
  RTL with the same behaviour in fewer cells can mend, and `drc` at one
  NW.b1 marker at (3,837.76, 2,148.21) µm, where tie cells of the
  memory's pins in the row below the descriptor memory bring their NWell
  within 1.8 µm of the memory's (R65). The views and integration figures
  wait for both;
- one clock trunk exception in the top's rule report: `clk_ring` keeps
  0.96 µm of Metal3 beside its port pin, which lies on Metal3 on the
  west edge, after all four trunk passes (R64, R65);
- port-register spread at both levels, after three attempts at each. At
  the top the leaf levelling of R30 (0.18 ns at 3,835 buffers), the tree
  builder's level balancing (R48, no change) and the choice of each clock
  gate's, leaf's and register's tap in the tree stage (R50, commit
  676689e, switched on by `make signoff PORT_LEVEL=yes`) failed. At the
  partition the tree stage's levelling, the level balancing and levelling
  on extracted parasitics (R48, 0.314 ns) failed, since one buffer stage
  at the slow corner is about 0.3 ns against lags of 0.09 to 0.2 ns;
- four findings of the review of the routes' credit scheme (design
  review, section 6): a route starved by a streaming send channel on its
  send link, two routes on one send link, a route tied to a send link that
  never comes back, and cycles of routes (forbidden in the SCU interface,
  section 6.3). The RTL is not changed for them. The review's findings of
  an `rx_credit` left behind by a disabled route and of read data holding
  the port bus are mended, each with a bench case;
- four of the 30 mutants survive at each level, and two and five of the
  20 in control at the partition and the top; each is equivalent at the
  ports or in zero-delay simulation, needs over 1.6 ms
  of traffic, or changes only timing (the run records R41, R54). The three
  survivors in the reset handshake (a side that clears its pointer before
  it sees the other side in reset) change only what a metastable sample
  would take, which simulation cannot show, and stand on the reasoning of
  the specification, section 3 rule 1. The bench's runs take 45 to 63 s
  against the 40 s that `signoff` advises;
- the top's DRC runs the kit's main rules only (`extra_rules = false`, as
  the release bars do above 10,000 cells), because two of its extra decks
  ran single-threaded for over 1 h 45 min (R21); the partition's sign-off
  run checks both, its release run the main rules.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
version 1.6d), OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog 12 or later, KLayout, and the IHP
SG13G2 PDK under `PDK_ROOT`. `make model` also needs `rumur` (Debian package
`rumur`).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: unit tests, the bench, mutants and coverage through `signoff` at both levels, the partition's flow through placement, the early sign-off runs and the floorplan check |
| `make unit` | unit tests of the staging FIFO, FP64 adder, partition and top |
| `make model` | the Murphi models of the link protocol |
| `make eco-scu_link`, `make eco-scu` | the flow of each level to a routed database and GDS, with its ECO on sign-off's parasitics |
| `make layouts` | both levels to their ECO databases and GDS, with the partition's timing views |
| `make views` | after `make signoff`, the hand-off views from the signed-off databases (25 files in `build/views/`, about 4 minutes, R49): GDS, LEF, Liberty for each corner, netlists, parasitics, resolved and source constraints, the top's database, with a manifest |
| `make integration-figures` | the outline, pin, supply and clock figures of the integration notes, from the databases |
| `make -j3 signoff NUM_CORES=8` | every level from a clean checkout to GDS, `signoff run` on each (the partition's beside the top's layout; `SIGNOFF_FLAGS=--record` records the figures), and the own checks; about 5 hours on 15 cores (R47) |
| `make own-checks` | rule report, scan shift, port-register skew, flat timing, utilization and the four-state reset check |
| `signoff run signoff/NAME.toml` | the sign-off of level NAME |

`build/` holds every result and is never committed. Each flow stage reruns
only when the content of its inputs or its command line changes.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level bench and reference model |
| `tests/` | unit tests and the inputs of the project's own checks |
| `model/` | Murphi models of the link protocol |
| `flow/` | synthesis settings, constraints by mode and the Tcl stages of each level |
| `scripts/` | the project's own checks (floorplan, reset X, utilization, rule report, scan shift, port skew, flat timing) |
| `signoff/`, `designs/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, link protocol and design review |
| `runs/` | the table of runs and a record of each run that decided something |
