# Arouca-BARV

Arouca-BARV is the MMIO BAR virtualizer of one shared-endpoint group of a multi-host I/O-sharing switch. Eight hosts send 128-bit MMIO requests into the block. Each host's page table translates the request's 4 KB page to a device page, an 8-to-4 crossbar carries it to one of four downstream lanes, and each lane checks write ownership and holds requests to pages whose ownership is being moved. Read completions return through each lane's tag table and a 4-to-8 crossbar. Registers sit behind AXI4-Lite. The block is one flat ASAP7 level, `barv`, at 943.4 ps (1.06 GHz) at the SS corner, with 20 SRAM macros, memory BIST and scan.

![placed layout](runs/layout.png)

The placement of run 085 (flow of commit 36a07b1, RTL of 1bc9599, grid of c3e0ecd): lane slices with their replay queues and ownership tables along the north edge, tag tables in the middle band, page-table pairs on the south port band with their keep-outs down to the core edge, each host's front end in the 23 um beside its pair, and the hosts' output queues and completion stages with the lane logic in the middle band.

## Status

The block is not signed off. The full-size RTL, its testbench, the constraints of the three modes and the whole back end are in place, but no detailed route of the flow has ended within a session. The one full sign-off run so far (run 016, on the routed database of run 015, `signoff run -D stem=12_finish --record`, 3 h 18 min, figures in `runs/signoff.csv`) gave SIGNOFF FAIL, with drc, lvs, routing, slack, electrical, clocks, ir and goals open and seventeen groups passing. Those open items stand in `signoff/pending`.

The current flow is that of commit 9b694e6: the power grid of commit c3e0ecd (record 063), the RTL of commit 19760a8, a synthesis script that keeps the awake copies apart (record 065), hold repair bounded at 200 passes after the tree, and a clock balance in the ECO stage (record 066). Run 078 (commit 0ef1281, record 065) took the flow as it was before the synthesis change through the global-route stage under make. Run 080 placed the new synthesis (-6.0 ps at SS, 126,725 cells), and run 081 (commit 3650343, record 066) built its tree and ran the global-route stage until it was stopped in its hold repair; run 084, the same stage with the hold repair bounded, had not ended when these figures were written. Two routed databases exist, both trials that bound the router: run 044 at iteration 4 on an earlier RTL and grid (13,524 violations), and run 079 at iteration 0 on the current RTL and grid, on run 078's first route without the stage's repair (95,911 violations), made for sign-off's power and static-drop reading. Figures below name their run.

