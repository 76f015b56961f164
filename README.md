# SCU: torus serial communications unit

The SCU moves 64-bit words between a lattice-simulation node's memory and its
twelve torus neighbours on IHP SG13G2. Four hardened link partitions
(`scu_link`, three links each) frame words into five-beat packets with a CRC-8
and recover from errors by acknowledgement and resend. The top (`scu`) holds
24 block-strided DMA channels, a 128-bit AXI4 master, four store-and-forward
routes with an FP64 adder for global sums, and a register ring node. The core
clock is 140 MHz, the link clock 100 MHz and the ring clock 25 MHz.

![The top after its ECO on the frozen outline, partitions merged (R53, frozen RTL)](runs/scu_route.png)

**Status.** The RTL was frozen and laid out to SIGNOFF PASS at both levels
(commit 7f4dbfb, runs R47 and R53). Since then the RTL has changed to mend
five faults that bench cases on legal input found (R54): the pulse and FIFO
crossings now take a reset of either domain on each side's own clock edges
(specification, section 3 rule 1), the store-and-forward routes hold their
words in entries of their own against held send credits (section 5.3), and
a link's words from before a restart never reach its next move. At commit
a3b2cb1 the bench passes every run at both levels, coverage and mutants
pass at both levels, and the partition, rebuilt from an emptied build
folder, gives **SIGNOFF PASS** (`scu_link`, 29 checks, R55). **The top's
layout of this RTL is open**: its first run (R56) was stopped in global
routing with 9,142 congested gcells, because the routes' entries take the
top's strip of the frozen outline from 56% to about 63%. The top's figures
below, the layout picture and the release 1.0 views are those of the
frozen RTL and do not match the current RTL. **The design is not signed
off.** Every figure below names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz | `scu_link` worst setup +0.159 ns over both clocks in sign-off (R55); `scu` +0.095 ns in sign-off on the frozen RTL (R53), -1.113 ns after the tree on the current RTL (R56) | R55, R53, R56 |
| Link clock, slow corner | 100 MHz | `scu_link` met in sign-off (R55); flat timing across both levels +0.114 ns on the frozen RTL | R55, R47 |
| Ring clock | 25 MHz | `scu` +21.763 ns in flat timing, frozen RTL | R53 |
| Hold, slow and fast corners | met | `scu_link` +0.030 ns (R55); `scu` +0.031 ns, frozen RTL (R53) | R55, R53 |
| Line rate, least of 24 directions | >= 99% | 100.0%, and 100.0% with 29-cycle reads; every link at line rate beside an ADD route in each partition | R55 (bench in sign-off) |
| Acknowledge return | <= 10 link cycles | 8 | R55 |
| Ring answer | <= 8 ring cycles | 6 | R55 |
| Utilization | 56% | `scu_link` 56.3% (R55); `scu` strip 56.4% on the frozen RTL (R47), about 63% on the current RTL (R56) | R55, R47, R56 |
| Outline | about 2:1 | 4,247.2 x 2,245.3 um, 1.89:1 | R47 |
| Die area goals | `scu_link` <= 1,710,000 um2, `scu` <= 9,650,000 um2 | 1,707,441 um2 (R55); 9,536,323 um2 (R47) | R55, R47 |
| Mutants caught | 85% of 30, 70% of 20 in control | `scu_link` 86.7% and 90% (R55); `scu` 86.7% and 75% on the current RTL | R55, R54 |
| Coverage | from RTL freeze | 100% of 503 at the partition; passes at the top | R55, R54 |
| Port-register clock spread | at most 0.15 ns, slow corner | `scu_link` core side 0.167 ns, PHY links 0.029 to 0.060 ns (R55); `scu` AXI 0.268 ns, partitions 0.227 to 0.569 ns, ring 0.028 ns on the frozen RTL (R53): **open** | own check; attempts R30, R48, R50 |
| Manufacturability rule report | zero exceptions | `scu_link` trunks 0, padding 0, free tracks 0 (R55); `scu` 0 of 1,802 trunks on the frozen RTL (R53) | own check, R55, R53 |
| Scan shift, every chain | passes | 12 of 12 chains in the partition (R55); 68 of 68 at the top on the frozen RTL (R47) | own check |
| Four-state reset check | no control output unknown | 36 of 36 outputs known, current RTL | own check, R54 |
| Static IR drop | 2.0% partition, 1.0% top | `scu_link` 0.070% (R55); `scu` 0.128% on the frozen RTL (R47) | R55, R47 |
| DRC, LVS | clean | `scu_link` clean, main and extra rules (R55); `scu` clean, main rules, frozen RTL (R47) | R55, R47 |
| Power, workload | - | `scu_link` 17.29 mW (R55); `scu` 110.4 mW on the frozen RTL (R47) | R55, R47 |
| Clock slew, typical corner | at most 150 ps | `scu_link` 108 ps (R55); `scu` 104 ps, frozen RTL (R47) | R55, R47 |

Closed: the recovery mends with a bench case for each, which fails on the
frozen RTL and passes now (R54); the partition's crossing list, whose
link-side reset entry names the core side's catch synchronizers and fails
on the frozen netlist (R54); the partition's layout and sign-off of the
current RTL (R55); coverage in CI at both levels; the outline at RTL
freeze at both levels; the rule report at zero for each rule at the
partition. On the frozen RTL (commit 7f4dbfb) the top's ECO, one `make
signoff` from an empty build folder with SIGNOFF PASS at both levels
(R47), the rule report at zero at the top (R53), flat timing across both
levels and the hand-off views (`make views`, integration notes in
`doc/integration.rst`) were closed; they are to be made again on the
current RTL. Open, each with its cause in the run records and its row in
`signoff/pending`:

- the top's layout of the current RTL (R56), whose strip runs out of
  routing room. The record names the fixes to judge at placement and
  global route: fewer bits held for the routes, their entries placed
  beside the adder, and two more scan chains;
- port-register spread at both levels, after three attempts at each. At
  the top the leaf levelling of R30 (0.18 ns at 3,835 buffers), the tree
  builder's level balancing (R48, no change) and the choice of each clock
  gate's, leaf's and register's tap in the tree stage (R50, commit
  676689e, switched on by `make signoff PORT_LEVEL=yes`) failed. At the
  partition the tree stage's levelling, the level balancing and levelling
  on extracted parasitics (R48, 0.314 ns) failed, since one buffer stage
  at the slow corner is about 0.3 ns against lags of 0.09 to 0.2 ns;
- four of the 30 mutants survive at each level, and two and five of the
  20 in control at the partition and the top; each is equivalent at the
  ports or in zero-delay simulation, needs over 1.6 ms
  of traffic, or changes only timing (the run records R41, R54). The three
  survivors in the reset handshake (a side that clears its pointer before
  it sees the other side in reset) change only what a metastable sample
  would take, which simulation cannot show, and stand on the reasoning of
  the specification, section 3 rule 1. The bench's runs take 45 to 48 s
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
