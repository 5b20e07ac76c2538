# Arouca-BARV

Arouca-BARV is the MMIO BAR virtualizer of one shared-endpoint group of a multi-host I/O-sharing switch. Eight hosts send 128-bit MMIO requests into the block. Each host's page table translates the request's 4 KB page to a device page, an 8-to-4 crossbar carries it to one of four downstream lanes, and each lane checks write ownership and holds requests to pages whose ownership is being moved. Read completions return through each lane's tag table and a 4-to-8 crossbar. Registers sit behind AXI4-Lite. The block is one flat ASAP7 level, `barv`, at 943.4 ps (1.06 GHz) at the SS corner, with 20 SRAM macros, memory BIST and scan.

![placed layout](runs/layout.png)

The placement of run 116 (flow and RTL of commit 644f957, grid of d9f6419): lane slices with their replay queues and ownership tables along the north edge, tag tables in the middle band, page-table pairs on the south port band with their keep-outs down to the core edge, each host's front end in the 23 um beside its pair, and the hosts' output queues and completion stages with the lane logic in the middle band.

## Status

The block is not signed off. The full-size RTL, its testbench, the constraints of the three modes and the whole back end are in place. The last finished layout is run 090 (record 068), the detailed route of run 085's global route on the RTL of commit 1bc9599 and the flow of commit 36a07b1, with no router violation; on its extracted wires setup misses by 284.1 ps at SS, since the flow's wire model read too little capacitance. Commit 118fb33 fits the wire model to that extraction and commit 2729d1b scales the placement estimate to the global route; run 099 takes that flow through the global-route stage, which ends at -223.2 ps at SS with 144 overflowing gcell edges, neither near enough to start the detailed route (record 069). Commit 644f957 registers the lane arbiter's grant in the hosts, which took the request crossbar's loop off the worst paths, and commit 1622311 balances the ungated clock branch in the tree stage. Run 118 takes that flow from synthesis through the global-route stage: -220.2 ps at SS, TNS -35.6 ns (run 099: -250.3 ns), with 689 overflowing gcell edges and 488 markers, so its detailed route was stopped at 20% of its first iteration (record 070). The one full sign-off run so far (run 016, on the routed database of run 015, `signoff run -D stem=12_finish --record`, 3 h 18 min, figures in `runs/signoff.csv`) gave SIGNOFF FAIL, with drc, lvs, routing, slack, electrical, clocks, ir and goals open and seventeen groups passing. Of those open items, routing and lvs now pass on run 090's route (run 093); the others stand in `signoff/pending`.

The current flow is that of commit 1622311, on the RTL of commit 644f957, in which each host registers the lane arbiter's grant and offers the entry behind a granted head until it leaves (record 070). Before that it was the flow of commit 23a68bd: commit 118fb33 gives every stage from placement on the wire capacitance fitted to run 090's extraction, commit d9f6419 the grid's M5-to-M8 stacks a cut pitch of 78 nm, commit 2729d1b the placement estimate the global route's capacitance factors, commits ef08a38 and 126cbbe the ECO stage's sizing repair and its route in a stage of its own, and the global-route stage a report of the ungated clock branch's lateness; commit 1622311 takes the ungated branch 32 ps ahead of the gated branches' mean in the tree stage instead. Run 099 ran the flow of commit 2729d1b through the global-route stage. Run 113 took two buffers off the ungated branch in that stage (TNS at SS from -422.2 to -327.2 ns on the first route, hold at SS from -62.4 to -25.0 ps) and then stopped in repair_design with EST-0104; run 114's mend stopped with EST-0019, so the stage only reports the branch means (record 069). In run 118 the tree stage's lead of 30.1 ps grew to 42.5 ps on the first route, where run 099's route had cost the ungated branch 32 ps against the gated ones, so the gated-to-ungated paths paid for it (record 070). Before it, the flow of commit 36a07b1 had the power grid of commit c3e0ecd (record 063), the RTL of commit 1bc9599, a synthesis script that keeps the awake copies apart (record 065), a bound on the load of a leaf that takes moved port registers in the tree stage, hold repair bounded to one round after the tree, and a clock balance and a step for hold leftovers in the ECO stage (records 066 and 067). Run 085 (record 067) took that flow from synthesis through the global-route stage under make, at eight threads, and runs 090 and 092 (record 068) through the detailed route and the finish stage into the ECO stage, which was stopped in its detailed route. Two earlier routed databases are trials that bound the router: run 044 at iteration 4 on an earlier RTL and grid (13,524 violations), and run 079 at iteration 0 on the RTL of 19760a8 and the current grid, on run 078's first route without the stage's repair (95,911 violations), made for sign-off's power and static-drop reading. Figures below name their run.

