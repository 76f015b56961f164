# SCU: torus serial communications unit

The SCU moves 64-bit words between a lattice-simulation node's memory and its
twelve torus neighbours on IHP SG13G2. Four hardened link partitions
(`scu_link`, three links each) frame words into five-beat packets with a CRC-8
and recover from errors by acknowledgement and resend. The top (`scu`) holds
24 block-strided DMA channels, a 128-bit AXI4 master, four store-and-forward
routes with an FP64 adder for global sums, and a register ring node. The core
clock is 140 MHz, the link clock 100 MHz and the ring clock 25 MHz.

![Routed top with its four partitions](runs/scu_route.png)

The design is **not signed off**. Both levels have been routed and streamed
to GDS, and each has had a full `signoff` run, whose misses are listed in
`signoff/pending`. The partition's run is recorded in `runs/signoff.csv`;
the top's run had finished every check but DRC when these figures were
taken, and is not recorded yet. The RTL is frozen (specification, section 7.1.2). The
figures below come from the runs in the last column; their records in `runs/`
give the commit of each. The picture is the routed top of R21, whose route
still has 2,355 router markers.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz | `scu_link` +0.627 ns (flow's extraction; sign-off's worst setup path is on clk_link); `scu` routed -0.896 ns (flow's extraction) | R17, R20, R21 |
| Link clock, slow corner | 100 MHz | `scu_link` sign-off -0.969 ns, 43 endpoints (flow's extraction -0.281 ns); `scu` routed -0.059 ns (flow's extraction) | R20, R17, R21 |
| Ring clock | 25 MHz | `scu` routed +21.03 ns | R21 |
| Hold, slow and fast corners | met | `scu_link` sign-off -0.041 ns at 9 endpoints; `scu` routed -0.368 ns at 806 endpoints (flow's extraction) | R20, R21 |
| Line rate, least of 24 directions | >= 99% | 100.0%, and 100.0% with 29-cycle reads | R20 |
| Acknowledge return | <= 10 link cycles | 8 | R20 |
| Ring answer | <= 8 ring cycles | 6, and within the bound with eight channels fetching back to back | R22 |
| Utilization | 56% | `scu_link` 57.5% routed; `scu` strip 55.8% routed | R20, R21 |
| Outline | about 2:1 | routed pass 3,340 x 2,831.2 um (1.18:1); at RTL freeze 4,247.2 x 2,249.1 um (1.89:1) | R21, specification 7.1.2 |
| Cells, synthesized (without buffers and ties) | at most 1.5 x 34,000 and 1.5 x 26,000 | 17,746 per partition; 38,259 top | R20, R21 |
| Mutants caught | 85% of 30, 70% of 20 in control | `scu` 87%, 75%; `scu_link` 90%, 90% | R21, R20 |
| Gate-level simulation | every run passes | every run at both levels, on both netlists, from three random starts and all ones | R20, R21 |
| Coverage, lines and branches | 90% | passes at both levels | R20, R21 |
| Static IR drop | 2.0% partition, 1.0% top | `scu_link` 0.12%; `scu` 0.08% | R20, R21 |
| Power, workload | - | `scu_link` 17.2 mW | R20 |
| Port-register clock spread | at most 0.15 ns, slow corner | `scu_link` 0.190 ns clk_core, 0.558 ns clk_link; `scu` clk_core 2.058 ns | own check on R17 and R21 |
| Manufacturability rule report | zero exceptions | `scu_link`: trunks 473, padding 2, free tracks 0; `scu`: trunks 1,378, padding 0, free tracks 0 | own check on R17 and R21 |
| Scan shift, every chain | passes | `scu_link` 12 of 12 chains; `scu` all 68 chains through both levels | own check on R17 and R21 |
| Four-state reset check | no control output unknown | 36 of 36 outputs known | R23 |
| Flat timing, both levels in one session | met | func setup clk_core -0.896 ns, clk_link -2.926 ns (scan inputs); hold -0.093 ns | own check on R21 |
| DRC, LVS | clean | `scu_link` DRC and LVS clean; `scu` LVS 5 shorts to the supplies (router markers), DRC without a verdict yet | R20, R21 |

Closed: the specification, interface and protocol models; the RTL of both
levels, frozen; the bench, with every run passing at both levels, gate-level
runs from random starts, and mutants and coverage over their bars; the
partition's DRC, LVS, IR drop, power, equivalence and crossings. Open, with
causes in the run records:

- timing with sign-off's parasitics at both levels. The partition's long
  paths cross its side channel up to five times, and the flow's own
  extraction reads about 0.7 ns more optimistically than sign-off's (R20).
  The top was balanced against the partition's clock-tree views and misses
  hold with the routed ones (R21);
- the top's detailed route, whose markers lay under the power straps, where
  the top's grid moved its rail stacks with solid Metal2 jogs (R21). With
  the stacks rebuilt as thin columns the route ends with 6 markers at one
  stack beside the descriptor memory (R24, not yet signed off);
- the partition's clock tree, 3.66 ns of clk_link insertion from clock
  feedthroughs in the side channel, clock slew at 12 pins and the port
  spread (R18 has the trial);
- clock trunks below Metal4 at both levels, antenna nets and one diode on
  a blocked layer;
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
| `make eco-scu_link`, `make final-scu` | the flow of each level to a routed database and GDS, the partition's ECO included |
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
