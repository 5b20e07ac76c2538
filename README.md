# Arouca-BARV

Arouca-BARV is the MMIO BAR virtualizer of one shared-endpoint group of a multi-host I/O-sharing switch. Eight hosts send 128-bit MMIO requests into the block. Each host's page table translates the request's 4 KB page to a device page, an 8-to-4 crossbar carries it to one of four downstream lanes, and each lane checks write ownership and holds requests to pages whose ownership is being moved. Read completions return through each lane's tag table and a 4-to-8 crossbar. Registers sit behind AXI4-Lite. The block is one flat ASAP7 level, `barv`, at 943.4 ps (1.06 GHz) at the SS corner, with 20 SRAM macros, memory BIST and scan.

![placed layout](runs/layout.png)

The placement of run 064 (commit 8585d0f, RTL of d22a8db): lane slices with their replay queues and ownership tables along the north edge, tag tables in the middle band, page-table pairs on the south port band with their keep-outs down to the core edge, each host's front end in the 23 um beside its pair, and the hosts' output queues and completion stages with the lane logic in the middle band.

## Status

The block is not signed off. The flow's detailed route still does not end within a session, so a trial bounded the router at iteration 4 and took that unfinished route (13,524 violations) through fill, extraction, a partial sign-off run and the project's checks (run 044, route of commit c375f05 on run 042's global route; figures below name it). The full-size RTL, its testbench, the constraints of the three modes and the whole back end are in place. The one full sign-off run so far (run 016, on the routed database of run 015, `signoff run -D stem=12_finish --record`, 3 h 18 min, figures in `runs/signoff.csv`) gave SIGNOFF FAIL, with drc, lvs, routing, slack, electrical, clocks, ir and goals open and seventeen groups passing. Those open items stand in `signoff/pending`.

The stages of the current flow are those of commit c1f8bde, with the power grid of commit c3e0ecd (record 063) and the RTL of commit 19760a8. Run 076 took the RTL of 19760a8 with the grid of 7f28e5a, which differs from c3e0ecd only in the halo of the core straps at the macros, from synthesis to the global-route stage (record 064); the last repaired global route of the previous RTL and grid is run 070's. The detailed route and the later stages have not run on either. The trial route of run 044 is still the only routed database:

- Floorplan and placement. Each host's front end has a placement region beside its page-table pair, the largest box of its slice that no keep-out touches, and the page tables' keep-outs reach down to the core edge (physical plan, "Slices and macros", "Host regions"). The global placer reads a region as one box and counts no macro inside it, so with the whole slice as the region it had set up to 168 um2 of a front end over its page table, and the legalizer pushed those cells into the column beside the table's pins: that was the 85 to 99% column of runs 044, 049 and 054, which moved from host to host between placements (record 060). Placement of run 064 ends at -14.9 ps (TNS -279.1 ps) with 71% in the densest 10 um bin and 81% after the tree, and CI run 065 (a fresh synthesis) at -1.8 ps, 71% and 85%, so no bin is over 85% on either. Placement figures repeat at a fixed thread count only for the same synthesized netlist, since synthesis names the buffers that `insbuf` puts on aliased nets in a different order on each run. The global placer still reverts at the end of its routability passes (GPL-0089). The test command on clean clones of commits 8585d0f and dd59253 passed (runs 065 and 072: 5 passed, 0 failed).
- Global routing. The first route of run 064 overflows 43 gcell edges (M6 12, M4 10, M2 6) and that of run 067 (CI run 065's placement) 48, with no edge of zero capacity, against 55 to 832 under the earlier floorplan (records 056, 060). The rest lies at the page-table pins of hosts 2 and 4 and in the middle band. The steps that led here were the host pins spread over each host's span (record 046), the caps on the grid's M5-to-M8 stacks, which had closed every M6 track under an M8 strap (record 052), an M8 pair moved over the tag tables so that their stacks could be capped too (record 059), and the regions of record 060. The current flow's stage (run 070, commit c1f8bde, eight threads) routes first with 32 edges (M6 11, M4 5, M5 5, M2 4) and 2,195,845 um of wire. After repair it ends with 41 edges and 25 markers, in the middle band and at host 2's page-table pins (record 062), against 410 edges and 330 markers in run 049, the last repaired route before. The whole stage took about 1 h 33 min at eight threads, hold repair about 25 minutes of it (17 buffers, most passes at -22.6 ps on one arbiter register before it ended at -3.7 ps), where run 049's took about 50 minutes.
- Timing. Setup repair may use SLVT cells, which every other repair and the tree leave alone (run 028). The tree groups the root-level clock gates within 20 um: with the builder's default of 93.6 um one leaf buffer drove three lane gates across 135 um of unbuffered wire, and on the first route the branches spread over 59 ps with the lane branches latest; grouped within 20 um they lie within 29 ps and the lane branches arrive first (record 061). On run 070's tree (SS -0.5 ps, TNS -0.8 ps, hold +21.8 / +8.6 ps at SS / FF, 7,208 hold buffers) the first route misses by 252.0 ps at SS (TNS -311.7 ns) and holds +71.1 ps of setup at FF, with hold at -20.2 ps at SS and -46.6 ps at FF; the branch means lie from 495.5 to 528.4 ps (host 7 the latest). On CI run 065's placement the 20 um groups did not help: the branches spread over 64 ps against 17 ps with the default, host 7's the latest, and the builder itself moves every host gate up to 66 um from the middle of its registers (record 061). After the stage's repair run 070 misses by 87.0 ps at SS (TNS -7.6 ns) and 3.7 ps in hold at FF, with +47.0 ps of setup at FF and +21.4 ps of hold at SS (record 062; run 049: -139.9 ps, TNS -102.1 ns, hold -21.7 ps). After repair the worst paths are a scan link timed in the functional mode (chain 2's lockup latch into `u_cfg.write_data[5]`, -87.0 ps), the lane offers into host 1's completion stage (`u_lane2.offer_any[1]` to `u_host1.stage_first`, -69.0 ps), the hosts' completion-stage select (`u_host7.u_cpl_arbiter.prefer_upper` to `u_host7.stage_first`, -64.4 ps) and a request arbiter's grant return (-45.2 ps). The register stage that the closure plan allows on such paths is not made.
- Detailed routing. The flow's detailed route of run 042's database (run 043, eight threads, router's own bound) counted 126,674, 45,280, 44,321, 17,976 and 13,524 violations after iterations 0 to 4 (14 to 44 minutes each) and was stopped in iteration 5 without a database, so whether it converges is not known. It took the machine's whole 48 GB (peak 47.8 GB) with swap; neither the thread count nor the allocator changes that (record 048). No global route of the current flow is free of overflow (run 070 ends with 41 edges), so none has been routed in detail.
- Trial route (run 044). The router's 13,524 violations lay 85% in the front ends of hosts 5, 7 and 3, in the packed column beside each page table's pins that record 060 traces to the regions. On the extracted wires setup missed by 306.9 ps at SS and 26.0 ps at FF, and hold by 20.1 ps at SS and 27.6 ps at FF. One TIEHI drove 267 pins with a 10 ns slew; the placement stage now gives each load its own tie cell.
- Power grid. The limit is the block's share of the static drop, 1.5% per rail (10.5 mV). On the trial route of run 044 (old grid) sign-off read 6.97% on VDD and 9.74% on VSS. The grid of commit 86c8643 read 2.19% and 2.21% in the flow's own static analysis (not sign-off; TT, activity 0.1, 162 mW, record 047's script) on run 073's tree. The current grid has fourteen M8 pairs, core M5 straps at 2.7 um, four rows of cuts in the stacks over the SRAMs, eight rows and straps at 1.08 um over the tag tables, and core straps stopped 1.8 um from the macros, since at 2 um pdngen removed every via of the first VDD rail above the lane macros (record 063). On run 076's tree the own analysis reads 8.9 mV on VDD (1.27%, lane 1's tag table) and 9.4 mV on VSS (1.34%, lane 2's tag table). The grid costs routing: on run 073's tree the first route overflows 60 edges against 45 with the old grid. Sign-off, which runs at the workload's power (172 mW in run 044), has not measured it.

The hand-off set is complete as a build: `make` writes GDS, abstract LEF, Liberty and SPEF at SS and FF, the netlist, one SDC per mode and the pin order. The pin order is committed as `doc/pin_order.txt`, regenerated for the pins of the current flow from the pin stage of commit 9ae757f (run 046; the later stages do not move pins), and held to each build by sign-off's `rebuilt` check. None of these views comes from a signed-off database yet, and release 1.0 is not declared.

RTL freeze: the RTL was frozen at commit d22a8db and changed since only for failing tests: commit 19760a8 takes every use of the core reset, and of the configuration reset in the clock control, from a clock edge (before, `lane_cpl_ready` and `lane_req_valid` fell within the cycle in which `core_rst_n` fell, and the table write enables took the reset through logic), and answers a table write cut short by a core reset by whether the entry was written. The outline stays as frozen. The netlist of d22a8db gives the outline by the rule of the physical plan, (16,355.9 um2 of cells + 11,374.2 um2 of macros) / 0.53 at 1.6:1: a core of 290.358 x 181.44 um and a die of 294.678 x 185.76 um (54,740 um2, now also a goal of the limits). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Open items, each listed in `signoff/pending` where the sign-off command measures it:

- Throughput. The workload forwards 3,728 requests per 1,000 cycles against the specification's goal of 3,990. A closed-network bound shows that uniform random lanes need about 1,200 buffered requests for 3,990, so the goal is out of reach at this size (plan, "Throughput and the output queues").
- Size. The design maps to 114,306 cells at the smallest filter depth (commit d22a8db), against the 50,000 first estimated. The planned size is corrected in the plan, and the limits' cell ceiling is 1.5 times the synthesized count.
- Routing. With the RTL of 19760a8 and the grid of record 063 the first route overflows 66 gcell edges and 80 after repair_design, and the stage was stopped in hold repair without a database (run 076, record 064); the previous RTL and grid's first route overflowed 32 gcell edges (run 070, commit c1f8bde), and 43 and 48 on two placements of commit 8585d0f (runs 064, 067), against 832 for the flow of run 054; the stage of run 070 ends with 41 edges and 25 markers (record 062). The class stays open until a global route ends with none. The flow's detailed route stood at 13,524 violations after five iterations and was stopped (run 043); the same route bounded at iteration 4 is the only routed database of the flow, a trial (run 044).
- Timing. The tree of run 070 ends at -0.5 ps at SS with hold met at both corners on estimated wires; on its first route setup misses by 252.0 ps at SS and hold by 20.2 ps at SS and 46.6 ps at FF. After the stage's repair it misses by 87.0 ps at SS and 3.7 ps in hold at FF (run 070): the worst path is a scan link from chain 2's lockup latch into `u_cfg.write_data[5]`, timed in the functional mode with `scan_en` held at 0 and covered by no exception, then the lane offers into host 1's completion stage (-69.0 ps), the completion-stage select (-64.4 ps) and a request arbiter's grant return (-45.2 ps). On the extracted trial route of run 044 it missed by 306.9 ps at SS, 26.0 ps at FF and 27.6 ps in hold at FF. The ECO stage has not run on a routed database.
- Sign-off. On the trial route of run 044 a partial run (`--only slack,clocks,electrical,power,ir,placement,grid,antenna,routing`) passed placement, power and grid and left slack, electrical, ir and clocks open (see Targets; clocks: port-register skew 56.4 ps at SS against 47.2 ps, one collar register's clock slew 82.4 ps at TT against 60 ps); its routing group had not ended after about 2 h 45 min and was stopped, so it printed no verdict; drc, lvs and the function, logic and project groups were not run on it.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Bench and coverage figures come from the bench of the full-filter case on the RTL of commit 19760a8 (`signoff run --only lock,design,bench,coverage`, 4 groups pass, about 9 minutes at two jobs), and the mutant figure from the same bench and RTL (`signoff run --only lock,design,bench,mutants`, 4 groups pass); other figures name their run or commit.

| target | limit | measured | source |
|---|---|---|---|
| bench runs | all pass | 16 of 16 pass, run 015 | `signoff run` |
| lane requests per 1,000 cycles | at least 3,990 | 3,728 (open) | bench `workload` |
| host completions per 1,000 cycles | at least 3,990 | 3,726 (open) | bench `workload` |
| request latency, worst | at most 8 cycles | 7 with a lane wake, 6 awake | bench `latency`, `timing` |
| completion latency, worst | at most 6 cycles | 5 | bench `latency`, `timing` |
| BIST run, all 20 macros | under 20,000 cycles | 7,686 | bench `mbist` |
| mutants caught | 85% of the draw | 30 of 30 (100%), and 20 of 20 of the control-logic draw; the three mutants that survived the bench of commit 19760a8 act when every filter entry of a lane is in use, and the full-filter case of the `reassign` run catches them (verification document) | `signoff --only mutants` |
| line and branch coverage | 90% | 98.6% of lines, 97.4% of branches | `signoff --only coverage` |
| cells | at most 100,000 (limits: 1.5 times the synthesized count); about 50,000 first estimated | 114,306 synthesized; 125,847 placed and 140,201 after the tree, run 035; 139,936 in the routed netlist of run 015 | `flow/synth.tcl`, placement, `make check-slvt` |
| setup at SS after placement, ideal clocks | WNS within about -47 ps | WNS +0.9 ps, TNS 0, run 076 (RTL of 19760a8, grid of 7f28e5a); -14.9 ps, TNS -279.1 ps, run 064 (commit 8585d0f) | `make place` |
| core utilization | 53% at the floorplan, at most 65% placed | 59% placed (cells and macros over the core, run 064); 63.37% on the trial route of run 044 (cells, taps and macros over the core) | floorplan check, `make check-utilization` |
| outline | 1.6:1, long edges south and north | core 290.358 x 181.44 um, die 294.678 x 185.76 um, frozen with the RTL at d22a8db | floorplan check |
| SLVT cells | at most 28% | 1,142 of 145,295 cells (0.79%) in the netlist of the trial route, run 044; 185 of 140,201 after the tree, run 035 | `make check-slvt`, database count |
| scan chains | 12, within 5% | 12 chains of 2,106 and 2,107 flops, 0.05% apart, traced on the netlist of the trial route (run 044, finish of commit cd5a61b); shift simulation through every chain passes on the same netlist | `make check-chains`, `make check-scan-shift` |
| port-register clock skew | at most 5% of the period from the mean | 56.4 ps at SS against 47.2 ps (FAIL) on the trial route of run 044: lane registers up to 56.4 ps (`u_lane1.c0_read_data`), test-pin registers on core_clk up to 55.2 ps; host 28.5 ps, AXI 4.9 ps (run 015: 92.4 ps) | `make check-port-skew` |
| no unknown control output after reset | 0 | 0 (four-state Icarus run on the RTL of commit 19760a8) | `make check-xcheck` |
| collar mux levels on functional SRAM paths | at most 1 | 1 on every pin type of the three macro types, trial route of run 044 with SS SPEF | `make check-collar` |
| pin order | equal to the committed table | equal on the trial route of run 044 (2,890 ports), written by `scripts/pin_order.tcl`; a copy with one pin moved fails | `signoff run --only rebuilt` |
| protocol models | no error | messages 4,537,399 states, pipeline 565,976 states, no error | `make model` |
| constraints, taps (early sign-off) | pass | lock, placement, constrained (26 of 26), sdc (30 of 30) and exceptions pass, none fails (SIGNOFF PARTIAL, 5 groups), on the placement of run 035; the floorplan check passes on it (58.6% placed) | `signoff --early`, `make check-floorplan` |
| idle power ratio | at most 15% | 2.48% (2.63 mW idle, of which 1.48 mW clock network, 0.85 sequential, 0.29 combinational, against 105.7 mW in the workload), TT with SS extraction, 35.9% of pins annotated, netlist of the trial route of run 044 (run 015: 2.46%) | `make check-idle-ratio` |
| static IR drop | at most 1.5% per rail, the block's share of the 3% (physical plan) | 6.97% VDD (48.8 mV, north strip), 9.74% VSS (68.2 mV, tag tables of lanes 1 and 2) (FAIL), sign-off's ir group on the trial route of run 044 (old grid) at the workload's 172 mW. Not sign-off, the flow's own static analysis (TT, activity 0.1, 162 mW, record 047's script) with the current grid (commit c3e0ecd) on run 076's tree: 1.27% VDD (8.9 mV, lane 1's tag table), 1.34% VSS (9.4 mV, lane 2's tag table) (record 063); not measured by sign-off | `signoff run` |
| clock tree, SS and FF | setup and hold met | SS -9.3 ps, TNS -62.3 ps; hold +12.3 ps SS, +9.5 ps FF, estimated wires (run 076); SS -0.5 ps, hold +21.8 / +8.6 ps (run 070, commit c1f8bde) | `make cts`, records 041, 061 |
| global route | no overflow | run 076 (RTL of 19760a8, grid of 7f28e5a): 66 overflowing gcell edges in the first route (M6 25, M4 22), SS -264.2 ps, FF +121.0 ps, hold -2.8 ps SS and -19.0 ps FF, 80 edges after repair_design, setup repair to -51.4 ps by its own count, stopped in hold repair at -22.5 ps without a database (record 064); previous RTL and grid: 32 overflowing gcell edges in the first route, 41 edges and 25 markers after repair with SS -87.0 ps (TNS -7.6 ns), FF +47.0 ps, hold +21.4 ps SS and -3.7 ps FF (run 070, commit c1f8bde); 43 and 48 in the first route on two placements of commit 8585d0f (runs 064, 067); last repaired route before: 410 after repair (330 markers), SS -139.9 ps and hold -21.7 ps at FF (run 049, commit 95e6ae1) | `make global-route`, records 049, 059, 060, 061 |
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