- Placement. On the RTL of commit 644f957 run 116 places 141,045 cells (20,701.3 um2, 521 SLVT) at -26.8 ps at SS (TNS -195.0 ps), its repair having started at -161.5 ps on 768 endpoints; the worst paths run from a host's `popped` through the offered record's select and the crossbar into a lane input register (record 070). With the placement estimate scaled to the global route, run 099 places 130,023 cells (19,761.4 um2) at -113.8 ps at SS (TNS -40.6 ns), its repair having started at -229.5 ps on 1,313 endpoints; CI run 110 places 129,830 cells at -92.3 ps (record 069). Each host's front end has a placement region beside its page-table pair, and the page tables' keep-outs reach down to the core edge (physical plan, "Slices and macros", "Host regions"; record 060). Run 085 places 126,393 cells (19,307.5 um2) at -19.5 ps at SS (TNS -707.8 ps), and CI run 088 gave the same placement on a clean clone. Placement figures repeat at a fixed thread count only for the same synthesized netlist, since synthesis names the buffers that `insbuf` puts on aliased nets in a different order on each run. The global placer still reverts at the end of its routability passes (GPL-0089).
- Clock tree. Run 118's tree stage took one buffer off the ungated branch's delay chain (ungated mean 517.6 to 492.4 ps against 522.5 ps gated), read -373.2 ps after the tree and -70.1 ps (TNS -2.0 ns) after its repair, with hold at +13.7 ps SS and +9.5 ps FF and 6,615 hold buffers, of which 930 feed the hosts' skid registers (record 070). On the scaled clock estimate run 099's tree puts the mean register clock arrival at 515.3 ps at SS (run 085: 445.6 ps), reads -405.7 ps after the tree and -115.0 ps after its repair, with hold at +19.6 ps SS and +9.0 ps FF and 7,640 hold buffers (run 085: 749). Setup repair may use SLVT cells, which every other repair and the tree leave alone (run 028). The tree groups the root-level clock gates within 20 um (record 061). A leaf takes moved port registers only up to the largest load the builder gave any leaf (record 067; run 081 had leaves of 70 and 39 registers without that bound). Run 085's tree ends at -0.2 ps at SS with hold met at both corners (+10.8 ps SS, +9.3 ps FF) on estimated wires. It moved 98 port registers, the largest offset from the mean falling from 31.3 ps to about 24.7 ps, and no leaf drives more than 20 registers.
- Global routing. Run 118's first route reads -236.6 ps at SS (TNS -188.4 ns) with 646 overflowing edges; the stage ends after repair_design (1,445 buffers), setup repair (-241.0 to -218.7 ps, 1,190 endpoints left) and hold repair (193 buffers) at -220.2 ps at SS (TNS -35.6 ns), +98.0 ps at FF, hold +19.6 ps SS and -14.7 ps FF, with 689 overflowing edges (M5 187, M6 185) and 488 markers, most of them in the band 30 to 60 um above the south edge over the hosts' front ends and in a column over lanes 1 and 2's tag tables, in 2 h 27 min (record 070). The placed design alone routes with one overflowing edge (run 119); scan stitching, the tree and its repairs add 9.6% of wire, and resistance-aware assignment is not the cause (run 120: 706 edges without it). A placement density of 0.62 for 0.70 takes the first route after the tree from 646 to 377 edges at the same setup miss there, and costs 103 ps at the tree and 30 to 37 ps of hold (run 122, a trial; not in the flow). Run 099's first route reads -255.7 ps at SS (TNS -422.2 ns); its ungated registers arrive 43.6 ps after the gated branches' mean. repair_design inserted 1,065 buffers, setup repair went from -256.5 to -185.7 ps with 3,603 endpoints left, and the stage ended after hold repair and its incremental route at -223.2 ps (TNS -250.3 ns), +73.5 ps at FF, hold -30.4 ps SS and -38.0 ps FF, with 144 overflowing edges (M4 49, M6 43) and 86 markers, in 2 h 18 min (record 069). Run 085's first route overflows 49 gcell edges (M6 18, M4 13, M5 8) and misses by 246.7 ps at SS, with +77.5 ps at FF and hold at -21.4 ps SS and -37.9 ps FF. repair_design then inserted 1,404 buffers, leaving 59 edges, and setup repair took the miss from -159.2 ps (4,531 endpoints) to -73.4 ps (60 endpoints). The hold repair's round over 632 endpoints, its legalization and the final incremental route then left the stage at 66 overflowing edges (M4 35, M6 14) with 30 markers of one or two tracks each, and at -149.4 ps at SS (TNS -36.8 ns), +84.9 ps at FF and hold +7.2 ps SS and -20.0 ps FF (record 067). The stage took 3 h 0 min. Its database was routed in detail by run 090 (record 068). Run 078, whose synthesis merged the awake copies, ended its stage with 84 edges at -106.6 ps, and run 081 stopped in its hold repair after setup repair had ended at -188.3 ps (record 066).
- Timing classes. At the end of run 118's global-route stage the worst path (-220.2 ps) runs from host 0's `busy_register` across the die through the clock control into lane 2's copy of the awake bits, with 115 ps of skew between the gated branch that launches it and the ungated branch that captures it; then come the request crossbar's data path (`popped` into lane 3's input register, -108.6 ps) and the completion crossbar (lane 2's `offer_any` into host 2's completion stage, -97.1 ps) (record 070). At the end of run 099's global-route stage 57 of the 60 worst core_clk endpoints are host 0's output slot for lane 3 (`u_host0.lane_queue[3].head_record` and `second_record`), reached from host 1's slot valid for the same lane (`u_host1.lane_queue[3].head_valid`), likely through lane 3's arbiter; on the cfg_clk side the sequencer's `unit_reset` and `move_state` reach `u_cfg` (run 099, record 069). At the end of run 085's global-route stage 54 of the 60 worst core_clk endpoints lie in host 1's completion stage (`u_host1.stage_first`) and are reached from lane 3's offer flag (`u_lane3.offer_any[1]`), on a path that crosses the die from the north-east to the south-west through fourteen repair buffers; 28 start at the sequencer's `unit_reset` and 27 at its `move_state[1]`. Setup repair had ended at -73.4 ps on the awake copies (`lane_awake_copy[2].arbiter_host_awake_q[0]`), and the steps after it (hold repair, legalization, incremental route) cost 76 ps. On placement-estimated wires the same database misses by 80.1 ps and the lane 3 path meets by 41.3 ps, so the path misses on its global-route wires, not for its cells; one more setup repair on those wires reached -96.4 ps (run 089, record 067). The worst hold endpoint at FF is a scan link into `u_host0.check_write` (-20.0 ps). In run 081 setup repair ended at -188.3 ps on the sequencer's paths into the hosts' gate enables, and in run 078 the cfg_clk misses (-52.7 ps) started at the sequencer and ended in `u_cfg`. The register stage that the closure plan allows on the sequencer's paths is not made.
- Detailed routing. The router takes the machine's whole memory: 46.5 GB at the peak of iteration 0 in run 079 and 47.8 GB in run 043, with a swap file added to the machine for the run (not part of the flow). Neither the thread count (record 043) nor the allocator changes that: the C library's arenas limited (record 048) or jemalloc (run 082, 16.0 GB against 16.7 GB at 10% of iteration 0). Since its memory does not follow its thread count, the route stage runs on fourteen threads. On run 085's global route (30 overflow markers) it converged: 100,373, 20,639, 17,719, 1,053 and 135 violations after iterations 0 to 4 and none after iteration 9, in 3 h 16 min, peak 47.8 GB with up to 16 GB of swap in use; 1,849,493 um of wire and 2,253,298 vias (run 090, record 068). On run 042's global route (412 markers) it had stood at 13,524 violations after iteration 4 (run 043).
- Wire model. On run 090's extracted wires setup misses by 284.1 ps at SS (TNS -327.4 ns) and 6.4 ps at FF, with hold at -11.3 ps SS and -36.5 ps FF, where the global-route stage had ended at -149.4 ps on the same netlist. The extracted wire capacitance of the signal nets is 8% above the global-route estimate in total, and per um 12 to 40% above the kit's figure on M4, M6 and M7, which carry the long nets; resistance agrees. With the capacitance fitted to the extraction, the same global route reads -267.2 ps (runs 091 and 094, record 068). Commit 118fb33 puts the fitted values into every stage's wire model from placement on. On run 085's global route the placement estimate then read -147.4 ps where the global-route estimate read -267.0 ps at SS, since the route gives nets of 20 um and more 1.24 times, and clock nets 1.35 times, the placement estimate's capacitance (run 098); commit 2729d1b scales the placement estimate by those factors (record 069).
- Port-register skew on routed wires. The tree balances on estimated wires. On run 078's global-route wires the registers behind host 1's gate arrive 27.5 ps after core_clk's mean, lane 1's leaves up to 79.3 ps after it, and 195 port registers lie more than 30 ps from it. The ECO stage now balances the tree again on extracted wires before its timing repair: gate branches first, then the port registers still over 30 ps (physical plan, "Clocking and constraints"). Tried on run 078's global-route database (run 083, outside make), it left 5 port registers over 30 ps, the worst at 36.5 ps, and opened hold misses of up to 24.3 ps at FF for the stage's hold repair. On run 090's extracted wires it found host 0's gate branch 43.5 ps late and 511 port registers more than 30 ps from their clock's mean (worst 69.0 ps), moved 248 of them and left 166 by its own estimate; the stage was stopped before its route, so nothing of it was measured after the move (run 092, record 068). The trial of run 109 moved 232 and left 182 (record 069).
- Trial route of run 044. The router's 13,524 violations lay 85% in the front ends of hosts 5, 7 and 3. On the extracted wires setup missed by 306.9 ps at SS and 26.0 ps at FF, and hold by 20.1 ps at SS and 27.6 ps at FF.
- Power grid. The limit is the block's share of the static drop, 1.5% per rail (10.5 mV). The grid has fourteen M8 pairs, core M5 straps at 2.7 um, four rows of cuts in the stacks over the SRAMs, eight rows and straps at 1.08 um over the tag tables, and core straps stopped 1.8 um from the macros (record 063). Sign-off's ir group reads 1.16% on VDD (8.15 mV, lane 1's tag table) and 1.23% on VSS (8.6 mV, lane 2's tag table) at the workload's 171.2 mW, on the routed trial database of run 079, so the grid meets the block's share there (record 065). The route of run 079 is unfinished, so the figure is read again on the database that is signed off. The flow's own analysis (TT, activity 0.1, 162 mW, record 047's script) reads 8.9 and 9.4 mV on run 078's tree. On the trial route of run 044 (old grid) sign-off had read 6.97% on VDD and 9.74% on VSS. The grid costs routing: on run 073's tree its first route overflows 60 edges against 45 with the old grid (record 063). Since commit d9f6419 the M5-to-M8 stacks take a cut pitch of 78 nm for the deck's V6 spacing and hold half their V6 cuts; the drop figures above predate that and are to be read again (record 068).

