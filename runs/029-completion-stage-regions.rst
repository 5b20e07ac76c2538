029: completion stages held above the page-table pairs
======================================================

Run 027 found that the trunks of the completion crossbar, each lane's two offers broadcast to the completion stages of all eight hosts, ran in the band beside the middle page-table pairs, where only M6 crosses a pair. This run gave each host's completion stage (``stage_*`` and the gates that feed only it) an inclusive region in its slice directly above the pairs' keep-outs, sized at the block's mean density, on the flow of commit ead48c8 (SLVT for setup repair, clocks on M4 to M7), at eight threads::

    region stages0    918 cells   161.2 um2, y  69.92 to  78.29, room   303.8 um2

Placement and the tree were better than ever: -11.0 ps at placement (TNS -0.15 ns) and -4.0 ps after the tree's repair at SS, with hold at +9.7 and +8.7 ps. The density map gave 12 bins over 85% and 4 over 95%, up to 103%, in front of the page-table pins at y = 30 to 40 um.

Global routing was worse. Demand rose by 10% and the overflow doubled, now on M4 and M2 as well as M6::

    M2              708119        385296           54.41%             3 /  1 / 426
    M4             1162138        769218           66.19%             4 /  0 / 913
    M6             1008256        569217           56.46%             6 /  0 / 1291
    Total          6645096       3696122           55.62%            15 /  9 / 2770
    global route ss wns_ps -389.0 tns_ps -1288392.9 hold_ps -73.4

The 2,093 markers still stand around the two middle pairs, now from y = 30 um up. The stage regions form a band across the whole core at y = 70 to 78 um that the global placer keeps every other cell out of, so the output queues, which sat there, moved down beside the pairs, and the request crossbar took the completion crossbar's place in the markers: the class from queue registers to the arbiters rose from 374 to 2,246 marker-net incidences, while the completion classes stayed about where they were (1,220, 1,038 and 970 in the largest three).

The stage regions are not taken, and the stage was stopped after its first route. The conclusion is that any crossbar logic in the band beside the pairs makes wires cross a pair column, and a region above the pairs only moves other crossbar logic into that band. Run 030 lowers the pairs instead, so that the host front ends fill the band beside them.

================================  =========================  ==================
figure                            run 027 (clocks M4-M7)     run 029
================================  =========================  ==================
placement WNS                     -53.3 ps                   -11.0 ps
tree stage WNS, SS                -90.7 ps                   -4.0 ps
global route demand (tracks)      3,353,682                  3,696,122
global route overflow             990                        2,770
M6 / M4 / M2 overflow             486 / 333 / 116            1,291 / 913 / 426
congestion markers                805                        2,093
================================  =========================  ==================

Run 027's tree database had no SLVT in its repair, so the slack columns differ for that reason too.
