060: host regions beside the pairs, and the strip under each pair closed
========================================================================

In runs 044, 049 and 054 one 10 um column in a front end read 85 to 99% after the tree, beside the pins of a different host's page table each time. Global placement alone (``runs/060/global_placement_only.tcl``, no timing or routability, four threads) on the scan-swapped database shows why. The placer reads a host region as one box, and each region was the whole slice from the core's south edge to the pair tops, with the host's page table inside it. Inside a region the placer counts no macro (``Fixed instances area: 0.000 um^2`` in its region report, over a region area of 2,067.4 um2 where 1,380 um2 are free), so it spread the front end over the table, and the legalizer then pushed those cells to the nearest free rows, the column beside the table's pins. ``runs/060/cells_over_macros.tcl`` counts them:

=====================================  ==================  ==========================
cells over a page table after global   region: whole       region: largest box clear
placement alone                        slice               of the keep-outs
=====================================  ==================  ==========================
host 0                                 1,137 (167.6 um2)   0
host 2                                 410 (59.4 um2)      0
host 5                                 391 (62.0 um2)      2 (0.2 um2)
host 7                                 1,097 (163.2 um2)   0
other hosts                            1 to 64             at most 5
densest 10 um bin                      97%                 67%
=====================================  ==================  ==========================

Hosts 0, 2, 5 and 7 are the hosts whose columns packed in run 054. Each region is now the largest box of its slice that no keep-out touches, the 23 um beside the pair from the south edge up (commit 91aa1e0). Regions of several boxes were tried first. The placer read only their bounding box and placed exactly as before.

That placement (the flow at eight threads, run 049's netlist) ended with no bin over 72%, but its first route overflowed 381 edges, and a fresh synthesis placed the same way overflowed 577, almost all at y = 0 to 20 um. The strip under each pair (y = 2.16 to 13.12 um, 27 um wide) now belonged to no region. It holds no host pin, and it filled with lane-side stage registers (``u_host3.stage_first``, ``stage_second``) and hold buffers: after the tree 3,436 of the 6,824 hold buffers stood below y = 14 um, 2,749 of them on host inputs (1,660 between a port and its port buffer). The page tables' keep-outs now reach down to the core edge, which closes those strips, 1,188 um2 of rows in all (commit 8585d0f). The core's mean density at the floorplan rises from 0.535 to 0.557.

=================================  ================  ================  ================  ================
figure                             regions: whole    beside the pairs  beside the pairs  beside the pairs,
                                   slice             (commit 91aa1e0)  fresh synthesis   strip closed
                                                                                         (commit 8585d0f)
=================================  ================  ================  ================  ================
placement: SS WNS / TNS (ps)       -4.6 / -19.8      -22.4 / -89.8     -1.6 / -3.6       -14.9 / -279.1
placement: densest 10 um bin       82%               72%               73%               71%
tree: hold buffers (database)      6,700             6,824             6,689             7,287
tree: densest bin, bins over 85%   86%, 3            90%, 2            86%, 2            81%, 0
first route: overflowing edges     55                381               577               43
first route: M6 / M4 / M2          not kept          112 / 147 / 72    186 / 182 / 138   12 / 10 / 6
first route: wire length (um)      2,313,920         2,214,325         2,196,774         2,196,203
first route: SS WNS (ps)           -338.4            -225.4            -291.0            -325.9
first route: FF setup, hold SS/FF  +51.9; -17.6 /    +94.9; -64.4 /    +52.3; -75.0 /    +63.0; -45.1 /
(ps)                               -61.0             -68.7             -90.2             -44.8
=================================  ================  ================  ================  ================

The four columns are runs 060, 061, 062 and 064 of the runs table, and run 063 is the blockage trial below. All four use the grid of record 059 and run 049's netlist except the third (a fresh synthesis of the same RTL). Placement ran at four threads in the first column and at eight in the others. The stitch and the tree ran at four threads in the first and third columns. The first route is ``runs/052/route_paths.tcl`` at four threads; on the second column's tree it gave the same figures as the global-route stage itself (381 edges, -225.4 ps). Placement repeated exactly between four and eight threads on the second column's inputs (127,240 cells, -22.4 ps). With the strip closed, 35 markers remain, 12 at the pins of host 4's page table and 7 at host 2's, and none at zero capacity. The wire length falls by 5% against the whole-slice regions. The hold repair printed 4,624 inserted buffers for the last column (RSZ-0032), but its tree database holds 7,287 instances named ``hold``, so the closed strips do not reduce hold buffering. The table gives the database counts. Why the printed count falls short of the database's was not looked into. A second placement under the same floorplan, the fresh synthesis of CI run 065 on a clean clone of commit 8585d0f (stitch, tree and first route at four threads, run 067), gives the same picture: 71% in the densest bin after placement, 85% after the tree, 48 overflowing edges in the first route (M4 12, M5 12, M6 9, M2 3), 35 markers with none at zero capacity, 10 of them at host 2's page-table pins and 11 at host 4's. Its tree holds 7,015 hold buffers, although the repair printed 623.

Partial placement blockages were tried first to bound the density of the front ends (``runs/060/make_blockage_trials.sh``, on the flow of commit e079d9c, four threads). Global placement counts the blocked share of every partial blockage in every region, wherever the blockage lies: a single blockage at 40% over host 5's column added 318.6 um2 of fixed area to host 0's region too. With one blockage at 85% over each region, every region read 2,484.5 um2 of fixed area on 2,067.4 um2 (utilization -170.7%), and the overflow of the regions rose to 5.2 by iteration 310, so the run was stopped. A 15 um column at 75% beside each page table stopped at once (GPL-0301, utilization 203.0%). Neither is taken.
