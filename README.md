# Arouca-BARV

Arouca-BARV is the MMIO BAR virtualizer of one shared-endpoint group of a multi-host I/O-sharing switch. Eight hosts send 128-bit MMIO requests into the block. Each host's page table translates the request's 4 KB page to a device page, an 8-to-4 crossbar carries it to one of four downstream lanes, and each lane checks write ownership and holds requests to pages whose ownership is being moved. Read completions return through each lane's tag table and a 4-to-8 crossbar. Registers sit behind AXI4-Lite. The block is one flat ASAP7 level, `barv`, at 943.4 ps (1.06 GHz) at the SS corner, with 20 SRAM macros, memory BIST and scan.

![placed layout](runs/layout.png)

The placed design of run 025 (commit 9304f97, RTL of d22a8db): lane slices with their replay queues and ownership tables along the north edge, tag tables in the middle band, page-table pairs raised 22 um above the south edge, each host's front end in its slice below them and the hosts' output queues and completion stages in the middle band.

## Status

The block is not signed off, and no routed database of the current flow exists yet. The full-size RTL, its testbench, the constraints of the three modes and the whole back end are in place. The last routed database (run 015) has an unfinished detailed route, and the one full sign-off run on it (run 016, `signoff run -D stem=12_finish --record`, 3 h 18 min, figures in `runs/signoff.csv`) gave SIGNOFF FAIL, with drc, lvs, routing, slack, electrical, clocks, ir and goals open and seventeen groups passing. Those open items stand in `signoff/pending` with the figures of run 016.

Since then the flow has been rebuilt around the data flow, and the new flow has reached global routing (run 025, commit 9304f97):

- Placement. Each host's output queues and completion stage leave its placement region, so only R2's record and the staged completions cross the south band, and the host regions are sized from an area table at the block's mean density (physical plan, "Host regions"). Placement ends at -17.2 ps with 4 bins over 85% (run 015: -48.3 ps, 31 bins).
- Global routing now uses one capacity reduction per layer from placement to routing, derived in the physical plan. On the tree database it leaves 1,379 overflowing gcell edges, 1,051 of them on M6 over and beside the two middle page-table pairs, where the macros leave only M6 for east-west wires. The lane sides and lane logic that the placer put beside the pairs cause it (run 025). A shared region for the lane sides above the pairs (run 026) cost placement slack (-242.3 ps), overflowed 5,472 edges and is not taken.
- Timing. Setup now repairs at placement, after the tree and on global-route wires. After the tree SS misses by 63.8 ps (run 015: 26.7 ps), and on global-route wires by 535.4 ps before that stage's repair. Only LVT cells are used. The specification allows up to 28% SLVT, and the repair stages do not yet offer it.
- The repair on global-route wires did not finish on run 025: after repair_design (about 40 minutes on one thread) the incremental route through the congested gcells ran for over an hour and a half and was stopped, so the stage wrote no database.
- Detailed routing runs to the router's own bound, no longer after two iterations. It has not run on the new flow, because global routing still overflows. The ECO stage has never run on a routed database.
- Power grid. The M8 pairs now run from edge to edge, because the north strip above the lane pairs had no VSS strap on M8, where run 016 read its 111 mV VSS peak. The drop has not been measured again.

The hand-off set is complete as a build: `make` writes GDS, abstract LEF, Liberty and SPEF at SS and FF, the netlist, one SDC per mode and the pin order. The pin order is committed as `doc/pin_order.txt` and held to each build by sign-off's `rebuilt` check. None of these views comes from a signed-off database yet, and release 1.0 is not declared.

RTL freeze: the RTL is frozen at commit d22a8db. Its netlist gives the outline by the rule of the physical plan, (16,355.9 um2 of cells + 11,374.2 um2 of macros) / 0.53 at 1.6:1: a core of 290.358 x 181.44 um and a die of 294.678 x 185.76 um (54,740 um2, now also a goal of the limits). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Open items, each listed in `signoff/pending` where the sign-off command measures it:

