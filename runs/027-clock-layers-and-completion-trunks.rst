027: clock layers and the completion trunks over the page-table pairs
======================================================================

The flow of commit 45a5b45 was built again from a clean build folder on a new machine, at eight threads, up to the tree. It does not repeat run 025 exactly, although commit and thread count are the same: placement ended at -53.3 ps (TNS -3.01 ns) against -17.2 ps, and the tree stage at -90.7 ps against -63.8 ps. The tree database was then routed globally twice, four threads each, side by side, by a trial script with the same steps as the global-route stage up to its first route, once with clocks on M5 to M7 as the stage had them and once on M4 to M7.

With clocks on M5 to M7, M6 was the only horizontal layer open to them. M4 has the resistance per micron of M5 (0.0203 against 0.0193 ohm/um in the platform's figures), so nothing is lost by opening it, and M6 overflow fell by more than half::

    clocks M5-M7
    M4             1162138        738127           63.51%             4 /  0 / 271
    M6             1008256        510179           50.60%             3 /  0 / 1123
    Total          6644938       3377713           50.83%            11 /  7 / 1545
    clocks M4-M7
    M4             1162138        740200           63.69%             4 /  0 / 333
    M6             1008256        505109           50.10%             3 /  0 / 486
    Total          6644938       3353682           50.47%            10 /  6 / 990

The 805 congestion markers of the second route stand almost all at x = 100 to 120 um and 160 to 200 um, y = 40 to 90 um, around the two middle page-table pairs. ``scripts/congestion_nets.tcl`` classifies each net that the router named in a marker by the registers in its fan-in and fan-out cones (through gates, not through registers). Of the 6,765 marker-net incidences of the 600 markers at x = 90 to 200 um and y = 35 to 95 um, 3,355 belong to the completion crossbar: a lane's offer register fanning out to the completion stages of several hosts, or the selection gates in front of one host's stage, which read the host's room flags and two lanes' offers::

     1038 host.front lane lane -> host.stage_
      429 lane -> host.stage_ host.stage_ host.stage_ +2
      414 lane -> host.stage_ host.stage_ host.stage_ +3
      374 host.lane_queue -> host.lane_queue req_arbiter
      371 lane -> host.stage_ host.stage_ host.stage_ +4
      308 host.front -> host.lane_queue

Every lane offers its first two completions to all eight hosts, so each offer bit is a net across the die from west to east. The completion stages had no region and sat in the band beside the pairs (y = 45 to 70 um), and the trunks of those nets ran there too, where only M6 crosses a pair. The request side (queue heads to the arbiters) comes next with about a sixth.

Two changes follow. Clocks route on M4 to M7 in the global-route and detailed-route stages, as the placement stage already had them. Each host's completion stage (``stage_*`` and the gates that only feed it) gets a region of its own in the host's slice directly above the pairs' keep-outs (y = 69.9 to 78.3 um, 161 um2 of cells each at the mean density), so the trunks run where M2, M4 and M6 are all free and only the 192 staged bits of each host go down past the pairs. Run 029 takes both.

==============================  ==============  ==============
figure                          clocks M5-M7    clocks M4-M7
==============================  ==============  ==============
M6 overflow (gcell edges)       1,123           486
M4 overflow                     271             333
total overflow                  1,545           990
congestion markers              724             805
SS WNS on global-route wires    -440.4 ps       -482.5 ps
FF hold on global-route wires   -147.0 ps       -128.4 ps
==============================  ==============  ==============

Only the first route of each ran. No repair, no incremental route and no detailed route were run on these trials.
