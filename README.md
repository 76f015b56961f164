# SCU: torus serial communications unit

The SCU moves 64-bit words between a lattice-simulation node's memory and its
twelve torus neighbours on IHP SG13G2. Four hardened link partitions
(`scu_link`, three links each) frame words into five-beat packets with a CRC-8
and recover from errors by acknowledgement and resend. The top (`scu`) holds
24 block-strided DMA channels, a 128-bit AXI4 master, four store-and-forward
routes with an FP64 adder for global sums, and a register ring node. The core
clock is 140 MHz, the link clock 100 MHz and the ring clock 25 MHz.

![Routed top with its four partitions](runs/scu_route.png)

**The partition `scu_link` is signed off**: its recorded `signoff` run
(R26) ends in SIGNOFF PASS with all 28 checks passed. **The top `scu` is not
signed off**: its recorded run (R28) ends in SIGNOFF OPEN: 27 checks pass, and slack, clocks and electrical are open, each with its row in `signoff/pending`. The RTL is frozen
(specification, section 7.1.2). The figures below come from the runs in
the last column, whose records in `runs/` give the commit of each; the
recorded sign-off figures of both levels are in `runs/signoff.csv`. The
picture is the routed top after its ECO (R27).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz | `scu_link` +0.513 ns (sign-off: worst setup +0.190 ns over both clocks); `scu` sign-off -0.096 ns at 6 of 23,447 endpoints | R26, R28 |
| Link clock, slow corner | 100 MHz | `scu_link` +0.190 ns in sign-off; `scu` PHY transmit outputs -0.619 ns at 216 of 497 (the partition's 3.96 ns of clk_link insertion) | R26, R28 |
| Ring clock | 25 MHz | `scu` +21.77 ns | R27 |
| Hold, slow and fast corners | met | `scu_link` +0.027 ns in sign-off; `scu` met in sign-off, +0.031 ns in the flow | R26, R28 |
| Line rate, least of 24 directions | >= 99% | 100.0%, and 100.0% with 29-cycle reads | R26 |
| Acknowledge return | <= 10 link cycles | 8 | R26 |
| Ring answer | <= 8 ring cycles | 6, and within the bound with eight channels fetching back to back | R22 |
| Utilization | 56% | `scu_link` 57.6% routed; `scu` strip 56.3% routed | R26, R27 |
| Outline | about 2:1 | routed pass 3,340 x 2,831.2 um (1.18:1); at RTL freeze 4,247.2 x 2,249.1 um (1.89:1) | R27, specification 7.1.2 |
| Cells, synthesized (without buffers and ties) | at most 1.5 x 34,000 and 1.5 x 26,000 | 17,746 per partition; 38,259 top | R20, R21 |
| Mutants caught | 85% of 30, 70% of 20 in control | `scu_link` 90%, 90%; `scu` 87%, 75% | R26, R28 |
| Gate-level simulation | every run passes | `scu_link` every run on both netlists from three random starts and all ones; `scu` every run passes | R26, R28 |
| Coverage, lines and branches | 90% | `scu_link` passes; `scu` passes | R26, R28 |
| Static IR drop | 2.0% partition, 1.0% top | `scu_link` 0.125%; `scu` 0.176% | R26, R28 |
| Power, workload | - | `scu_link` 17.25 mW; `scu` 111.6 mW, of which 69.1 mW in the partitions' and memory's views | R26, R28 |
| Clock slew, typical corner | at most 150 ps | `scu_link` 101 ps; `scu` 152.3 ps at 1 of 11,147 clock pins | R26, R28 |
| Port-register clock spread | at most 0.15 ns, slow corner | `scu_link` 0.187 ns clk_core, 0.544 ns clk_link; `scu` clk_core 1.561 ns | own check on R25 and R27 |
| Manufacturability rule report | zero exceptions | `scu_link`: trunks 474, padding 1, free tracks 0; `scu`: trunks 1,502, padding 0, free tracks 0 | own check on R25 and R27 |
| Scan shift, every chain | passes | `scu_link` 12 of 12 chains; `scu` all 68 chains through both levels | own check on R25 and R27 |
| Four-state reset check | no control output unknown | 36 of 36 outputs known | own check on R27 |
| Flat timing, both levels in one session | met | func setup clk_core -0.096 ns, clk_link -1.857 ns (PHY receive inputs through hold delay cells); hold and shift mode met | own check on R27 |
| DRC, LVS | clean | `scu_link` clean; `scu` DRC (the kit's main rules) and LVS clean | R26, R28 |

Closed: the specification, interface and protocol models; the RTL of both
levels, frozen; the bench, with every run passing at both levels; the
partition, signed off (R26); the top's route, without router markers or
antenna nets (R27). Open, with causes in the run records and each miss in
`signoff/pending`:

- the partition's clk_link insertion of about 4 ns (3.96 ns in its views),
  which comes from clock feedthroughs in its side channel (R18 has a tree
  trial). At the top it leaves the PHY transmit outputs 0.62 ns short of
  the 5.0 ns output budget, and made the top's hold repair put eight delay
  cells on each PHY receive input, which flat timing reads as a 1.86 ns
  setup miss. It also sets the port spread of both levels;
- the top's last ECO round, whose setup repair stopped on a global-route
  error (RSZ-0074), leaving 6 clk_core endpoints at -0.096 ns and
  electrical misses at 10 pins (R27);
- one clock pin of the top at 152.3 ps of slew (R28);
- clock trunks below Metal4 at both levels (own rule report), and one
  padding exception in the partition;
- the top's DRC runs the kit's main rules only (`extra_rules = false`, as
  the release bars do above 10,000 cells), because two of its extra decks
  ran single-threaded for over 1 h 45 min on this die (R21); the
  partition's run checks both;
- the outline at RTL freeze, which the next pass builds.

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
| `make views` | the hand-off views: GDS, LEF, Liberty for each corner, netlist, parasitics and constraints |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, and the own checks |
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