- Throughput. The workload forwards 3,710 requests per 1,000 cycles against the specification's goal of 3,990. A closed-network bound shows that uniform random lanes need about 1,200 buffered requests for 3,990, so the goal is out of reach at this size (plan, "Throughput and the output queues").
- Bench weaknesses. Two mutants of the draw survive, both faults in filter entry 6, which the ports cannot reach. They are listed in the verification document.
- Size. The design maps to 114,306 cells at the smallest filter depth (commit d22a8db), against the 50,000 first estimated. The planned size is corrected in the plan, and the limits' cell ceiling is 1.5 times the synthesized count.
- Routing. Global routing of the current flow overflows 1,379 gcell edges (run 025), and no detailed route of it exists.
- Timing. The current flow misses by 63.8 ps at SS after the tree and by 535.4 ps on global-route wires (run 025).
- Sign-off. The items open in run 016 (drc, lvs, routing, slack, electrical, clocks, ir) have not been judged on the current flow, which has no routed database.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Bench figures come from commit d22a8db (`signoff run --only bench`, the same workload and BIST figures as 727cc99); other figures name their run or commit.

| target | limit | measured | source |
|---|---|---|---|
| bench runs | all pass | 16 of 16 pass, run 015 | `signoff run` |
| lane requests per 1,000 cycles | at least 3,990 | 3,710 (open) | bench `workload` |
| host completions per 1,000 cycles | at least 3,990 | 3,714 (open) | bench `workload` |
| request latency, worst | at most 8 cycles | 7 with a lane wake, 6 awake | bench `latency`, `timing` |
| completion latency, worst | at most 6 cycles | 5, commit d22a8db | bench `latency`, `timing` |
| BIST run, all 20 macros | under 20,000 cycles | 7,686 | bench `mbist` |
| mutants caught | 85% of the draw | 28 of 30 (93.3%), all 20 of the control-logic draw, 2 more proved equivalent, on the RTL and bench of the commit that adds the table-access ready check | `signoff --only mutants` |
| line and branch coverage | 90% | 98.6% of lines, 97.4% of branches, commit d22a8db | `signoff --only coverage` |
| cells | at most 100,000 (limits: 1.5 times the synthesized count); about 50,000 first estimated | 114,306 synthesized; 125,906 placed, run 025; 139,936 in the routed netlist of run 015 | `flow/synth.tcl`, placement, `make check-slvt` |
| setup at SS after placement, ideal clocks | WNS within about -47 ps | WNS -17.2 ps, TNS -0.61 ns after 222 endpoints repaired, run 025 | `make place` |
| core utilization | 53% at the floorplan, at most 65% placed | 59% placed, run 025; 61.78% routed (cells, taps and macros over the core), run 015 | floorplan check, `make check-utilization` |
| outline | 1.6:1, long edges south and north | core 290.358 x 181.44 um, die 294.678 x 185.76 um, frozen with the RTL at d22a8db | floorplan check |
| SLVT cells | at most 28% | 0 of 139,936 cells (0%), routed netlist of run 015 | `make check-slvt` |
| scan chains | 12, within 5% | 12 chains of 2,106 and 2,107 flops, 0.05% apart, traced on the routed netlist of run 015; shift simulation through every chain passes on the same netlist | `make check-chains`, `make check-scan-shift` |
| port-register clock skew | at most 5% of the period from the mean | 92.4 ps at SS against 47.2 ps (FAIL): lane registers up to 70.8 ps and test-pin registers up to 92.4 ps from the mean; host 44.2 ps, AXI 4.5 ps; routed database of run 015 | `make check-port-skew` |
| no unknown control output after reset | 0 | 0 (four-state Icarus run on the RTL of d22a8db) | `make check-xcheck` |
| collar mux levels on functional SRAM paths | at most 1 | 1 on every pin type of the three macro types, routed database of run 015 with SS SPEF | `make check-collar` |
| pin order | equal to the committed table | equal on run 015's routed database (2,890 ports); a copy with one pin moved fails | `signoff run --only rebuilt` |
| protocol models | no error | messages 4,537,399 states, pipeline 565,976 states, no error | `make model` |
| constraints, taps (early sign-off) | pass | lock, placement, sdc (30 of 30, with the scan port budgets), constrained, exceptions pass on the placement of run 025; the floorplan check passes on it (58.6% placed) | `signoff --early`, `make check-floorplan` |
| idle power ratio | at most 15% | 2.46% (2.48 mW idle, of which 1.37 mW clock network, 0.85 sequential, 0.26 combinational, against 100.7 mW in the workload), TT with SS extraction, 34.6% of pins annotated, routed netlist of run 015 (record 022) | `make check-idle-ratio` |
| static IR drop | at most 3% per rail; the block keeps 1.5% (physical plan) | 5.42% VDD, 15.85% VSS (FAIL), on the routed database of run 015 with its shorts, sign-off run 016; the M8 straps were changed since and the drop is not measured again | `signoff run` |
| clock tree, SS and FF | setup and hold met | SS -63.8 ps, TNS -8.8 ns; hold +17.6 ps SS, +9.9 ps FF, estimated wires, 6,421 hold buffers; 13 of 3,851 port registers moved, largest offset 24.7 ps (run 025) | `make cts` |
| global route | no overflow | 1,379 overflowing gcell edges (1,051 on M6) over and beside the middle page-table pairs; SS -535.4 ps, FF -129.4 ps, hold -102.1 ps on global-route wires ahead of that stage's repair (run 025) | `make global-route` |
| detailed route | 0 violations | not run on the current flow; run 015 stopped after two iterations with 267,468 markers (47.8 GB, 2 h 16 min) | `make route` |
| full sign-off | SIGNOFF PASS | not run on the current flow; SIGNOFF FAIL in run 016 on the routed database of run 015 (17 groups pass; drc, lvs, routing, slack, electrical, clocks, ir and goals open) | `signoff run -D stem=12_finish --record` |

