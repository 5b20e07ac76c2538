049: global-route stage with spread pins and macro stacks
=========================================================

``make global-route`` at commit 95e6ae1, eight threads, from the power-grid stage on (pins unchanged since commit 9ae757f): power grid with the macro stacks of commit 21bc479, scan swap, placement, stitch, tree and the global-route stage. It ran from 22:40 to 01:23 by the machine's clock: placement ended at 22:53, the tree at 23:06, and the global-route stage took 2 h 17 min, of which hold repair about 50 minutes. Figures from ``place.rpt``, ``cts.log``, ``global_route.rpt`` and the log:

================================  ============================  =======================================
figure                            runs 035, 041, 042            run 049 (commit 95e6ae1)
================================  ============================  =======================================
placement: cells, SS WNS / TNS    125,847, -79.0 ps / -0.32 ns  126,386, -2.3 ps / -8.8 ps
densest 10 um bin                 82%                           82%, none over 85%
tree, after repair SS / FF hold   -1.8 ps; +11.5 / +9.1 ps      -0.5 ps; +19.4 / +8.3 ps
first route overflow (edges)      599 (M6 258, M4 144, M2 133)  386 (M6 301, M4 48, M2 18)
SS WNS / TNS, first route         -275.7 ps / -478.8 ns         -354.4 ps / -511.9 ns
FF WNS, first route               not reported                  +17.5 ps
hold, first route (SS / FF)       -23.7 / -34.2 ps              -41.5 / -61.7 ps
repair_design                     1,888 buffers on 1,041 nets   1,964 buffers on 1,102 nets
setup endpoints to repair         6,575                         5,986
SS WNS after setup repair         -84.0 ps (1,787 left)         -137.7 ps (2,472 left)
hold endpoints to repair          1,622                         902
after repair, SS WNS / TNS        -95.6 ps / -44.5 ns           -139.9 ps / -102.1 ns
after repair, FF WNS              not reported                  +69.4 ps
after repair, hold SS / FF        +10.1 / -3.5 ps               +7.8 / -21.7 ps
final overflow (edges / markers)  592 / 412                     410 / 330
final overflow by layer           not kept                      M6 286, M4 66, M2 35, M5 13, M3 8, M7 2
wire length                       2,449,096 um                  2,412,526 um
================================  ============================  =======================================

Overflow. The spread pins (record 046) and the M6 that pdngen leaves free over the macros (record 047: M6 capacity 1,001,220 to 1,037,456) brought the first route to 386 edges, the fewest of the flow, and 410 at the end of the stage. M6 carries 70% of it. The markers lie in three bands: the lane band at y = 140 to 160 um (102 edges), the middle band at y = 80 to 100 um (71) and the top of the host band at y = 40 to 60 um (69); by x, 120 to 140 um (120) and 160 to 180 um (85), around the middle lanes' macros and the page-table pair of hosts 2 and 3. The hosts' front ends, where run 044's routing violations stood, hold few. The class is still open: detailed routing starts from a route with no overflow, and this one has 330 markers.

Timing. Setup on the first route is 79 ps worse than run 042's, and after repair 44 ps worse (-139.9 ps). The worst endpoint of setup repair is ``lane_awake_copy[1].arbiter_host_awake_q[1]``, launched on lane 1's branch. On the route, lane 1's gated branch has a mean arrival of 537.0 ps at SS against 479.9 to 507.2 ps for the other eleven gated branches (the tree balances them on estimated wires), so it stands about 30 to 57 ps late, more than run 042's 20 ps. On the first route of the pins-only tree (record 046) the worst paths ran from ``u_lane2.offer_any[3]`` to ``u_host3.stage_first``: one net of 57 fF with a 781 ps slew at its far pin before repair, and the lane 2 launch clock 82 ps after the host 3 capture clock. The paths after repair were not read, since the stage's report gives slack figures only. Hold repair stalled at -27.5 ps (TNS -327 ps) on ``u_req_arbiter1.waiting_record[66]`` for its last several hundred passes (RSZ-0064) and inserted 103 hold buffers.

Where the lane registers stand (``runs/049/lane_registers.tcl`` on the tree database). Each lane's completion backlog (396 flops) and offer registers (198 flops), which offer completions to all eight hosts, sit at an outer edge of the middle band: lanes 0 and 1 at x = 3 to 49 um, lanes 2 and 3 at x = 245 to 292 um (y = 61 to 122 um), not in the middle of the die that their eight destinations surround. The root-level gate of a lane stands at the mean of its sinks, so lane 1's gated branch spans x = 0 to 160 um (736 of its 2,013 sinks at x < 40 um, its gate at x = 68 um) and lane 2's x = 140 to 300 um. That fits both the lane-to-host offer paths as the worst setup class and lane 1's late branch on the route; it is a reading of the placement, not a tested cause. A likely reason for the place, by reasoning only: an offer bit's net reaches all eight hosts, from x = 20 to 275 um, so its bounding box spans the die's width wherever the register stands between them, and the placer's wire-length model (half-perimeter) does not pull the register toward the middle while density pushes it out. The backlog follows the offer registers that it feeds. A region for each lane's backlog and offer registers in the middle of the die is the next trial.

Static drop of this tree database, with the analysis of record 047 (``runs/047/ir.tcl``) on the flow's own grid: 1.57% on VDD (11.0 mV, lane 1's tag table) and 2.82% on VSS (19.7 mV, lane 2's tag table); the worst standard cells read 8.6 mV on VDD and 9.6 mV on VSS. This is not a sign-off figure.

The placement of this run is the new layout picture (``runs/layout.png``).
