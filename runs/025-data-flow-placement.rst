025: the data-flow placement through the tree and global route
==============================================================

The flow of commit 9304f97 from the frozen netlist of d22a8db at eight threads: front-end host regions at the mean density, the lane sides in no region (run 024), setup repair at placement, the M8 pairs laid edge to edge, and the per-layer route reductions of the physical plan. It went through scan stitching and the clock tree to global routing.

Placement repaired 222 violating endpoints and ended at -17.2 ps (TNS -0.61 ns), against -35.8 ps in run 020. The density map gives 4 bins over 85% and 2 over 95%, up to 99%, in the row at y = 30 to 40 um in front of the pins of the outer page tables. The global placer still ended its routability passes with GPL-0089 and reverted to its best iteration::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    cells 125906
    wns_ps -17.2
    tns_ps -605.1

The tree stage built 12 chains of 2,106 and 2,107 flops and moved 13 of 3,851 port registers (largest offset from the mean 33.5 ps before, about 24.7 ps after). Its setup repair could only resize (522 cells) and left -63.8 ps at SS, worse than run 015's -26.7 ps. Hold took 6,421 buffers, most of them at y = 0 to 20 um on the host port paths::

    after tree ss wns_ps -211.9 tns_ps -376581.3 hold_ps -87.2
    setup repair on 1985 violating endpoints
    after repair ss wns_ps -63.8 tns_ps -8761.2 hold_ps 17.6
    after repair ff wns_ps 157.3 tns_ps 0.0 hold_ps 9.9

Global routing at the per-layer reductions left 1,379 overflowing gcell edges after ten congestion iterations, against 9 at the placement stage::

    M2              708093        406937           57.47%             2 /  0 / 83
    M4             1162138        736338           63.36%             4 /  0 / 188
    M6             1008256        509557           50.54%             5 /  0 / 1051
    Total          6645070       3337813           50.23%            13 /  7 / 1379
    global route ss wns_ps -535.4 tns_ps -658078.0 hold_ps -102.1
    global route ff wns_ps -129.4 tns_ps -2104.3 hold_ps -83.3

Of the 583 congestion markers, 559 are horizontal, and they lie at the pin edges and over the two middle page-table pairs (x = 100 to 124 um and 172 to 192 um, y = 20 to 100 um). Over a pair the macros block M2 and M4, so only M6 runs east to west across the pair's 42 um, and that is where the M6 overflow stands. On the placed database 2,600 nets have every pin within the height of a pair and cross its column. The band beside the pairs above the host regions (y = 46 to 70 um) holds 15,252 cells, and of its 2,192 flops 1,517 belong to the hosts' lane sides, 567 to the lanes, 101 to other units and 7 to host front ends: no region kept them out of it. The placement-stage check did not show this because it routes the unbuffered scan enable and clocks and has none of the tree's or the hold repair's cells.

A shared region for the lane sides above the pairs was tried next (run 026, below).

Run 026 (trial, four threads, commit 4ed6a00 with the change) put the lane sides of all hosts into one region across the core from the pairs' keep-outs (y = 69.9 um) to 114.7 um, sized at the mean density. The lane logic, pushed out of that band, went north and into the band beside the pairs, and the paths from the lane ownership tables to their offer registers missed by 242.3 ps at placement (TNS -95.6 ns). After the tree it stood at -89.9 ps, and global routing overflowed far more, with 28% more demand::

    M4             1162138        850452           73.18%             5 /  0 / 1100
    M6             1008256        654389           64.90%             5 /  1 / 2935
    Total          6645288       4263491           64.16%            16 / 14 / 5472
    global route ss wns_ps -518.5 tns_ps -1183926.5 hold_ps -11.3

It was stopped in its repair on global-route wires and is not taken.

================================  ============  ============
figure                            run 025       run 026
================================  ============  ============
setup WNS at placement (ps)       -17.2         -242.3
setup after the tree, SS (ps)     -63.8         -89.9
global route demand (tracks)      3,337,813     4,263,491
global route overflow             1,379         5,472
global route SS WNS (ps)          -535.4        -518.5
================================  ============  ============

Repair on the global-route wires of run 025 did not finish. repair_design ran about 40 minutes on one thread (1,609 buffers on 955 nets). The incremental route after the legalization that follows it then spent 1 h 35 min on one thread in the global router's maze routing of the changed nets, which a stack sample showed::

    grt::FastRouteCore::mazeRouteMSMD
    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    grt::GlobalRouter::endIncremental(bool)

It was stopped there, so no ``11_groute.odb`` of run 025 was written, and its setup and hold repair on global-route wires never ran. With the route overflowing, every changed net is routed again through congested gcells, so the repair on global-route wires can only be afforded once the overflow is gone.