- Placement. Each host's front end has a placement region beside its page-table pair, and the page tables' keep-outs reach down to the core edge (physical plan, "Slices and macros", "Host regions"; record 060). Run 078 places 127,039 cells (19,394.8 um2, 59% of the core with the macros) at +0.9 ps at SS, and run 080, with the awake copies kept, 126,725 cells (19,334.2 um2) at -6.0 ps. Placement figures repeat at a fixed thread count only for the same synthesized netlist, since synthesis names the buffers that `insbuf` puts on aliased nets in a different order on each run. The global placer still reverts at the end of its routability passes (GPL-0089).
- Clock tree. Setup repair may use SLVT cells, which every other repair and the tree leave alone (run 028). The tree groups the root-level clock gates within 20 um (record 061). Run 081's tree on the current synthesis ends at +0.4 ps at SS with hold met at both corners (+21.8 ps SS, +9.0 ps FF) on estimated wires (run 078: -9.3 ps, hold +12.3 and +9.5 ps). Its port-register move leaves one leaf of host 0 driving 70 registers and one of host 7 driving 40, since the move has no bound on a leaf's load (record 066).
- Global routing. Run 078's first route overflows 54 gcell edges (M6 22, M4 9, M7 9, M2 8) and misses by 347.3 ps at SS. After the stage's repair it overflows 84 edges with 50 markers (M6 34, M4 28) and misses by 106.6 ps at SS (TNS -49.5 ns) and 52.7 ps in the cfg_clk group, with +119.0 ps at FF and hold met (+17.2 ps SS, +7.3 ps FF). The stage took 2 h 46 min at eight threads. Its database is not taken into detailed routing while it overflows. Run 081's first route, with the awake copies kept, overflows 46 edges (M6 19) and misses by 359.4 ps at SS and 78.4 ps at FF; after repair_design it overflows 49 edges, and setup repair ended at -188.3 ps. Its hold repair then stood at -22.092 ps on `u_clock_control.host_request_seen[0]` from pass 20, and the stage was stopped at pass 900 after 3 h 7 min without a database, read as stalled; the repair counts each endpoint visit as a pass, and pass 900 lay in its first round of 1,368 (record 066). Hold repair after the tree now ends after its first round and leaves the rest to the ECO stage.
- Timing classes. In run 078 all 60 worst core_clk endpoints after repair started at lane 0's awake copy (`lane_awake_copy[0].arbiter_host_awake_q`), which stood for every copy of its host's awake state because synthesis had merged the copies (a `keep` on a reg keeps only its wire). With the copy flops kept (record 065) that class is gone from run 081's first route, whose worst paths run from host 7's lane-queue head into host 5's lane queue through one BUFx24 that drives 55 loads, a net that repair_design buffers. Setup repair in run 081 ended at -188.3 ps on the hosts' gate-enable registers (`u_clock_control.host_gate[N].enable`), whose worst path on the tree's estimated wires starts at the sequencer (`u_sequencer.access_state`, +19.8 ps there; the stage was stopped before it wrote its paths after repair); in run 078 the cfg_clk misses (-52.7 ps) also started at the sequencer (`move_state`, `ack_reg`) and ended in `u_cfg`. The register stage that the closure plan allows on the sequencer's paths is not made. In the previous RTL and grid (run 070) the classes were a scan link timed in the functional mode (-87.0 ps), the lane offers into the hosts' completion stages and the completion-stage select (record 062).
- Detailed routing. The router takes the machine's whole memory: 46.5 GB at the peak of iteration 0 in run 079 and 47.8 GB in run 043, with a swap file added to the machine for the run (not part of the flow). Neither the thread count (record 043) nor the allocator changes that: the C library's arenas limited (record 048) or jemalloc (run 082, 16.0 GB against 16.7 GB at 10% of iteration 0). Since its memory does not follow its thread count, the route stage runs on fourteen threads. On run 042's global route the router stood at 126,674, 45,280, 44,321, 17,976 and 13,524 violations after iterations 0 to 4 (14 to 44 minutes each) and was stopped (run 043), so whether it converges is not known.
- Port-register skew on routed wires. The tree balances on estimated wires. On run 078's global-route wires the registers behind host 1's gate arrive 27.5 ps after core_clk's mean, lane 1's leaves up to 79.3 ps after it, and 195 port registers lie more than 30 ps from it. The ECO stage now balances the tree again on extracted wires before its timing repair: gate branches first, then the port registers still over 30 ps (physical plan, "Clocking and constraints"). Tried on run 078's global-route database (run 083, outside make), it left 5 port registers over 30 ps, the worst at 36.5 ps, and opened hold misses of up to 24.3 ps at FF for the stage's hold repair. It has not run on a routed database.
- Trial route of run 044. The router's 13,524 violations lay 85% in the front ends of hosts 5, 7 and 3. On the extracted wires setup missed by 306.9 ps at SS and 26.0 ps at FF, and hold by 20.1 ps at SS and 27.6 ps at FF.
- Power grid. The limit is the block's share of the static drop, 1.5% per rail (10.5 mV). The grid has fourteen M8 pairs, core M5 straps at 2.7 um, four rows of cuts in the stacks over the SRAMs, eight rows and straps at 1.08 um over the tag tables, and core straps stopped 1.8 um from the macros (record 063). Sign-off's ir group reads 1.16% on VDD (8.15 mV, lane 1's tag table) and 1.23% on VSS (8.6 mV, lane 2's tag table) at the workload's 171.2 mW, on the routed trial database of run 079, so the grid meets the block's share there (record 065). The route of run 079 is unfinished, so the figure is read again on the database that is signed off. The flow's own analysis (TT, activity 0.1, 162 mW, record 047's script) reads 8.9 and 9.4 mV on run 078's tree. On the trial route of run 044 (old grid) sign-off had read 6.97% on VDD and 9.74% on VSS. The grid costs routing: on run 073's tree its first route overflows 60 edges against 45 with the old grid (record 063).

The hand-off set is complete as a build: `make` writes GDS, abstract LEF, Liberty and SPEF at SS and FF, the netlist, one SDC per mode and the pin order. The pin order is committed as `doc/pin_order.txt`, regenerated for the pins of the current flow from the pin stage of commit 9ae757f (run 046; the later stages do not move pins), and held to each build by sign-off's `rebuilt` check. None of these views comes from a signed-off database yet, and release 1.0 is not declared.

RTL freeze: the RTL was frozen at commit d22a8db and changed since only for failing tests: commit 19760a8 takes every use of the core reset, and of the configuration reset in the clock control, from a clock edge (before, `lane_cpl_ready` and `lane_req_valid` fell within the cycle in which `core_rst_n` fell, and the table write enables took the reset through logic), and answers a table write cut short by a core reset by whether the entry was written. Commit 1bc9599 holds every host's ready low from `control_reset` (before, a host whose gate opened at the edge that ends cycle f, in which `core_rst_n` fell, accepted a request in cycle f+2 and dropped it). The outline stays as frozen. The netlist of d22a8db gives the outline by the rule of the physical plan, (16,355.9 um2 of cells + 11,374.2 um2 of macros) / 0.53 at 1.6:1: a core of 290.358 x 181.44 um and a die of 294.678 x 185.76 um (54,740 um2, now also a goal of the limits). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Open items, each listed in `signoff/pending` where the sign-off command measures it:

- Throughput. The workload forwards 3,728 requests per 1,000 cycles against the specification's goal of 3,990. A closed-network bound shows that uniform random lanes need about 1,200 buffered requests for 3,990, so the goal is out of reach at this size (plan, "Throughput and the output queues").
- Size. The design maps to 114,306 cells at the smallest filter depth (commit d22a8db), against the 50,000 first estimated. The planned size is corrected in the plan, and the limits' cell ceiling is 1.5 times the synthesized count.
- Routing. No global route of the current flow ends without overflow: run 078 ends its stage with 84 gcell edges (the previous RTL and grid: 41 edges in run 070), and run 081 was stopped with 49 after repair_design, so the class stays open. The flow's detailed route has not ended on any database (runs 043, 079), and it needs the machine's whole memory.
- Timing. Run 078 missed by 106.6 ps at SS after the global-route stage's repair, on the merged awake copies, and by 52.7 ps from the sequencer into the configuration block. With the copies kept, run 081's setup repair ended at -188.3 ps on the sequencer's paths into the hosts' gate enables, and its hold repair left `u_clock_control.host_request_seen[0]` at -22.1 ps. On the extracted trial route of run 044 (earlier RTL and grid) setup missed by 306.9 ps at SS and 26.0 ps at FF and hold by 27.6 ps at FF. The ECO stage has not run on a routed database.
- Sign-off. Run 079's partial run (`--only power,ir`, SIGNOFF FAIL as run) passed power (171.2 mW, every pin annotated) and both drop items of ir (1.16% and 1.23%); its one failed item was the `barv:ir` row of `signoff/pending`, under which nothing failed any more, and that row is now removed. On the trial route of run 044 a partial run (`--only slack,clocks,electrical,power,ir,placement,grid,antenna,routing`) passed placement, power and grid and left slack, electrical, ir and clocks open (clocks: port-register skew 56.4 ps at SS against 47.2 ps, one collar register's clock slew 82.4 ps at TT against 60 ps); its routing group had not ended after about 2 h 45 min and was stopped. drc, lvs and the function, logic and project groups have not run on a routed database of the current RTL.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Bench, coverage and mutant figures come from the bench and RTL of commit 739de56 (`signoff run --only lock,design,bench,coverage,mutants`, 5 groups pass, 1,123 s at four jobs); other figures name their run or commit.

