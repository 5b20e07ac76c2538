054: global-route stage with the capped stacks, stopped after the first route
=============================================================================

``make global-route`` at commit ca78ebd, eight threads, from the power-grid stage on (grid C of record 052: four rows of cuts on the core's M5-to-M8 stacks, two over the SRAMs, full stacks over the tag tables; the synthesized netlist of run 049). The power grid and scan swap ended at 04:21 by the machine's clock, placement at 04:33, the stitch at 04:35 and the tree at 04:48. The first global route took 18 min 37 s, and the stage was stopped at 05:14 after its first-route reports, since repair does not take the overflow below to zero and the stage runs for over two hours.

=================================  =========================  ==================================
figure                             run 049 (commit 95e6ae1)   run 054 (commit ca78ebd)
=================================  =========================  ==================================
placement: cells                   126,386                    126,400
placement: SS WNS / TNS            -2.3 / -8.8 ps             -3.8 / -16.6 ps
placer's routing overflow          not kept                   291.0, reverted (GPL-0089)
tree: hold buffers                 not kept                   5,966
tree after repair: SS / hold       -0.5 ps; +19.4 / +8.3 ps   -7.1 ps; +13.6 / +8.5 ps
tree database: 10 um bins > 85%    3, densest 87%             9, densest 99%
first route: overflowing edges     386                        832
first route by layer               M6 301, M4 48, M2 18       M6 336, M2 151, M4 144, M3 77,
                                                              M5 63, M7 61
first route: wire length           2,360,242 um               2,428,130 um
first route: SS WNS / TNS          -354.4 ps / -511.9 ns      -373.9 ps / -1,113.1 ns
first route: FF setup, hold SS/FF  +17.5; -41.5 / -61.7 ps    +5.6; -54.3 / -75.9 ps
=================================  =========================  ==================================

The grid that gave 130 edges on run 049's tree gave 832 here, on a placement that is not run 049's. The netlist and the placement script are the same, so the grid is the input that changed; the placer's routability passes estimate congestion by routing (they print a routing overflow, GPL-0041), which would see the grid's obstructions. That reading comes from the log and is not tested. Of the 832 first-route markers, 223 lie at y = 40 to 60 um and x = 200 to 240 um, in the front end of host 5 and the west end of host 6, and 65 and 59 more at y = 40 to 60 um by hosts 2 and 3 and by host 4. On the tree database (``scripts/density_map.tcl``) the 10 um column beside host 5's page-table keep-out reads 92% and 99% at y = 32 to 52 um, against 72% and 67% in run 049; at placement it read 85% and 88%, so the tree and its hold buffers add 7 to 11 points there. The window x = 197 to 212 um, y = 22 to 52 um holds 383.7 um2 of cells on 450 um2 (run 049: 351.0), host 5's input and skid registers 81.0 um2 of it (run 049: 45.2). The front end's column beside the page table's pins was the cause of run 044's routing violations too (hosts 5, 7 and 3); which host packs it changes from placement to placement, and the flow does not yet bound it.

The markers over the tag tables (84 at zero capacity, about 20 on each table) are as in the grid trial of record 052.

The grids of record 052 were rebuilt on this run's tree database as well (``runs/052/make_trials.sh``, then ``runs/052/route_paths.tcl`` at one thread), so that the grid and the placement can be told apart:

======================================  =================  ===============  ==================
first route on run 054's tree           grid of run 049    grid C (run)     grid A (two rows
                                                                            over every macro)
======================================  =================  ===============  ==================
overflowing edges                       1,952              832              619
M6 / M4 / M2                            1,135 / 322 / 239  336 / 144 / 151  118 / 192 / 109
setup at SS, WNS / TNS                  -428.0 ps /        -373.9 ps /      -382.3 ps /
                                        -1,127.9 ns        -1,113.1 ns      -926.2 ns
======================================  =================  ===============  ==================

The capped stacks remove 57% of the overflow on this placement as on run 049's (66%), and the placement itself routes five times worse than run 049's on the old grid (1,952 against 386 edges). The trial script's figures at FF differ from the stage's on the same database (setup -49.4 ps in the trial of the old grid, +5.6 ps in the stage with grid C); that difference was not looked into.

Timing. The worst path at SS on the first route (``global_route_paths.rpt``, the stage's new path report) runs from ``lane_awake_copy[1].arbiter_host_awake_q[1]`` to ``u_host0.lane_queue[3].second_record[76]`` (-373.9 ps): from the always-on register through two buffered wires of 63.6 and 25.7 fF, the arbiter's grant logic, a third wire of 46 fF and an OR2 that drives 29 fF (175.2 ps), to enables that fan out to 20 and 41 loads. The same start register was the worst endpoint of setup repair in run 049. On the route the four lane branches arrive at a mean of 510.7 to 519.8 ps and host 6's at 506.8 ps, against 458.6 to 480.2 ps for the other host branches, so lane-launched paths into the hosts start about 40 ps late, as in run 049.

The stage was stopped, so there are no after-repair figures and no global-route database from this run.