The hand-off set is complete as a build: `make` writes GDS, abstract LEF, Liberty and SPEF at SS and FF, the netlist, one SDC per mode and the pin order. The pin order is committed as `doc/pin_order.txt`, regenerated for the pins of the current flow from the pin stage of commit 9ae757f (run 046; the later stages do not move pins), and held to each build by sign-off's `rebuilt` check. None of these views comes from a signed-off database yet, and release 1.0 is not declared.

RTL freeze: the RTL was frozen at commit d22a8db and changed since only for failing tests and one timing report: commit 19760a8 takes every use of the core reset, and of the configuration reset in the clock control, from a clock edge (before, `lane_cpl_ready` and `lane_req_valid` fell within the cycle in which `core_rst_n` fell, and the table write enables took the reset through logic), and answers a table write cut short by a core reset by whether the entry was written. Commit 1bc9599 holds every host's ready low from `control_reset` (before, a host whose gate opened at the edge that ends cycle f, in which `core_rst_n` fell, accepted a request in cycle f+2 and dropped it). Commit 644f957 registers the lane arbiter's grant in the hosts, for the worst class of run 099's global route, where the grant crossed the die back to 232 load enables per lane and host; the bench figures are unchanged by it (run 115, record 070). The outline stays as frozen. The netlist of d22a8db gives the outline by the rule of the physical plan, (16,355.9 um2 of cells + 11,374.2 um2 of macros) / 0.53 at 1.6:1: a core of 290.358 x 181.44 um and a die of 294.678 x 185.76 um (54,740 um2, now also a goal of the limits). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit.