| target | limit | measured | source |
|---|---|---|---|
| bench runs | all pass | 12 of 12 runs (16 of 16 bench items) pass, commit 739de56 | `signoff run --only bench` |
| lane requests per 1,000 cycles | at least 3,990 | 3,728 (open) | bench `workload` |
| host completions per 1,000 cycles | at least 3,990 | 3,726 (open) | bench `workload` |
| request latency, worst | at most 8 cycles | 7 with a lane wake, 6 awake | bench `latency`, `timing` |
| completion latency, worst | at most 6 cycles | 5 | bench `latency`, `timing` |
| BIST run, all 20 macros | under 20,000 cycles | 7,686 | bench `mbist` |
| mutants caught | 85% of the draw | 30 of 30 (100%), and 20 of 20 of the control-logic draw; the full-filter case of the `reassign` run catches the three that act only when every filter entry of a lane is in use (verification document) | `signoff --only mutants` |
| line and branch coverage | 90% | 98.6% of lines, 97.4% of branches | `signoff --only coverage` |
| cells | at most 100,000 (limits: 1.5 times the synthesized count); about 50,000 first estimated | 114,306 synthesized (commit d22a8db); 127,039 placed, run 078; 142,199 in the netlist of the trial route of run 079; 139,936 in the routed netlist of run 015 | `flow/synth.tcl`, placement, `make check-slvt` |
| setup at SS after placement, ideal clocks | WNS within about -47 ps | WNS +0.9 ps, TNS 0, run 078 (RTL of 19760a8, grid of c3e0ecd; run 076 the same); -14.9 ps, TNS -279.1 ps, run 064 (commit 8585d0f) | `make place` |
| core utilization | 53% at the floorplan, at most 65% placed | 59% placed (cells and macros over the core, run 078); 62.47% on the trial route of run 079 (cells, taps and macros over the core) | floorplan check, `make check-utilization` |
| outline | 1.6:1, long edges south and north | core 290.358 x 181.44 um, die 294.678 x 185.76 um, frozen with the RTL at d22a8db | floorplan check |
| SLVT cells | at most 28% | 289 of 142,199 cells (0.20%) in the netlist of the trial route of run 079; 1,142 of 145,295 (0.79%) on the trial route of run 044 | `make check-slvt` |
| scan chains | 12, within 5% | 12 chains, 0.05% apart, traced on the netlist of the trial route of run 079; shift simulation through every chain passes on the same netlist | `make check-chains`, `make check-scan-shift` |
| port-register clock skew | at most 5% of the period from the mean | 86.7 ps at SS against 47.2 ps (FAIL) on the trial route of run 079 (no repair on global-route wires, unfinished): a test-pin register (`u_lane1.u_ownership_table.u_collar.fail`), host port registers 60.9 ps; 56.4 ps on the trial route of run 044; 39.3 ps on run 081's tree (placement-estimated wires); the ECO stage's clock balance, tried on run 078's global-route wires (run 083, own reading of the latest SS arrival): 79.3 ps before, 36.5 ps after | `make check-port-skew` |
| no unknown control output after reset | 0 | 0 (four-state Icarus run on the RTL of commit 1bc9599) | `make check-xcheck` |
| collar mux levels on functional SRAM paths | at most 1 | 1 on every pin type of the three macro types, trial route of run 079 with SS SPEF | `make check-collar` |
| pin order | equal to the committed table | equal on the trial route of run 044 (2,890 ports), written by `scripts/pin_order.tcl`; a copy with one pin moved fails | `signoff run --only rebuilt` |
| protocol models | no error | messages 4,537,399 states, pipeline 565,976 states, no error | `make model` |
| constraints, taps (early sign-off) | pass | lock, placement, constrained (26 of 26), sdc (30 of 30) and exceptions pass, none fails (SIGNOFF PARTIAL, 5 groups), on the placement of run 035; the floorplan check passes on it (58.6% placed) | `signoff --early`, `make check-floorplan` |
| idle power ratio | at most 15% | 2.39% on the netlist of the trial route of run 079 (TT with SS extraction, 35.1% of pins annotated by simulation); 2.48% on the trial route of run 044 | `make check-idle-ratio` |
| static IR drop | at most 1.5% per rail, the block's share of the 3% (physical plan) | 1.16% VDD (8.15 mV, lane 1's tag table), 1.23% VSS (8.6 mV, lane 2's tag table), sign-off's ir group at the workload's 171.2 mW on the routed trial database of run 079 (grid of c3e0ecd, unfinished route); to be read again on the signed-off database | `signoff run --only power,ir` |
| clock tree, SS and FF | setup and hold met | SS +0.4 ps; hold +21.8 ps SS, +9.0 ps FF, estimated wires (run 081, awake copies kept); run 078: SS -9.3 ps, TNS -62.3 ps, hold +12.3 and +9.5 ps | `make cts`, records 041, 061 |
| global route | no overflow | run 078: 54 overflowing gcell edges in the first route (M6 22), SS -347.3 ps; after the stage's repair 84 edges and 50 markers (M6 34, M4 28), SS -106.6 ps (TNS -49.5 ns), FF +119.0 ps, hold +17.2 ps SS and +7.3 ps FF (record 065); previous RTL and grid: 41 edges and 25 markers after repair, SS -87.0 ps (run 070, record 062); run 081 (awake copies kept): first route 46 edges, SS -359.4 ps, 49 edges after repair_design, setup repair to -188.3 ps, stopped in hold repair without a database (record 066) | `make global-route` |
| detailed route | 0 violations | no finished route of the flow; run 079 (trial, first route of run 078 without repair): 95,911 violations after iteration 0 in 1 h 24 min, peak 46.5 GB; run 043 (run 042's global route): 126,674 / 45,280 / 44,321 / 17,976 / 13,524 after iterations 0 to 4, peak 47.8 GB | `make route`, records 043, 065 |
| setup and hold on routed wires | not negative at SS and FF | SS -306.9 ps (8,111 of 52,374 endpoints), FF -26.0 ps; hold -20.1 ps SS, -27.6 ps FF (300 endpoints), extracted wires of the trial route of run 044 | `flow/views.tcl`, sign-off `slack` |
| slew, capacitance, fanout | within Liberty's and the SDC's limits | 1,898 pins over the slew limit at SS, worst 10.03 ns on the reset synchronizers' tied pins (one TIEHI for 267 pins; the placement stage gives each load its own tie since commit 15a143f), trial route of run 044 | sign-off `electrical` |
| full sign-off | SIGNOFF PASS | not run on the current flow; power and ir pass on the trial route of run 079 (record 065); partial run on the trial route of run 044: placement, power, grid pass, slack, electrical, clocks open; SIGNOFF FAIL in run 016 on the routed database of run 015 | `signoff run -D stem=12_finish --record` |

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
