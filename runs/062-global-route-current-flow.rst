062: global-route stage of the current flow
===========================================

Run 070 is the tree stage of commit c1f8bde on run 064's stitched database (placement of commit 8585d0f, run 049's netlist), then the global-route stage, both at eight threads with ``BARV_BUILD_DIR`` set to the trial's folder (``flow/cts.tcl``, ``flow/global_route.tcl``). The tree ended at 10:54 by the machine's clock and the stage at 12:27, so the stage took about 1 h 33 min, its first route 12 min 21 s. It is the first repaired global route since run 049.

========================================  ==========================  ==========================
figure                                    run 049 (commit 95e6ae1)    run 070 (commit c1f8bde)
========================================  ==========================  ==========================
first route: overflowing edges            386                         32
first route: SS WNS                       -354.4 ps                   -252.0 ps
after repair_design: SS WNS               not kept                    -168.5 ps (4,272 endpoints)
after setup repair: SS WNS / TNS          not kept                    -87.0 ps / -95.5 ns
                                                                      (repair's own count)
hold repair                               about 50 min, stalled at    about 25 min, 488 endpoints,
                                          -27.5 ps                    17 buffers, -3.7 ps left
end of stage: overflowing edges, markers  410, 330                    41, 25
end of stage: M4 / M6 / M5 / M2           not kept                    15 / 9 / 5 / 4
end of stage: SS setup WNS / TNS          -139.9 ps / -102.1 ns       -87.0 ps / -7.6 ns
end of stage: FF setup                    +69.4 ps                    +47.0 ps
end of stage: hold SS / FF                +7.8 / -21.7 ps             +21.4 / -3.7 ps
end of stage: branch means at SS          lane 1 30 to 57 ps late     495.5 (lane 3) to 528.4 ps
                                                                      (host 7)
========================================  ==========================  ==========================

Of the paths that the stage's report (``global_route_paths.rpt``) lists after repair at SS, 61 miss, in three classes:

- A scan link, -87.0 ps: the lockup latch of chain 2 (``scan_lockup_2``, core_clk, open on the falling edge) to ``u_cfg.write_data[5]/SI`` on cfg_clk, timed in the functional mode although ``scan_en`` is held at 0 there. No exception covers it, and none was added.
- The lane offers into host 1's completion stage, -69.0 to -38.4 ps: 55 paths from ``u_lane2.offer_any[1]`` to ``u_host1.stage_first`` and ``stage_second``.
- The hosts' completion-stage select, -64.4 ps (``u_host7.u_cpl_arbiter.prefer_upper[0]`` to ``u_host7.stage_first[83]``), and four grant returns inside a request arbiter, -45.2 to -38.4 ps (``u_req_arbiter0.waiting_valid`` to ``u_req_arbiter0.input_record``).

The hold misses left at FF are between host output queues and the request arbiters' waiting records (-3.7 and -3.4 ps). The 25 markers lie in the middle band and at the page-table pins of host 2. The overflow is 41 edges, so the detailed route was not started.
