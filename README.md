# SCU: torus serial communications unit

The SCU moves 64-bit words between a lattice-simulation node's memory and its
twelve torus neighbours on IHP SG13G2. Four hardened link partitions
(`scu_link`, three links each) frame words into five-beat packets with a CRC-8
and recover from errors by acknowledgement and resend. The top (`scu`) holds
24 block-strided DMA channels, a 128-bit AXI4 master, four store-and-forward
routes with an FP64 adder for global sums, and a register ring node. The core
clock is 140 MHz, the link clock 100 MHz and the ring clock 25 MHz.

![The top routed on the frozen outline (R38), partitions as abstracts](runs/scu_route.png)

The outline frozen with the RTL is built: partitions of 1,038.4 x 1,644.3 um
at a pitch of 1,058.4 um, and a die of 4,247.2 x 2,245.3 um (1.89:1,
specification, section 7.1.2). **The partition `scu_link` is signed off on
it**: its recorded `signoff` run (R35) ends in SIGNOFF PASS with all 29
checks passed, a run with the release bars passes all 30 (R37), and its own
rule report shows no exception to any of the three rules. **The top `scu`
is not signed off**: on the frozen outline it is routed without router
markers (R38, the picture above, and R39 on the routed partition's views),
but its routed clk_core misses by 1.6 to 1.8 ns and its ECO has not closed
it: the best first ECO round came to -0.735 ns (R38), and the round of R39
ended at -2.63 ns with 104 router markers. The top has no sign-off run on
this outline. The RTL is frozen; the one change since freeze
fixes a fault that a failing bench case found (R34). The figures below come
from the runs in the last column at the commits that their records give;
the recorded sign-off figures are in `runs/signoff.csv`. Figures of the top
marked R27 or R28 are of the earlier, 3,340 um wide outline.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 140 MHz | `scu_link` +0.650 ns after its ECO (sign-off: worst setup +0.114 ns over both clocks); `scu` +0.081 ns at global route, -1.637 ns routed (R39); -0.735 ns at 77 endpoints after a first ECO round (R38) | R32, R35, R39, R38 |
| Link clock, slow corner | 100 MHz | `scu_link` +0.114 ns in sign-off; `scu` PHY transmit outputs +0.827 ns routed | R35, R38 |
| Ring clock | 25 MHz | `scu` +21.8 ns routed | R38 |
| Hold, slow and fast corners | met | `scu_link` +0.029 ns in sign-off; `scu` -0.086 ns routed, -0.181 ns after the first ECO round | R35, R38 |
| Line rate, least of 24 directions | >= 99% | 100.0%, and 100.0% with 29-cycle reads | R34 |
| Acknowledge return | <= 10 link cycles | 8 | R34 |
| Ring answer | <= 8 ring cycles | 6 | R34 |
| Utilization | 56% | `scu_link` 55.7% in sign-off; `scu` strip 56.0% routed | R35, R38 |
| Outline | about 2:1 | 4,247.2 x 2,245.3 um, 1.89:1 | R33 |
| Die area goals | `scu_link` <= 1,710,000 um2, `scu` <= 9,650,000 um2 | 1,707,441 um2 (met in sign-off); 9,536,324 um2 | R35, R33 |
| Mutants caught | 85% of 30, 70% of 20 in control | `scu_link` 90%, 95% (90%, 90% in its sign-off); `scu` 86.7%, 80% | R37, R35, R34 |
| Port-register clock spread | at most 0.15 ns, slow corner | `scu_link` core side 0.189 ns, PHY links 0.019 to 0.044 ns; `scu` not measured on the frozen outline | own check on R32 |
| Manufacturability rule report | zero exceptions | `scu_link` trunks 0, padding 0, free tracks 0; `scu` after its first ECO round 135 trunk nets, 0, 0 | own check on R32, R38 |
| Scan shift, every chain | passes | `scu_link` 12 of 12 chains | own check on R32 |
| Four-state reset check | no control output unknown | 36 of 36 outputs known | own check, RTL of R34 |
| Static IR drop | 2.0% partition, 1.0% top | `scu_link` 0.077%; `scu` not analysed on the frozen outline (R28: 0.176%) | R35, R28 |
| DRC, LVS | clean | `scu_link` clean (main and extra rules); `scu` no router markers after its route, not yet run in sign-off on this outline | R35, R38 |
| Power, workload | - | `scu_link` 16.52 mW | R35 |
| Clock slew, typical corner | at most 150 ps | `scu_link` 117 ps | R35 |

Closed: the outline at RTL freeze at both levels; the partition's clock
plan, with its PHY registers on a branch of their own at 2.0 ns and the
PHY beats timed at the pin (specification, section 10.1); the partition's
rule report at zero for each rule; the top's global route without overflow
and within 0.05 ns of timing (R36), after buffers that the repairs had left
in the south gap were traced and the clock nets' non-default rule was
dropped; the top's detailed route without markers (R38); the bench, with a
case that found and now covers a fault of the descriptor sequence (R34) and
an exact count of received packets that kills one more partition mutant
(R37). Open, each with its cause in the run records and its row in
`signoff/pending`:

- the top's timing after detailed route and its ECO on the frozen
  outline: clk_core loses about 1.7 ns between global route and the routed,
  extracted block, through weak cells that the router leaves with long
  wires (R39); in R38 the first ECO round's reroute took 1.45 mm of the
  core clock's trunk onto Metal3 and the second round's antenna reroute
  stalled, and in R39, with the trunks put back after each round, the
  first round's own buffers were detoured and it ended at -2.63 ns with
  104 router markers, from which the trunk repair did not converge; the
  top has no sign-off run on this outline;
- the top's port-register spread, whose levelling by leaf buffers cost
  3,835 buffers for 0.18 ns (R30), and the partition's core side at
  0.189 ns (R32);
- flat timing across both levels, which needs the top's ECO database;
- eight of the top's mutants and four of the partition's survive; each is
  argued equivalent, too long to reach, or seen only in timing that the
  specification leaves free (R34, R37);
- `make signoff` from a clean checkout has not been run on this outline;
- the top's DRC runs the kit's main rules only (`extra_rules = false`, as
  the release bars do above 10,000 cells), because two of its extra decks
  ran single-threaded for over 1 h 45 min (R21); the partition's run checks
  both.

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
| `make views` | the hand-off views from the signed-off databases: GDS, LEF, Liberty for each corner, netlists, parasitics, resolved and source constraints, the top's database, with a manifest |
| `make integration-figures` | the outline, pin, supply and clock figures of the integration notes, from the databases |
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
