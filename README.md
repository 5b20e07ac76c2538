# Arouca-BARV

Arouca-BARV is the MMIO BAR virtualizer of one shared-endpoint group of a multi-host I/O-sharing switch. Eight hosts send 128-bit MMIO requests into the block. Each host's page table translates the request's 4 KB page to a device page, an 8-to-4 crossbar carries it to one of four downstream lanes, and each lane checks write ownership and holds requests to pages whose ownership is being moved. Read completions return through each lane's tag table and a 4-to-8 crossbar. Registers sit behind AXI4-Lite. The block is one flat ASAP7 level, `barv`, at 943.4 ps (1.06 GHz) at the SS corner, with 20 SRAM macros, memory BIST and scan.

![placed layout](runs/layout.png)

The placed design of run 049 (commit 95e6ae1, RTL of d22a8db): lane slices with their replay queues and ownership tables along the north edge, tag tables in the middle band, page-table pairs on the south port band with each host's front end beside its pair, and the hosts' output queues and completion stages with the lane logic in the middle band.

## Status

The block is not signed off. The flow's detailed route still does not end within a session, so a trial bounded the router at iteration 4 and took that unfinished route (13,524 violations) through fill, extraction, a partial sign-off run and the project's checks (run 044, route of commit c375f05 on run 042's global route; figures below name it). That trial found two faults of the flow, now fixed: the finish stage had no fillers for the SLVT cells of setup repair, and the written netlist carried two nets under the name of each buffered input port, so no gate-level check could read it. The full-size RTL, its testbench, the constraints of the three modes and the whole back end are in place. The one full sign-off run so far (run 016, on the routed database of run 015, `signoff run -D stem=12_finish --record`, 3 h 18 min, figures in `runs/signoff.csv`) gave SIGNOFF FAIL, with drc, lvs, routing, slack, electrical, clocks, ir and goals open and seventeen groups passing. Those open items stand in `signoff/pending`.

The databases of the figures below reach a repaired global route and an unfinished detailed route. The last repaired global route is run 049's: `make global-route` at commit 95e6ae1 from the power grid at eight threads, with the host pins spread over each host's span (commit 9ae757f, record 046), the M8 pairs clear of the other rail's M6 (commit 1a510e2), one tie cell per constant load (commit 15a143f) and the macro straps stacked up to M8 (commit 21bc479, record 047). The current flow (commit ca78ebd) also caps the rows of cuts in the grid's M5-to-M8 stacks (record 052); its `make global-route` (run 054) was stopped after the first route, which overflowed 832 edges on a new placement. The detailed route and the later stages have not run on either; the trial route of run 044 (commit c375f05 on run 042's global route) is still the only routed database:

- Floorplan and placement. The page-table pairs stand on the south port band with the host front ends beside them, the host pins stay out of the pair columns, the front-end regions reach the pair tops, and the east pins other than clocks and resets stand in the middle band (physical plan, "Slices and macros", "Host regions", "Pins"). The legalizer pads every front-end cell by a site. Placement ends with no 10 um bin over 85% (densest 82%), which meets the placement aim, at -2.3 ps (TNS -8.8 ps; run 049). Each host's pins are spread in bit order over its whole span, requests nearest its page table, since the pin placer had packed hosts 4 to 7 against their page tables and left their far ends empty (record 046). Placement figures repeat at a fixed thread count only for the same synthesized netlist: synthesis names the buffers that `insbuf` puts on aliased nets in a different order on each run, so a clean build places differently. The test command on a clean clone of commit a21ad68 (run 050) placed at -110.6 ps (TNS -4.0 ns, densest bin 83%) against run 049's -2.3 ps from an older synthesis of the same RTL and scripts. The global placer still reverts at the end of its routability passes (GPL-0089). With the capped stacks the same netlist placed at -3.8 ps (TNS -16.6 ps, run 054), but on a placement in which the 10 um column beside host 5's page-table keep-out reads 85 and 88% after placement and 92 and 99% after the tree (run 049: 72 and 67% after the tree); which host's column packs changes from placement to placement, and the flow does not yet bound it (record 054). The test command on a clean clone of commit 88f8ea0 passed (run 055: 5 passed, 0 failed, placement -21.8 ps).
- Timing. Setup repair may use SLVT cells, which every other repair and the tree leave alone (run 028). The tree's macro clock buffers now stand beside the tree buffer that feeds them: on run 035's tree two lane 1 macro wires hung on the lane's own gate output and left the whole lane 1 branch about 60 ps late on the estimate and 125 ps late on global-route wires (runs 039, 041). With that fixed, the twelve gated branches lie within 16 ps of each other after the tree, which ends at -1.8 ps at SS (TNS -10.9 ps) and +11.5 / +9.1 ps hold (SS / FF) after 7,557 hold buffers (run 041). On global-route wires the branches stay within about 35 ps (lane 1 the latest), and after repair SS misses by 95.6 ps (TNS -44.5 ns) with FF hold at -3.5 ps (run 042; on run 035's tree: -266.5 ps and -135.1 ps with hold repair unfinished). Resistance-aware layer assignment is in the stage. In run 049, with spread pins and the macro stacks, the stage ends at -139.9 ps at SS (TNS -102.1 ns) and -21.7 ps hold at FF (+69.4 ps setup at FF); lane 1's gated branch arrives 30 to 57 ps after the other branches on the route, and the worst endpoint of setup repair is launched there (record 049). On that placement each lane's completion backlog and offer registers stand at an outer edge of the middle band (lanes 0 and 1 at x = 3 to 49 um, lanes 2 and 3 at x = 245 to 292 um), so lane 1's gated branch spans 160 um; that fits both the offer paths as the worst class and lane 1's late branch, but it is not yet tested as their cause. In run 042 the worst classes were the host completion input ports (-121.9 ps, SS corner alone), the lane-to-host offer paths (-81.0 ps) and the lane replay-queue reads (-60.9 ps); the register stage on the offer path that the closure plan allows is not made.
- Global routing. Clocks now route on M4 to M7 (run 027). The first route of run 035's tree database overflows 673 gcell edges (M6 259, M4 217, M2 128), against 1,379 for run 025. The crossbar traffic beside the page-table pairs that caused run 025's overflow is gone (runs 027 to 031). In run 042 what was left stood inside the front ends of hosts 5 and 7, above the pairs, beside the tag tables and along the north port band (record 033). Its cause inside those front ends was the pin placer, which packed each host's pins from the west end of its region in name order; with the pins spread, the first route overflows 451 edges against 1,326 for the old pins on the same grid (record 046), and with the M6 that the macro stacks leave free over the macros, 386 (run 049: M6 301, M4 48, M2 18). It ends the stage at 410 edges and 330 markers, now in the lane band at y = 140 to 160 um, the middle band and around the page-table pair of hosts 2 and 3, no longer in the front ends. M6 held most of it because the grid's stacks from M5 to M8 had pads as tall as the M8 straps: every M6 track under an M8 strap was closed at each crossing, every 1.1 um over a macro, where M6 is the only horizontal layer. With four rows of cuts in the core's stacks and two over the SRAMs (commit ca78ebd), run 049's tree database routes with 130 edges instead of 386 (record 052), the rest mainly over the tag tables, whose stacks stay full for their drop. On its own new placement the same flow's first route overflows 832 edges (run 054), 223 of them in host 5's front end beside its page table, and on the placement of a fresh synthesis 115 edges, the fewest so far (record 056): which placement the flow reaches decides the outcome, and the density of the column beside each page-table keep-out is not yet bounded. Lane anchors that pulled each lane's completion backlog and offer registers mid-die during global placement gained 46 ps on the first route but tripled its overflow, and were not taken (record 052).
- The repair on global-route wires completes: the whole stage took 1 h 36 min at eight threads (repair_design about 33 minutes with 1,888 buffers, setup repair about 12, hold repair about 25), where on run 035's tree it was stopped unfinished after 3 h (runs 036, 042). The incremental routes are bounded to ten iterations with overflow allowed. The ECO stage has never run on a routed database. In run 049 the stage took 2 h 17 min at eight threads, hold repair about 50 minutes of it, stalled at -27.5 ps on one arbiter register for its last several hundred passes.
- Detailed routing. Three attempts at a global route without overflow (runs 025, 027 to 031, 033 to 035) ended at 673 edges, so that class stays open with its best figure; run 042's first route has 599 and ends its repair with 592 (412 markers, mostly M6, M4 and M2). The flow's detailed route of run 042's database (run 043, eight threads, router's own bound) counted 126,674, 45,280, 44,321, 17,976 and 13,524 violations after iterations 0 to 4 (14 to 44 minutes each) and was stopped in iteration 5 without a database, so whether it converges is still not known. It took the machine's whole 48 GB (peak 47.8 GB) with swap; a probe at four threads used the same memory, so the thread count is not the way out, and with the allocator held to two arenas it used 16.4 GB at 10% of iteration 0 against 16.8 GB (record 048), so neither is the allocator. Run 049's global route has not been routed in detail, since it still overflows.
- Trial route (run 044). The router's 13,524 violations lie 85% in the front ends of hosts 5, 7 and 3, where one 10 um column beside each page table's pin keep-out holds the host's completion-slot store at 82% after placement and 88 to 92% after the tree and the repairs. On the extracted wires setup misses by 306.9 ps at SS (8,111 of 52,374 endpoints, worst from `u_lane1.offer_any` to `u_host5.stage_first`, whose wires through host 5's front end have slews up to 506 ps) and by 26.0 ps at FF; hold misses by 20.1 ps at SS and 27.6 ps at FF. The constants of the netlist were each one tie cell, so one TIEHI drove 267 pins with a 10 ns slew; the placement stage now gives each load its own tie cell (through the global route of run 049, not yet routed in detail).
- Power grid. The M8 pairs run from edge to edge since run 025. On the trial route sign-off reads 6.97% static drop on VDD (48.8 mV, the strip above and between the lane macros, y = 150 to 185 um, is 45 to 49 mV across the whole width) and 9.74% on VSS (68.2 mV at the tag tables of lanes 1 and 2 in the middle band), against 3%, with most of the core at 17 to 30 mV on either rail; the grid group passes (old grid). Half the M8 straps have no via stack down to M5 (VDD 5 of 10, VSS 4 of 10, the north strip's VDD strap among them): each of them lies over an M6 strap of the other rail, since the M8 pitch (19.18 um) is no multiple of the M6 pitch (5.4 um), and pdngen leaves the stack out (record 044). The power-grid stage now places each pair clear of the other rail's M6 and gives all 20 straps their stacks (commit 1a510e2, checked on the pdn stage alone); with the flow's own static analysis on tree databases (not sign-off; record 047) that grid reads 6.31% on VDD and 6.27% on VSS, worst at the tag tables of lanes 1 and 2, whose current left sideways along M6. The macro straps now stack up to every M8 strap that crosses the macro (commit 21bc479), and the same analysis reads 1.57% on VDD and 2.82% on VSS on run 049's tree (worst cell 9.6 mV). With the stacks capped at four rows of cuts in the core and two over the SRAMs (commit ca78ebd) it reads 2.19% on VDD (at the 256x32 SRAMs) and 2.80% on VSS (at the tag tables) on the same tree; two rows over the tag tables too gave 5.83% on VSS and eight rows 3.73%, so they keep full stacks (records 052, 058), and the zero-capacity M6 edges over them remain. Sign-off has not measured either grid.

The hand-off set is complete as a build: `make` writes GDS, abstract LEF, Liberty and SPEF at SS and FF, the netlist, one SDC per mode and the pin order. The pin order is committed as `doc/pin_order.txt`, regenerated for the pins of the current flow from the pin stage of commit 9ae757f (run 046; the later stages do not move pins), and held to each build by sign-off's `rebuilt` check. None of these views comes from a signed-off database yet, and release 1.0 is not declared.

RTL freeze: the RTL is frozen at commit d22a8db. Its netlist gives the outline by the rule of the physical plan, (16,355.9 um2 of cells + 11,374.2 um2 of macros) / 0.53 at 1.6:1: a core of 290.358 x 181.44 um and a die of 294.678 x 185.76 um (54,740 um2, now also a goal of the limits). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Open items, each listed in `signoff/pending` where the sign-off command measures it:

- Throughput. The workload forwards 3,710 requests per 1,000 cycles against the specification's goal of 3,990. A closed-network bound shows that uniform random lanes need about 1,200 buffered requests for 3,990, so the goal is out of reach at this size (plan, "Throughput and the output queues").
- Bench weaknesses. Two mutants of the draw survive, both faults in filter entry 6, which the ports cannot reach. They are listed in the verification document.
- Size. The design maps to 114,306 cells at the smallest filter depth (commit d22a8db), against the 50,000 first estimated. The planned size is corrected in the plan, and the limits' cell ceiling is 1.5 times the synthesized count.
- Routing. The last repaired global route overflows 410 gcell edges (330 markers, run 049 at commit 95e6ae1; run 042: 592). The current flow's first route overflows 832 edges on its own placement (run 054, stopped there), 130 on run 049's tree database (record 052) and 115 on the placement of a fresh synthesis (record 056); the class stays open. The flow's detailed route stood at 13,524 violations after five iterations and was stopped (run 043); the same route bounded at iteration 4 is the only routed database of the flow, a trial (run 044).
- Timing. The current flow misses by 1.8 ps at SS after the tree (run 041), on global-route wires after repair by 95.6 ps at SS and 3.5 ps in hold at FF (run 042), and on the extracted trial route by 306.9 ps at SS, 26.0 ps at FF and 27.6 ps in hold at FF (run 044). On run 049's global route after repair it misses by 139.9 ps at SS and 21.7 ps in hold at FF; the worst classes there are the hosts' completion-stage select, the lane-to-host offers, the request arbiters' grant return to the host queues and the hosts' completion-ready port, and the lane branches arrive about 40 ps after most host branches on route wires (records 052, 054). The ECO stage has not run on a routed database.
- Sign-off. On the trial route of run 044 a partial run (`--only slack,clocks,electrical,power,ir,placement,grid,antenna,routing`) passed placement, power and grid and left slack, electrical, ir and clocks open (see Targets; clocks: port-register skew 56.4 ps at SS against 47.2 ps, one collar register's clock slew 82.4 ps at TT against 60 ps); its routing group had not ended after about 2 h 45 min and was stopped, so it printed no verdict; drc, lvs and the function, logic and project groups were not run on it.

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
| cells | at most 100,000 (limits: 1.5 times the synthesized count); about 50,000 first estimated | 114,306 synthesized; 125,847 placed and 140,201 after the tree, run 035; 139,936 in the routed netlist of run 015 | `flow/synth.tcl`, placement, `make check-slvt` |
| setup at SS after placement, ideal clocks | WNS within about -47 ps | WNS -3.8 ps, TNS -16.6 ps, run 054 (commit ca78ebd); run 049: -2.3 ps (commit 95e6ae1) | `make place` |
| core utilization | 53% at the floorplan, at most 65% placed | 58.6% placed, run 035; 63.37% on the trial route of run 044 (cells, taps and macros over the core) | floorplan check, `make check-utilization` |
| outline | 1.6:1, long edges south and north | core 290.358 x 181.44 um, die 294.678 x 185.76 um, frozen with the RTL at d22a8db | floorplan check |
| SLVT cells | at most 28% | 1,142 of 145,295 cells (0.79%) in the netlist of the trial route, run 044; 185 of 140,201 after the tree, run 035 | `make check-slvt`, database count |
| scan chains | 12, within 5% | 12 chains of 2,106 and 2,107 flops, 0.05% apart, traced on the netlist of the trial route (run 044, finish of commit cd5a61b); shift simulation through every chain passes on the same netlist | `make check-chains`, `make check-scan-shift` |
| port-register clock skew | at most 5% of the period from the mean | 56.4 ps at SS against 47.2 ps (FAIL) on the trial route of run 044: lane registers up to 56.4 ps (`u_lane1.c0_read_data`), test-pin registers on core_clk up to 55.2 ps; host 28.5 ps, AXI 4.9 ps (run 015: 92.4 ps) | `make check-port-skew` |
| no unknown control output after reset | 0 | 0 (four-state Icarus run on the RTL of d22a8db) | `make check-xcheck` |
| collar mux levels on functional SRAM paths | at most 1 | 1 on every pin type of the three macro types, trial route of run 044 with SS SPEF | `make check-collar` |
| pin order | equal to the committed table | equal on the trial route of run 044 (2,890 ports), written by `scripts/pin_order.tcl`; a copy with one pin moved fails | `signoff run --only rebuilt` |
| protocol models | no error | messages 4,537,399 states, pipeline 565,976 states, no error | `make model` |
| constraints, taps (early sign-off) | pass | lock, placement, constrained (26 of 26), sdc (30 of 30) and exceptions pass, none fails (SIGNOFF PARTIAL, 5 groups), on the placement of run 035; the floorplan check passes on it (58.6% placed) | `signoff --early`, `make check-floorplan` |
| idle power ratio | at most 15% | 2.48% (2.63 mW idle, of which 1.48 mW clock network, 0.85 sequential, 0.29 combinational, against 105.7 mW in the workload), TT with SS extraction, 35.9% of pins annotated, netlist of the trial route of run 044 (run 015: 2.46%) | `make check-idle-ratio` |
| static IR drop | at most 3% per rail; the block keeps 1.5% (physical plan) | 6.97% VDD (48.8 mV, north strip), 9.74% VSS (68.2 mV, tag tables of lanes 1 and 2) (FAIL), sign-off's ir group on the trial route of run 044 (old grid) at the workload's 172 mW; run 015: 5.42% and 15.85%. Not sign-off, the flow's own static analysis (TT, activity 0.1, 116 mW, record 047's script) on run 049's tree: 1.57% VDD, 2.82% VSS with the grid of commit 95e6ae1; 2.19% VDD, 2.80% VSS with the current grid's capped stacks (commit ca78ebd, record 052) | `signoff run` |
| clock tree, SS and FF | setup and hold met | SS -7.1 ps, TNS -21.9 ps; hold +13.6 ps SS, +8.5 ps FF, estimated wires (run 054, commit ca78ebd); run 049: SS -0.5 ps, hold +19.4 / +8.3 ps | `make cts`, records 041, 049, 054 |
| global route | no overflow | current flow: 832 overflowing gcell edges in the first route (run 054, commit ca78ebd, stopped after it), 130 on run 049's tree database (record 052), 115 on the placement of a fresh synthesis (record 056); last repaired route: 386 in the first route, 410 after repair (330 markers), SS -139.9 ps (TNS -102.1 ns) and hold -21.7 ps at FF (run 049, commit 95e6ae1) | `make global-route`, records 042, 046, 049, 052, 054 |
| detailed route | 0 violations | no finished route of the flow; on run 042's global route: 126,674 / 45,280 / 44,321 / 17,976 / 13,524 violations after iterations 0 to 4, peak 47.8 GB at eight threads (runs 043, 044); the trial of run 044 stops there and writes its database | `make route`, record 043 |
| setup and hold on routed wires | not negative at SS and FF | SS -306.9 ps (8,111 of 52,374 endpoints), FF -26.0 ps; hold -20.1 ps SS, -27.6 ps FF (300 endpoints), extracted wires of the trial route of run 044 | `flow/views.tcl`, sign-off `slack` |
| slew, capacitance, fanout | within Liberty's and the SDC's limits | 1,898 pins over the slew limit at SS, worst 10.03 ns on the reset synchronizers' tied pins (one TIEHI for 267 pins; the placement stage gives each load its own tie since commit 15a143f), trial route of run 044 | sign-off `electrical` |
| full sign-off | SIGNOFF PASS | not run on the current flow; partial run on the trial route of run 044: placement, power, grid pass, slack, electrical, ir open; SIGNOFF FAIL in run 016 on the routed database of run 015 | `signoff run -D stem=12_finish --record` |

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