Open items, each listed in `signoff/pending` where the sign-off command measures it:

- Throughput. The workload forwards 3,728 requests per 1,000 cycles against the specification's goal of 3,990. A closed-network bound shows that uniform random lanes need about 1,200 buffered requests for 3,990, so the goal is out of reach at this size (plan, "Throughput and the output queues").
- Size. The design maps to 114,306 cells at the smallest filter depth (commit d22a8db), against the 50,000 first estimated. The planned size is corrected in the plan, and the limits' cell ceiling is 1.5 times the synthesized count.
- Routing. No global route of the current flow ends without overflow: run 118, the first on the RTL of commit 644f957, ends its stage with 689 edges and 488 markers and was not routed (record 070); run 085 ends its stage with 66 gcell edges and 30 markers (run 078: 84 edges; the previous RTL and grid: 41 edges in run 070). The detailed route of that global route ended with no violation (run 090, record 068), and sign-off's routing and lvs groups pass on it (run 093). It needs the machine's whole memory and a swap file. Sign-off's drc group judges one rule failing on it: V6 spacing, 6,073 markers in the power grid's M5-to-M8 via arrays, whose cut pitch commit d9f6419 widens from 66 to 78 nm, not yet routed or judged; 117,952 markers in 17 rules that stock blocks also break are not judged (run 093, record 068). The drc class stays open.
- Timing. On run 118's global-route wires setup misses by 220.2 ps at SS (TNS -35.6 ns) and hold by 14.7 ps at FF (record 070). On run 090's extracted wires setup misses by 284.1 ps at SS (TNS -327.4 ns), on lane 3's offers into host 1's completion stage, and 6.4 ps at FF, with hold at -36.5 ps at FF. The flow's wire model read too little capacitance on the upper layers; commit 118fb33 fits it to the extraction, which is not yet run. The ECO stage now repairs setup by cell size and threshold voltage only, because no wire model for new nets could be had beside the extracted one on a routed database (EST-0027, EST-0104, RSZ-0074; runs 092 and 100). On run 090's database that took TNS from -345.8 to -264.7 ns and left the worst path at -306.0 ps (run 109), so the ECO can only mend small misses. Its detailed route runs in a stage of its own, and still needs the whole machine: 46.8 GB at 20% of its first iteration (run 111, stopped). Run 092's -74.5 ps, with buffering on nets without parasitics, was not a reading of the design (record 069).
- Sign-off. Run 079's partial run (`--only power,ir`, SIGNOFF FAIL as run) passed power (171.2 mW, every pin annotated) and both drop items of ir (1.16% and 1.23%); its one failed item was the `barv:ir` row of `signoff/pending`, under which nothing failed any more, and that row is now removed. On the trial route of run 044 a partial run (`--only slack,clocks,electrical,power,ir,placement,grid,antenna,routing`) passed placement, power and grid and left slack, electrical, ir and clocks open (clocks: port-register skew 56.4 ps at SS against 47.2 ps, one collar register's clock slew 82.4 ps at TT against 60 ps); its routing group had not ended after about 2 h 45 min and was stopped. On run 090's finished database routing and lvs pass and drc fails on the grid's V6 spacing alone (run 093). The function, logic and project groups have not run on a routed database of the current RTL.