Each project check was seen to fail on its bad input (`make check-faults`, run on commit 9efe427 for xcheck, SLVT share, utilization, port skew, chains and scan shift; the idle-ratio and collar cases failed as they must on the routed database of run 015).

## Hand-off views

`make` builds the set that chip integration receives from the final database (the ECO stage's output). None of it is signed off yet.

| view | path | made by |
|---|---|---|
| GDS | `build/barv/final.gds` | `flow/gds.py` (KLayout) from `final.def`; the kit's fakeram and fakeregfile macros have no layout and stay empty cells |
| abstract LEF | `build/barv/final.lef` | `flow/abstract.tcl`: pins on their layers, M1 to M7 covered, the M8 straps as obstructions, the M9 straps as the VDD and VSS pins |
| Liberty, SS and FF | `build/barv/final.ss.lib`, `final.ff.lib` | `flow/views.tcl`, one corner a session; the port budgets are described in the integration notes |
| netlist | `build/barv/final.v` | `flow/eco.tcl`, without fill, taps and decaps |
| SPEF, SS and FF | `build/barv/final.ss.spef`, `final.ff.spef` | `flow/views.tcl` |
| SDC per mode | `build/barv/final.func.sdc`, `final.mbist.sdc`, `final.shift.sdc` | `flow/sdc.tcl`: `constraints/barv.sdc` read in its mode with the tree built |
| pin order | `build/barv/final.pins.txt`, committed as `doc/pin_order.txt` | `scripts/pin_order.tcl`; sign-off's `rebuilt` check compares the two |

## Required tools

The build uses the tools where they are installed on the design machine and copies none of their files:

| tool | use |
|---|---|
| `signoff` | the project's sign-off command; only its SIGNOFF PASS counts as signed off |
| Yosys (with `read_slang`) | synthesis |
| OpenROAD | floorplan, placement, clock tree, routing, timing |
| Verilator, Icarus Verilog | testbench, own simulations |
| KLayout (`$PYTHON_EXE`) | GDS and layout pictures |
| rumur (Debian package) | protocol models, `make model`, outside CI |

The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Running

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: function checks of `signoff` (lock, design, bench, coverage, mutants), the flow through placement, `signoff run --early` on the placed database and the floorplan check |
| `make place` | synthesis, floorplan, macros, pins, taps, power grid, scan flop swap and placement into `build/barv/` |
| `make groute` | global routing of the placed design |
| `make` | the hand-off set: the chain through scan stitching, clock tree, routing, fill, ECO, timing views and GDS |
| `make checks CHECK_STEM=build/barv/12_finish` | the project's own checks on the routed database ahead of the ECO |
| `make model` | the Murphi protocol models (about three minutes) |
| `make signoff` | the whole chain: placement, scan stitching, clock tree, routing, fill, ECO, timing views and GDS, then a full `signoff run` and the project's own checks (`make checks`, `make check-faults`); it takes hours and runs outside CI |

Each stage writes its database to `build/barv/` and is redone only when the content of one of its inputs changes.

## Documents

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the physical plan (`doc/physical.rst`), the protocol models (`doc/model.rst`), verification (`doc/verification.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.
