042: the global-route stage completes on the tree of run 041
============================================================

``make global-route`` at commit 34343a1, eight threads, on the tree database of run 041: first route (resistance-aware, ten congestion iterations), repair_design, incremental route, setup repair, hold repair, incremental route. It wrote ``11_groute.odb`` after about 1 h 36 min (09:50 to 11:26 by the machine's clock), the first time the stage has completed on the current flow. Figures from ``global_route.rpt`` and the log:

================================  ======================  ========================================
figure                            run 036 (run 035 tree)  run 042 (run 041 tree)
================================  ======================  ========================================
first route overflow (edges)      673                     599 (M6 258, M4 144, M2 133)
SS WNS / TNS, first route         -532.7 ps / -836.9 ns   -275.7 ps / -478.8 ns
hold, first route (SS / FF)       -109.0 ps at FF         -23.7 / -34.2 ps
repair_design                     2,166 buffers, 55 min   1,888 buffers on 1,041 nets, about 33 min
setup endpoints to repair         8,892                   6,575
SS WNS after setup repair         -266.5 ps               -84.0 ps (1,787 endpoints left)
hold endpoints to repair          4,362 at -135.1 ps      1,622 at -36.4 ps
hold repair                       over 79 min, stopped    about 25 min
after repair, SS WNS / TNS        no database             -95.6 ps / -44.5 ns
after repair, hold SS / FF        no database             +10.1 / -3.5 ps
final overflow (edges / markers)  737 / not reached       592 / 412
================================  ======================  ========================================

Clock arrival per branch at SS (the stage's new report), first route: host gates 505.6 to 528.8 ps, lane gates 517.1 to 540.7 ps, always-on core_clk 502.5, cfg_clk 462.1. Lane 1 is still the latest branch, about 20 ps behind the others, against about 125 ps on run 035's tree (run 039). cfg_clk now arrives about 40 to 70 ps ahead of the core_clk branches on the route; the tree balanced the two on the estimate.

Hold repair stalled for the last half of its passes at -13.2 ps on ``u_lane1.u_ownership_table.u_collar.fail`` with the TNS at -63.3 ps, then ended by itself; FF hold stands at -3.5 ps after the final incremental route.

Worst setup paths per class at SS, read by a trial script (two threads, SS corner alone, ``estimate_parasitics -global_routing`` on the saved guides, 20 worst endpoints per class)::

    offer        u_host3.stage_first[13]              -81.04   (lane offer_any to host stage_first/second)
    to_sram      1 of 20 violated                     -2.65
    from_sram    u_lane2.filled[2]                    -60.91   (replay-queue read into the lane's fill state)
    icg_enable   none violated                        +239.76
    input_port   u_host7.output_completion[25]        -121.88  (host and lane completion inputs)
    output_port  scan_out[4]                          -47.52

With the SS corner alone the trial reads -121.9 ps where the stage, with both corners loaded, read -95.6 ps; the SDC picks its port-budget reference register from the corners loaded, and sign-off reads one corner at a time, so the trial's figure is the nearer one for the port classes. The worst class is now the completion input ports of hosts 7 and 0, not the lane-to-host offer paths.
