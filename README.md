# Arouca-BARV

Arouca-BARV is the MMIO BAR virtualizer of one shared-endpoint group of a multi-host I/O-sharing switch. Eight hosts send 128-bit MMIO requests into the block. Each host's page table translates the request's 4 KB page to a device page, an 8-to-4 crossbar carries it to one of four downstream lanes, and each lane checks write ownership and holds requests to pages whose ownership is being moved. Read completions return through each lane's tag table and a 4-to-8 crossbar. Registers sit behind AXI4-Lite. The block is one flat ASAP7 level, `barv`, at 943.4 ps (1.06 GHz) at the SS corner, with 20 SRAM macros, memory BIST and scan.

![placed layout](runs/layout.png)

The placed design of run 010 (commit d22a8db): lane slices with their replay queues and ownership tables along the north edge, tag tables in the middle band, page-table pairs between the host slices along the south edge.

## Status

The block is not signed off. The full-size RTL, its testbench, the constraints of the three modes and the flow through placement and global routing are in place, and a dry run of CI on a clean copy of commit f9293ef passed in 20 minutes (function checks with coverage and mutants, placement, early sign-off, floorplan check and its bad input). The trial netlist is placed on the designed floorplan at 943.4 ps within the aim of about 47 ps (5% of the period) at the SS corner: run 010 on commit d22a8db misses by 46.1 ps (TNS -1.3 ns) on paths inside lane 0, from its ownership table to its completion-queue offer registers. The earlier misses and their fixes are in `runs/` (007 to 010): the lanes paired on the completion side, a local copy of each gate enable, the tag tables at the centre ends of the lane slices, and a register stage in each host between the completion crossbar and the completion queue. The back end has reached the clock tree and global routing on the design. Run 011 stitched 12 chains of 2,106 and 2,107 flops and built the clock tree (SS -48.9 ps, hold +14.0 ps at SS and +9.5 ps at FF, with estimated wires). Global routing of that tree overflows 1,563 gcell edges in the channel along the south edge under the page-table pairs and misses by 469 ps on global-route wires (run 012). Detailed routing of it ran out of memory at 42 GB in its first iteration with 187,326 violations (run 013). There is no routed database, no GDS and no full `signoff run` of the design yet; the early sign-off groups that need no routing (size, crossings, equiv, rtl, gatesim, placement, macros, grid) pass on the tree database (run 011). The overflow lies in the channel under the page-table pairs at the south edge, where the host pins leave. A trial with the pairs raised from 10 to 22 um placed at -36.1 ps (TNS -0.58 ns) and passed the floorplan check, but its global route stopped with a tool error (GRT-0228) before giving a congestion figure (run 014), so the change is not in the flow yet.

RTL freeze: the RTL is frozen at commit d22a8db. Its netlist gives the outline by the rule of the physical plan, (16,355.9 um2 of cells + 11,374.2 um2 of macros) / 0.53 at 1.6:1: a core of 290.358 x 181.44 um and a die of 294.678 x 185.76 um (54,740 um2). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Open items, each listed in `signoff/pending` where the sign-off command measures it:

