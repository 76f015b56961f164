# SCU: torus serial communications unit

The SCU moves 64-bit words between a lattice-simulation node's memory and its
twelve torus neighbours on IHP SG13G2. Four hardened link partitions
(`scu_link`, three links each) frame words into five-beat packets with a CRC-8
and recover from errors by acknowledgement and resend. The top (`scu`) holds
24 block-strided DMA channels, a 128-bit AXI4 master, four store-and-forward
routes with an FP64 adder for global sums, and a register ring node. The core
clock is 140 MHz, the link clock 100 MHz and the ring clock 25 MHz.

![The top after its ECO on the frozen outline, partitions merged (R53)](runs/scu_route.png)

**Release 1.0.** The outline frozen with the RTL is built: partitions of
1,038.4 x 1,644.3 um at a pitch of 1,058.4 um, and a die of 4,247.2 x
2,245.3 um (1.89:1, specification, section 7.1.2). One `make signoff` at
commit c2146d5 (R47) built both levels from an empty build folder to GDS
with their ECOs, ran `signoff run` on each and the own checks, with
SIGNOFF PASS at both levels. Since then the top's ECO ends with trunk
rounds that put its clock trunks back on Metal4 and Metal5 (R51 to R53):
at commit b41dd92 the top's ECO and `signoff run` give **SIGNOFF PASS**
(30 checks passed) with the rule report at zero for each rule at both
levels (R53), in a build folder that held R47's earlier stages, so that
figure comes from no clean `make signoff`. The partition's figures are
R47's, and its sign-off at commit 008a0f4 (R52) passed again. **The
design is not signed off as a whole**, because one of the project's own
checks stays open after its recorded attempts: the port-register clock
spread at both levels. The release 1.0 views are R47's. The RTL is
frozen; the one change since freeze fixes a fault that a failing bench
case found (R34). Every figure below names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz | `scu_link` worst setup +0.114 ns over both clocks in sign-off (R47); `scu` +0.095 ns in sign-off, +0.095 ns in flat timing (R53) | R47, R53 |
| Link clock, slow corner | 100 MHz | `scu_link` +0.114 ns in sign-off; +0.114 ns in flat timing across both levels, PHY outputs included | R47 |
| Ring clock | 25 MHz | `scu` +21.763 ns in flat timing | R53 |
| Hold, slow and fast corners | met | `scu_link` +0.029 ns (R47), `scu` +0.031 ns (R53) in sign-off | R47, R53 |
| Line rate, least of 24 directions | >= 99% | 100.0%, and 100.0% with 29-cycle reads | R47 (bench in sign-off) |
| Acknowledge return | <= 10 link cycles | 8 | R47 |
| Ring answer | <= 8 ring cycles | 6 | R47 |
| Utilization | 56% | `scu_link` 55.7%; `scu` strip 56.4% | R47 |
| Outline | about 2:1 | 4,247.2 x 2,245.3 um, 1.89:1 | R47 |
| Die area goals | `scu_link` <= 1,710,000 um2, `scu` <= 9,650,000 um2 | 1,707,441 um2; 9,536,323 um2, both met in sign-off | R47 |
| Mutants caught | 85% of 30, 70% of 20 in control | `scu_link` 90% and 95%; `scu` 86.7% and 80% | R47 |
| Port-register clock spread | at most 0.15 ns, slow corner | `scu_link` core side 0.189 ns, PHY links 0.021 to 0.035 ns; `scu` AXI 0.268 ns, partitions 0.227 to 0.569 ns, ring 0.028 ns: **open** | own check, R53; attempts R30, R48, R50 |
| Manufacturability rule report | zero exceptions | `scu_link` trunks 0, padding 0, free tracks 0; `scu` trunks 0 of 1,802, padding 0, free tracks 0 | own check, R53 |
| Scan shift, every chain | passes | 12 of 12 chains in the partition; 68 of 68 at the top, partitions included | own check, R47 |
| Four-state reset check | no control output unknown | 36 of 36 outputs known | own check, R47 |
| Static IR drop | 2.0% partition, 1.0% top | `scu_link` 0.077%; `scu` 0.128% on VDD (1.53 mV), 0.108% on VSS | R47 |
| DRC, LVS | clean | `scu_link` clean, main and extra rules; `scu` clean, main rules | R47 |
| Power, workload | - | `scu_link` 16.52 mW; `scu` 110.4 mW, the four partitions included | R47 |
| Clock slew, typical corner | at most 150 ps | `scu_link` 117 ps; `scu` 104 ps | R47 |

Closed: the outline at RTL freeze at both levels; the rule report at zero
for each rule at both levels (R53); one `make signoff` from
an empty build folder, with SIGNOFF PASS at both levels (R47), which
repeats R46's figures to the digit; the partition's clock plan, with its
PHY registers on a branch of their own and the PHY beats timed at the pin
(specification, section 10.1); the partition's rule report at zero for
each rule; the top's ECO, whose rounds route to zero markers and whose
closing rounds meet setup, hold, clock slew, capacitance and fanout in
sign-off; flat timing across both levels in both modes; the hand-off views
(`make views`) and the integration notes (`doc/integration.rst`). Open,
each with its cause in the run records and its row in `signoff/pending`:

- port-register spread at both levels, after three attempts at each. At
  the top the leaf levelling of R30 (0.18 ns at 3,835 buffers), the tree
  builder's level balancing (R48, no change) and the choice of each clock
  gate's, leaf's and register's tap in the tree stage (R50, commit
  676689e) failed. On the same placement and routed to the final stage,
  before the ECO, R50 gives 0.194 to 0.324 ns where R47's flow gives
  0.227 to 0.575 ns; the ECO's clock-slew repair then puts single port
  registers that the tree builder left on upper tree nets behind buffers
  of their own, and R50's closed database gives 0.199 to 0.504 ns (R47:
  0.227 to 0.568 ns) with 20 trunk exceptions (R47: 18). `signoff run`
  passes every check on it but the comparison with R47's recorded
  figures, and no recorded run has been made with it, so the default flow
  leaves it out and `make signoff PORT_LEVEL=yes` switches it on. At the
  partition the tree stage's levelling (0.189 ns), the level balancing and
  levelling on extracted parasitics (R48, 0.314 ns) failed, since one
  buffer stage at the slow corner is about 0.3 ns against lags of 0.09 to
  0.2 ns;
- eight of the top's mutants and four of the partition's survive; each is
  equivalent at the ports, needs over 1.6 ms of traffic, or changes only
  timing or the order between IDs that the specification leaves free
  (R41); the bench's runs take 40 to 48 s against the 40 s that
  `signoff` advises;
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
| `bash .ci/run` | the test command: unit tests, the bench through `signoff`, the partition's flow through placement, the early sign-off runs and the floorplan check |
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