The block is one flat level, so flat timing across a hierarchy does not apply.

## Targets and results

Bench, coverage and mutant figures come from the bench and RTL of commit 644f957 (run 115, `signoff run --only lock,design,bench,coverage,mutants`, 5 groups pass at six jobs); they equal those of commit 739de56. Other figures name their run or commit.

| target | limit | measured | source |
|---|---|---|---|
| bench runs | all pass | 12 of 12 runs (16 of 16 bench items) pass, commit 644f957 (run 115) | `signoff run --only bench` |
| lane requests per 1,000 cycles | at least 3,990 | 3,728 (open) | bench `workload` |
| host completions per 1,000 cycles | at least 3,990 | 3,726 (open) | bench `workload` |
| request latency, worst | at most 8 cycles | 7 with a lane wake, 6 awake | bench `latency`, `timing` |
| completion latency, worst | at most 6 cycles | 5 | bench `latency`, `timing` |
| BIST run, all 20 macros | under 20,000 cycles | 7,686 | bench `mbist` |
| mutants caught | 85% of the draw | 30 of 30 (100%), and 20 of 20 of the control-logic draw; the full-filter case of the `reassign` run catches the three that act only when every filter entry of a lane is in use (verification document) | `signoff --only mutants` |
| line and branch coverage | 90% | 98.6% of lines, 97.4% of branches | `signoff --only coverage` |
| cells | at most 100,000 (limits: 1.5 times the synthesized count); about 50,000 first estimated | 114,306 synthesized (commit d22a8db); 141,045 placed, run 116 (RTL of 644f957); 130,023 placed, run 099; 126,393 placed, run 085; 142,199 in the netlist of the trial route of run 079; 139,936 in the routed netlist of run 015 | `flow/synth.tcl`, placement, `make check-slvt` |
| setup at SS after placement, ideal clocks | WNS within about -47 ps | WNS -26.8 ps, TNS -195.0 ps, run 116 (RTL of 644f957); WNS -113.8 ps, TNS -40.6 ns, run 099, on the placement estimate scaled to the global route (commit 2729d1b); WNS -19.5 ps, TNS -707.8 ps, run 085 (RTL of 1bc9599, kit capacitance); WNS +0.9 ps, TNS 0, run 078 (RTL of 19760a8, grid of c3e0ecd; run 076 the same); -14.9 ps, TNS -279.1 ps, run 064 (commit 8585d0f) | `make place` |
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
| clock tree, SS and FF | setup and hold met | SS -70.1 ps (TNS -2.0 ns); hold +13.7 ps SS, +9.5 ps FF (run 118); SS -115.0 ps (TNS -77.3 ns); hold +19.6 ps SS, +9.0 ps FF, scaled estimate (run 099); SS -0.2 ps (TNS -0.2 ps); hold +10.8 ps SS, +9.3 ps FF, kit capacitance (run 085); run 081: SS +0.4 ps, hold +21.8 and +9.0 ps | `make cts`, records 041, 061, 067 |
| global route | no overflow | run 118 (RTL of 644f957): first route 646 edges, SS -236.6 ps; at the end of the stage 689 edges and 488 markers (M5 187, M6 185), SS -220.2 ps (TNS -35.6 ns), FF +98.0 ps, hold +19.6 ps SS and -14.7 ps FF (record 070); run 099: first route SS -255.7 ps; at the end of the stage 144 edges and 86 markers (M4 49, M6 43), SS -223.2 ps (TNS -250.3 ns), FF +73.5 ps, hold -30.4 ps SS and -38.0 ps FF (record 069); run 085: first route 49 overflowing gcell edges, SS -246.7 ps; at the end of the stage 66 edges and 30 markers (M4 35, M6 14), SS -149.4 ps (TNS -36.8 ns), FF +84.9 ps, hold +7.2 ps SS and -20.0 ps FF (record 067); run 078: 84 edges and 50 markers after repair, SS -106.6 ps (record 065); previous RTL and grid: 41 edges and 25 markers, SS -87.0 ps (run 070, record 062) | `make global-route` |
| detailed route | 0 violations | 0 after iteration 9 (100,373 after iteration 0, 135 after iteration 4), 3 h 16 min at fourteen threads, peak 47.8 GB, run 090 on run 085's global route | `make route`, record 068 |
| setup and hold on routed wires | not negative at SS and FF | SS -284.1 ps (TNS -327.4 ns), FF -6.4 ps; hold -11.3 ps SS, -36.5 ps FF, extracted wires of run 090's finished database ahead of the ECO (run 092's views); the ECO stage did not end | `flow/views.tcl`, sign-off `slack` |
| slew, capacitance, fanout | within Liberty's and the SDC's limits | 1,898 pins over the slew limit at SS, worst 10.03 ns on the reset synchronizers' tied pins (one TIEHI for 267 pins; the placement stage gives each load its own tie since commit 15a143f), trial route of run 044 | sign-off `electrical` |
| full sign-off | SIGNOFF PASS | not run on the current flow; on run 090's finished database (run 093, partial): placement, grid and macros pass, routing and lvs pass but for pending rows with nothing under them (removed), drc fails on the grid's V6 spacing (6,073 markers); power and ir pass on the trial route of run 079 (record 065); SIGNOFF FAIL in run 016 on the routed database of run 015 | `signoff run -D stem=12_finish --record` |

Each project check was seen to fail on its bad input (`make check-faults`, run on commit 9efe427 for xcheck, SLVT share, utilization, port skew, chains and scan shift; the idle-ratio and collar cases failed as they must on the routed database of run 015).

## Hand-off views

`make` builds the set that chip integration receives from the final database (the ECO route stage's output). None of it is signed off yet.

| view | path | made by |
|---|---|---|
| GDS | `build/barv/final.gds` | `flow/gds.py` (KLayout) from `final.def`; the kit's fakeram and fakeregfile macros have no layout and stay empty cells |
| abstract LEF | `build/barv/final.lef` | `flow/abstract.tcl`: pins on their layers, M1 to M7 covered, the M8 straps as obstructions, the M9 straps as the VDD and VSS pins |
| Liberty, SS and FF | `build/barv/final.ss.lib`, `final.ff.lib` | `flow/views.tcl`, one corner a session; the port budgets are described in the integration notes |
| netlist | `build/barv/final.v` | `flow/eco_route.tcl`, without fill, taps and decaps |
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