- Throughput. The workload forwards 3,710 requests per 1,000 cycles against the specification's goal of 3,990. A closed-network bound shows that uniform random lanes need about 1,200 buffered requests for 3,990, so the goal is out of reach at this size (plan, "Throughput and the output queues").
- Bench weaknesses. Three mutants of the draw survive (host gate 5's enable held at 1, which changes only power, and two faults in filter entry 6, which the ports cannot reach); they are listed in the verification document.
- Size. The design maps to 114,306 cells at the smallest filter depth (commit d22a8db), against the 50,000 first estimated. The planned size is corrected in the plan.
- Routing. Global routing of the tree overflows 1,563 gcell edges in the south channel under the page-table pairs (run 012), and detailed routing has not completed (run 013), so there is no routed database, GDS, timing on extracted parasitics, power, drop, DRC or LVS yet. The pin edges of the 64x256 macros are clear of congestion (DR10, run 011).

The block is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Bench figures come from commit d22a8db (`signoff run --only bench`, the same workload and BIST figures as 727cc99); other figures name their run or commit.

| target | limit | measured | source |
|---|---|---|---|
| bench runs | all pass | 12 of 12 pass | `signoff --only bench` |
| lane requests per 1,000 cycles | at least 3,990 | 3,710 (open) | bench `workload` |
| host completions per 1,000 cycles | at least 3,990 | 3,714 (open) | bench `workload` |
| request latency, worst | at most 8 cycles | 7 with a lane wake, 6 awake | bench `latency`, `timing` |
| completion latency, worst | at most 6 cycles | 5, commit d22a8db | bench `latency`, `timing` |
| BIST run, all 20 macros | under 20,000 cycles | 7,686 | bench `mbist` |
| mutants caught | 85% of the draw | 27 of 30 (90%), 2 more proved equivalent, commit d22a8db with the current bench | `signoff --only mutants` |
| line and branch coverage | 90% | 98.6% of lines, 97.4% of branches, commit d22a8db | `signoff --only coverage` |
| cells | about 50,000 (corrected to about 110,000) | 114,306 synthesized, 126,293 placed, run 010 | `flow/synth.tcl`, placement |
| setup at SS after placement, ideal clocks | WNS within about -47 ps | WNS -46.1 ps, TNS -1.3 ns, run 010 on d22a8db | `make place` |
| core utilization | 53% at the floorplan | 58.6% placed, run 010 | floorplan check |
| outline | 1.6:1, long edges south and north | core 290.358 x 181.44 um, die 294.678 x 185.76 um, frozen with the RTL at d22a8db | floorplan check |
| SLVT cells | at most 28% | 0% at placement | placement report |
| scan chains | 12, within 5% | 12 chains of 2,106 and 2,107 flops, stitched and reordered on the tree (run 011); the traced check (`make check-chains`) and the shift simulation need the final netlist and have not run on the design | `scan_chains.txt`, `scripts/chains.tcl`, `scripts/scan_shift_sim.tcl` |
| no unknown control output after reset | 0 | 0 (four-state Icarus run on the RTL of d22a8db) | `make check-xcheck` |
| constraints, taps (early sign-off) | pass | lock, placement, sdc, constrained, exceptions pass, run 010 | `signoff --early` |
| idle power ratio | at most 15% | 2.5%, trial: netlist after a trial clock tree, estimated wires (run 105, RTL 6257dad) | `scripts/idle_ratio.tcl` |
| static IR drop | at most 3% per rail | not measured | |
| clock tree, SS and FF | setup and hold met | SS -48.9 ps, TNS -1.2 ns; hold +14.0 ps SS, +9.5 ps FF, estimated wires (run 011) | `make cts` |
| global route | no overflow | 1,563 overflowing edges on M2, M4, M6; SS -469 ps on global-route wires (run 012) | `make global-route` |
| detailed route | 0 violations | not completed: killed for memory at 42 GB, 187,326 violations at 70% of the first iteration (run 013) | `make route` |
| full sign-off | SIGNOFF PASS | not run: no routed database yet | |

Each project check was seen to fail on its bad input (`make check-faults`, run on commit 9efe427 for xcheck, SLVT share, utilization, port skew, chains and scan shift; the idle-ratio case needs the final netlist and last failed as it must in run 107).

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
| `make model` | the Murphi protocol models (about three minutes) |
| `make signoff` | the whole chain: placement, scan stitching, clock tree, routing, fill, ECO, timing views and GDS, then a full `signoff run` and the project's own checks (`make checks`, `make check-faults`); it takes hours and runs outside CI |

Each stage writes its database to `build/barv/` and is redone only when the content of one of its inputs changes.

## Documents

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface (`doc/interface.rst`), the physical plan (`doc/physical.rst`), the protocol models (`doc/model.rst`), verification (`doc/verification.rst`), the design review table (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`). Runs are recorded in `runs/`.
