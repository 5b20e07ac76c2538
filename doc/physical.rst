Arouca-BARV physical plan
=========================

The block is one flat ASAP7 level cut into the slices of its data flow. Eight host slices stand side by side along the south edge, with the host ports below them and the page tables between each pair of hosts. Four lane slices stand along the north edge, with the lane ports above them and each lane's replay queue and ownership table back to back. The middle band between them holds the crossbar arbiters, the tag tables under their lanes, and the sequencer, configuration and BIST logic near the east edge, where the AXI4-Lite, clock, reset and test pins enter.

Every figure below is derived from the synthesized netlist by the flow scripts, which find the macros, ports and units by query. The figures quoted are those of runs 006 and 008 (``FILTER_DEPTH`` = 16). Timing figures that include an SRAM path rest on the typical-only macro views and are estimates.

Outline
-------

The core area is the synthesized standard-cell area plus the macro area, divided by the starting utilization of 0.53, on a rectangle of 1.6:1 with the long edges south and north. The height is rounded up to a whole number of 2.16 um steps, because eight rows (0.27 um) and 45 horizontal M4 tracks (0.048 um) meet again at 2.16 um, and the macros stand on that step so that their M4 pins lie on track. The width is then 1.6 times the height, rounded to the 0.054 um site.

===========================  ==================  =======================================================
quantity                     value               derivation
===========================  ==================  =======================================================
standard-cell area           16,355.9 um2        synthesized netlist of the frozen RTL (114,306 cells),
                                                 before scan
macro area                   11,374.2 um2        12 x 8.36 x 42.0 + 4 x 33.25 x 46.8 + 4 x 8.36 x 28.0
core area by the rule        52,321 um2          (16,355.9 + 11,374.2) / 0.53
core height                  181.44 um           sqrt(52,321 / 1.6) = 180.83, rounded up to 84 x 2.16
core width                   290.358 um          1.6 x 181.44 = 290.304, 5,376 sites; the
                                                 script's rounding up gives 5,377
utilization                  52.6%               cells and macros over the core, at the floorplan
core margin                  2.16 um             die to core on every side, eight rows
die                          294.678 x 185.76    core plus margins, 54,740 um2
===========================  ==================  =======================================================

The outline follows the netlist until RTL freeze and is frozen there. The RTL is frozen at commit d22a8db, and the table gives the outline of its netlist. Scan flops (SDFHx1 is 25% wider than DFFHQNx1), timing repair and the clock tree raise the utilization after the floorplan. The floorplan check holds the placed design under 65%, above which legalization starts to cost slack.

Slices and macros
-----------------

A host slice is one eighth of the core width (35.42 um) and a lane slice one quarter (70.85 um). The macros stand at fixed places computed from the core box. Every kit macro has all of its signal pins on its west edge on M4, so the orientation turns the pin edge towards the logic that uses it.

============================  =====  ======  ===============================================================
macro                         count  orient  place
============================  =====  ======  ===============================================================
page table, host 2j           4      R0      west half of the pair on the boundary of hosts 2j and 2j+1,
                                             pins facing west into host 2j
page table, host 2j+1         4      MY      east half of the same pair, pins facing east into host 2j+1
replay queue, lanes 0 and 1   2      R0      west part of the lane pair under the north port band, pins
                                             facing west
ownership table, lanes 0, 1   2      MY      against the replay queue's back, pins facing east
ownership table, lanes 2, 3   2      R0      west part of the lane pair, pins facing west
replay queue, lanes 2 and 3   2      MY      against the ownership table's back, pins facing east
tag table, lanes 0 and 1      2      R0      middle band, 2 um inside the east end of the lane slice,
                                             pins facing west into the lane
tag table, lanes 2 and 3      2      MY      middle band, 2 um inside the west end of the lane slice,
                                             pins facing east into the lane
============================  =====  ======  ===============================================================

The lane macros of the east half mirror those of the west half. Both replay queues at the ends face the die edges, where their collars and queue logic have the channel to themselves, and the two ownership tables in the middle face the centre lines of their own lanes. With every pair in the same order, the ownership table of lane 3 faced the die edge while its logic stood near the lane's centre (run 002), and with every tag table at R0 the tag table of lane 3 faced away from its logic, which follows the replay queue towards the edge (run 004).

The tag tables stand at the ends of their lane slices nearer the die centre, so those of lanes 1 and 2 are back to back at the centre. Standing under the lane pairs, above the page-table pairs, they closed two columns of the middle band to east-west wires, and global routing overflowed there (run 006). At the slice ends the columns above and below them are free of macros (run 008).

The page-table pairs stand on the port band, their keep-outs just clear of it, so that the host front ends stand beside them and the crossbars get the whole height above them. Over a pair the macros leave only M6 to run east to west, and with the pairs raised to 22 um the crossbar logic that the placer set beside them made global routing overflow M6 there (runs 025 and 027). No host pin stands under a pair (see Pins), because with pins under the pairs, the 8 um channel below them overflowed at global route in 817 of 822 marked gcells (run 012).

The keep-out around a macro is 5 um on its pin edge and 2 um on the blank edges, and a page table's keep-out reaches down to the core edge. The pin edge is the dense one (the 64x256 has 521 signal pins on 46.8 um), and the platform's default of 10 um would leave no room for logic in a host slice. The rows are cut around each keep-out by the macro script itself, since an instance halo in the database is symmetric in each direction, and the global placer diverges (GPL-0305) when it sees halos. The strip under a pair holds no host pin. Left open, it filled with hold buffers and lane-side stage registers once the host regions stood beside the pairs, and the port band overflowed in the first route (381 and 577 edges on two placements, record 060).

======================================  ========  ============================================================
dimension                               value     derivation
======================================  ========  ============================================================
south port band                         10 um     host port registers, beside the page-table pairs
page-table pair base (y)                15.12 um  core bottom (2.16) + port band (10) + keep-out (2), rounded up to
                                                  the 2.16 um step
page-table pair width                   16.73 um  2 x 8.36, plus one site-grid step between the backs
logic between two pairs                 44.1 um   2 x 35.42 - 16.73 - 2 x 5 (pin keep-outs)
north port band                         11.5 um   core top (183.60) minus the replay-queue top (172.08)
lane pair width                         41.62 um  33.25 + 8.36, centred in the lane slice
logic between two lane pairs            19.2 um   70.85 - 41.62 - 2 x 5
logic between a lane pair and the edge  9.6 um    (70.85 - 41.62) / 2 - 5, at the west and east ends
middle band                             64.2 um   page-table top + 2 (59.12) to replay-queue bottom - 2 (123.28)
tag table in the middle band            28.0 um   y = 84.24, centred between y = 75.16 (the band's floor of 73 um + 2)
                                                  and the lane pairs
======================================  ========  ============================================================

Host regions
------------

Without guidance the crossbar draws every host's logic towards the die centre, up to 110 um from its page table and its ports (run 001). Each host's front end therefore has an inclusive placement region beside its page-table pair, from the core's south edge up to at least the top of the pairs' keep-outs, so that it has the whole pin edge of its page table and no crossbar logic stands beside a pair. The region is the largest box of the host's slice that no keep-out touches (about 23 x 57 um). The global placer reads a region as one box, and inside a region it counts no macro. With the whole slice as the region it placed up to 168 um2 of a front end over its own page table, and the legalizer pushed those cells into the column beside the table's pins, which read 85 to 99% after the tree in runs 044, 049 and 054 (record 060). A region of several boxes is read as their bounding box. Partial placement blockages cannot bound the density inside a region either, since the global placer counts every partial blockage in every region. The front end is every register whose name starts with ``u_host`` and the host's number, except the output queues (``lane_queue``), the completion stage (``stage_first``, ``stage_second``, ``stage_count``) and the registered takes (``lane_takes``), together with every gate whose fanout reaches only those registers. A gate that reaches both the front end and the lane side of one host stays with the front end.

The lane side of each host belongs to no region, so the placer sets it between R2 and the lane arbiters, mostly in the middle band. Each host then sends only R2's record (116 bits) up out of the south band and takes 192 bits of staged completions down, where the 464 bits of queue heads and the 768 bits of lane offers of each host left the south band before. Regions of their own for the lane side, one per host in the middle band above its slice, held a host's queues up to 180 um from the arbiter of the far lane, and placement missed by 179.3 ps (run 023).

The global placer sees every region as blocked for the cells outside it, so a region that is too large starves the rest of the core. The macro script therefore sizes each region at the block's mean density: all standard cells, with every flop counted as the SDFHx1 that replaces it, over the core area outside the macros' keep-outs. A region grows from the south edge one row at a time until its room outside the keep-outs, at that density, holds its members, and then up to the pair tops if it ends below them. With the pairs on the port band every region ends at or just above the pair tops (y = 59.12 to 59.94 um), at a density near 0.49. Sized at the mean density alone they ended 5 to 10 um lower, and the front ends packed beside the pairs overflowed global routing there (run 030). The regions guide global placement only. The legalizer fails on them (DPL-0036), so they are removed before it.

=====================================  ==============  ==========================================================
quantity (run 035, frozen netlist)     value           derivation
=====================================  ==============  ==========================================================
cells with scan flops                  18,198.9 um2    every flop at the SDFHx1 area (0.3645 um2)
mean density                           0.557           over the core outside the keep-outs (0.535 before the
                                                       strips under the pairs were closed)
front end of a host                    about 643 um2   about 4,075 cells, flops and their private gates
lane side of a host                    about 737 um2   about 4,210 cells, in no region
region of a host                       about 23 x 57   beside the pair, from the south edge to the pair tops,
                                                       1,305 to 1,325 um2
cells outside the regions              13,050 um2      the rest of the core, at about 0.57
=====================================  ==============  ==========================================================

Port buffers and the repair of the placement stage come on top of the floorplan's count. Before the split, the host regions reached 73 um and held about 7,400 cells each, at 52% as the placer read them, and their members filled 68% of the free area (run 015).

Congestion
----------

The global router takes one capacity reduction per layer from the placement stage to the routing stage. ASAP7's M2 runs east to west with seven tracks per 0.27 um row, one of which the rail covers, and every cell pin on M1 is reached from M2, so half of M2 is kept for pin access (0.50). M3 carries the stubs that climb from M2 out of the rows (0.35). M4 takes the remaining local wires and the macros' pin escapes (0.20), and M5 to M7 keep a margin of 0.15 for the detailed router's via spacing. The rails and straps are obstructions that the router subtracts itself, so the derated capacities are 48% of M2, 62% of M3, 75% of M4 and 77 to 83% of M5 to M7. Earlier runs judged placement at a flat 0.25 and global routing at 0.10, and the detailed router then found a far larger shortage on M2 to M4 than global routing had shown (run 015).

The crossbars make the block east-west heavy. With the tag tables at the slice ends (run 008) and the pairs raised (run 015), 1,417 gcell tracks overflowed at placement at a flat 0.25. With the front-end regions of run 024 the placement overflows 9 gcell tracks at the per-layer reductions, and the total demand falls from 3.75 to 3.05 million tracks. That figure includes the unbuffered scan enable (50,565 pins) and the host and lane clocks, which the later stages buffer, and has none of the tree's or the hold repair's cells, so it understates the route of the tree database.

On the tree database of run 025 global routing overflows 1,379 gcell edges, 1,051 of them on M6, over and beside the two middle page-table pairs. Over a pair the macros block M2 and M4, so across the pair's 42 um height only M6 runs east to west, and the band beside the pairs above the host regions (y = 46 to 70 um) holds lane sides and lane logic whose wires cross the pair columns there. Keeping every lane side in one region above the pairs moved the lane logic into that band instead and overflowed 5,472 edges (run 026). The crossing beside the pairs is open.

On the tree database of run 027 two causes were separated. The global-route stage held clocks to M5 to M7, so M6 was their only horizontal layer; with M4 opened to them, as at placement, M6 overflow fell from 1,123 to 486 edges. Of the nets in the remaining markers around the middle pairs, about half belong to the completion crossbar: every lane offers its first two completions to all eight hosts, so each offer bit crosses the die from west to east, and the trunks followed the completion stages into the band beside the pairs (``scripts/congestion_nets.tcl`` classifies the nets of a congestion report by the registers they connect). A region for the completion stages above the pairs only moved the output queues into that band and doubled the overflow (run 029). Lowering the pairs to the port band, with the host pins out of the pair columns, cleared the middle band but packed the front ends beside the pairs (run 030), and front-end regions up to the pair tops brought the overflow back to 824 edges, now inside the front ends of hosts 5 and 7 and along the north port band (run 031).

The overflow left inside the front ends of hosts 5 and 7 came from the pins (record 046). The pin placer packed each host's pins from the west end of its region in name order, so hosts 4 to 7 filled 19.1 of their 24.5 um, the completion buses stood beside the page table, and each front end leaned against the table's keep-out with an empty strip at the far end. With each host's pins spread in bit order over its whole span, the first route on the same grid fell from 1,326 overflowing edges to 451, and host 7's columns from 362 edges to 6. The macro stacks of the power grid then left M6 free over the macros (M6 capacity up by 3.6%), and the first route of run 049 overflows 386 edges (M6 301, M4 48, M2 18), 410 at the end of the stage with 330 markers: in the lane band at y = 140 to 160 um, in the middle band at y = 80 to 100 um and at the top of the host band around the page-table pair of hosts 2 and 3. That is still overflow, so the class is open.

Most of that M6 overflow stood under the M8 straps, whose stacks down to M5 closed M6 at every crossing (see "Power grid"). With the stacks capped, run 049's tree database routes with 130 edges (record 052). The same flow then placed the netlist anew and its first route overflowed 832 edges, 223 of them in host 5's front end, whose column beside the page-table keep-out reached 99% after the tree (run 054). That column held the cells that global placement had set over the page table (see "Host regions"). With the regions beside the pairs and the strips under the pairs closed, the first route overflows 43 edges (M6 12, M4 10, M2 6), 19 of its 35 markers at the pins of the page tables of hosts 2 and 4 and none at zero capacity (record 060). That is one placement; the class stays open until a route ends with none.

Placement density
-----------------

``scripts/density_map.tcl`` prints the standard-cell area per 10 um bin over the bin's area outside the macros. The placer's target is 70%. In run 015, 31 of 500 bins ended over 85% and 15 over 95%, up to 101%, in columns in front of the page-table pins at y = 30 to 60 um, while the band from 80 to 90 um stood 10 to 25% full. The placer stopped at an overflow of 0.19 with the host regions 18 to 22% over target, and the router's markers and the DRC cluster of sign-off run 016 lay in the densest columns. Raising the regions to 88 um, turning the revert off, dropping the kept buffers and capping strips in front of the pins at 60% each made the placement diverge or lose slack (runs 017 to 021).

With the front-end regions of run 024, 6 bins end over 85% and 4 over 95%, up to 100%, all in the row at y = 30 to 40 um in front of the pins of the outer page tables (hosts 0, 1, 6 and 7). The middle band from 70 to 110 um stands 50 to 70% full with the lane sides. The placer still ends its routability passes at GPL-0089 and reverts, so the aim of no bin over 85% is not met.

The front ends packed against their page tables' pins and the port band, up to 98% in a bin (run 031). The legalizer now keeps one site free on each side of every front-end cell, so it spreads each front end over its region, which the global placer leaves half empty. Run 035 ends with no bin over 85% and its densest at 82%, which meets the aim. With the regions beside the pairs, placement ends at 71% in the densest bin and the tree database at 81%, with no bin over 85% (record 060). The global placer does not read this padding; padding every cell there lengthened the wires and doubled the global-route overflow (run 034).

Pins
----

Host ports go on the south edge and lane ports on the north edge, on the vertical layers M5 and M7. A host owns an equal share of the bits of every ``host_`` bus (bits 128h to 128h+127 of ``host_req_data``, 96h to 96h+95 of ``host_cpl_data``, bit h of the valid and ready buses), and its 228 pins are held to the widest part of its own slice outside the column of the page-table pair and its pin keep-outs (about 23 um), so the hosts follow each other from west to east and no pin has to leave under a pair. Within that span the pins go in bit order, spread over eight equal parts, since the pin placer packs a region's pins from its west end in name order: hosts 4 to 7 filled only 19.1 of their 24.5 um, and each front end leaned against its page table's keep-out with an empty strip at the far end (run 045: 105 to 111% in the 2.5 um column beside host 5's keep-out, under 12% from x = 215 to 221 um). The request buses come nearest the host's page table, whose address they carry, and the completion buses at the far end. Lanes are held to their slices in the same way. The AXI4-Lite, test, clock and reset pins go on the east edge on M4 and M6, with the clocks and resets within 4 um of mid-height, level with the clock root. The other east pins are held between the keep-outs of the page tables and of the lane macros (y = 59.12 to 123.28 um), next to the cfg block, the sequencer and the BIST sequencing that they serve.

Each pin takes two tracks of its layer, so an edge offers 1 / (2 x 0.048) + 1 / (2 x 0.064) = 18.2 pin slots per micron.

===========  =====  ================  =====================  =======
edge         pins   pins per slice    slots per slice        use
===========  =====  ================  =====================  =======
south        1,824  228 (host)        417 (22.9 um)          55%
north        912    228 (lane)        1,291 (70.85 um)       18%
east         154    none              about 1,170 (64.2 um)  13%
===========  =====  ================  =====================  =======

The pin script stops before placing pins if any slice holds more pins than its slots, counted on the part of the slice that its pins may use.

Power grid
----------

The grid follows the layer plan of the architecture. The block's supply pins are its M9 straps.

=====  ==================  ===========  ===========  =============================================
layer  use                 width (um)   pitch (um)   connection
=====  ==================  ===========  ===========  =============================================
M1     rails on the rows   0.018        0.54         to M2
M2     rails on the rows   0.018        0.54         to M5
M5     lower straps        0.12         2.7          to M6, and to M8 through stacked V5 to V7
                                                     of four rows of cuts
M6     lower straps        0.288        5.4          to M5
M7     via stacks only     none         none         part of the M5 to M8 stacks
M8     upper mesh          1.6          10.8-16.2    to M9 (cut pitch 0.114)
M9     upper mesh, pins    1.6          20.0         block supply pins
M5     macro straps        0.12         2.16, 1.08   over the M4 supply pins of every macro, to M6
                                                     and to each M8 strap that crosses the macro,
                                                     through four rows of cuts over the SRAMs and
                                                     eight over the tag tables, whose straps stand
                                                     at the smaller pitch
=====  ==================  ===========  ===========  =============================================

M6 and M8 both run east to west and never cross, so the upper mesh is reached from the M5 straps through stacks on M6 and M7. The macros cut the core M5 straps, so the strip above the lane pairs (y = 174 to 183.6 um) and the port band below the page tables reach M8 only through straps of their own. The fourteen M8 pairs are therefore spread from about 2 um inside the south core edge to about 5 um inside the north one, each moved to the nearest place where its straps stand clear of the other rail's M6 straps (10.8 to 16.2 um apart). Two pairs must stand at least two such slots (10.8 um) apart, since pdngen leaves out the VSS strap of a pair one slot above another, and the pdn stage stops with an error otherwise. With a 20 um pitch counted from the south edge the north strip had a VDD strap but no VSS strap, and sign-off run 016 read its peak VSS drop there (111 mV at x = 161.6 um, y = 182 um). Signals keep every M7 track. Each macro has its own M5 straps at 2.16 um across its horizontal M4 supply pins, joined to the core M6. On the trial route of run 044, with the pairs 19.18 um apart, only 5 of the 10 VDD M8 straps and 6 of the 10 VSS straps had via stacks down to M5: a stack lands an M6 pad as tall as the M8 strap, and pdngen leaves out every stack whose pad would cross an M6 strap of the other rail. The north strip's VDD strap was one, and sign-off read 6.97% on VDD there. Placed clear of the other rail's M6 (the VSS strap's lower edge 5.865 um plus a multiple of 5.4 um over the die's edge, 0.85 um from the nearest M6 strap of the other rail on either side), every strap gets its stacks (commit 1a510e2, pdn stage alone). Each newly joined strap takes about 25 M6 tracks along its length at the M5 crossings.

The drop of the new grid was then measured outside sign-off (record 047), with the flow's own static analysis on the tree database: the typical corner, an activity of 0.1 on every net, the specification's macro powers, and the M9 straps as ideal supplies. The old pairs gave 7.69% on VDD and 11.00% on VSS; the pairs clear of M6 gave 6.31% and 6.27%, with the worst nodes of both rails at the tag tables of lanes 1 and 2 (44 mV) and no cell above 23 mV. A macro's current then left its M5 straps along M6 to the core M5 straps beyond its halo, and those two tables stand 4 um apart with no core strap between them. The macro straps now also stack up to every M8 strap that crosses the macro (the macros obstruct M1 to M4 only), which gave 1.89% on VDD (13.2 mV, cells in the north strip) and 2.82% on VSS (19.7 mV, lane 2's tag table) on the same database. That is under the 3% of sign-off but above the block's share of 1.5% below, whose uniform estimate left out the macros' current; sign-off has not measured it.

A full stack fills the crossing with 24 rows of cuts, so its M6 and M7 pads are as tall as the M8 strap (1.6 um). Along each M8 strap such pads stood every 2.7 um in the core and every 1.1 um over a macro, and every M6 track under the strap was closed there. M6 is the only horizontal layer over the macros, which obstruct M1 to M4, and it carried 301 of the 386 overflowing edges of run 049's first route, many of them edges of zero capacity over the lane macros (record 052). The core's stacks now have four rows of cuts and the SRAMs' two, which leave pads that close one to three tracks. The tag tables keep their full stacks: with two rows they read 5.83% on VSS in the flow's own analysis, and with eight 3.73% (record 058), since a tag table has only four VSS stacks. On run 049's tree database rebuilt with this grid, the first route overflows 130 edges (M6 83, all 42 edges of zero capacity over the tag tables) against 386, and the own analysis reads 2.19% on VDD (at the 256x32 SRAMs) and 2.80% on VSS (at the tag tables).

The tag tables had four VSS stacks because of where the M8 pairs fall. Over the core the tables span y = 82.08 to 110.08 um, pair 5 crosses them with both straps, and pair 4 reached them with its VDD strap alone. A pair with one strap over the tag tables now moves one 5.4 um slot towards them, so pair 4 stands at 84.705 um (its VSS strap's lower edge over the core), 27.0 um above pair 3 and 10.8 um below pair 5, and each tag table has eight stacks on each rail. Their stacks then take four rows of cuts like the core's. On CI run 055's tree database the first route overflows 55 edges against 115, with no edge of zero capacity over the tag tables, and the own analysis reads 2.19% on VDD and 2.22% on VSS (lane 2's tag table, 15.5 mV), against 2.80% on VSS with full stacks and four VSS stacks (record 059). 

The block's share of 1.5% (10.5 mV) needs more than that grid gave. On the tree database of run 073 (162 mW in the flow's own analysis) it read 13.0 mV on VDD at the cells of the north strip, 15.3 mV at lane 3's ownership table and 15.5 mV on VSS at lane 2's tag table, and every SRAM stood near 15 mV (record 063). Three causes were found. Each macro's stacks had two rows of cuts, so its current met a few cuts at every M8 crossing; with four rows the SRAMs read 10.7 mV. The core's rails ran up to 2.7 um from a strap to a via, which the clusters of clock buffers in the north strip and above the tag tables load most. And the tag tables, which sit in the crossbar, were fed by four straps per rail. The grid now has fourteen pairs, core M5 straps at 2.7 um, four rows over the SRAMs, and over the tag tables eight rows and straps at 1.08 um. The core straps stop 1.8 um above and below the macros, since at 2 um pdngen removed every M2-to-M5 via of the first VDD rail above the lane macros (PDN-0195) and that row drew its current along the rail. On the tree database of run 078 the flow's own analysis (162 mW) reads 8.9 mV on VDD (1.27%, lane 1's tag table) and 9.4 mV on VSS (1.34%, lane 2's tag table), against 10.6 mV on VDD in the first row above the lane macros with the 2 um halo (run 077). Sign-off's ir group, at the workload's 171.2 mW on the routed trial database of run 079, reads 8.15 mV on VDD (1.16%) and 8.6 mV on VSS (1.23%) at the same two tag tables (record 065). The grid costs routing: on run 073's tree its first route overflows 60 edges against 45 with the old grid, with 1.4% more wire (run 075). Since commit d9f6419 the M5-to-M8 stacks take a cut pitch of 78 nm, since the default 66 nm put V6 cuts 34 nm apart against the deck's 45 nm (sign-off run 093, record 068). The V6 arrays then hold one column of cuts in place of two, so every stack has half its V6 cuts; the drop figures above are from before that change, and the drop with it has not been read.

The static drop is estimated per layer from a uniform load, with the kit's layer resistances. The load taken is 100 mW of cells and macros in the core (2.0 W/mm2, 2.8 A/mm2 at 0.7 V), which is above the macros' 26.8 mW of the specification plus a standard-cell estimate. A strap that carries the current of its own band and is fed at both ends every L drops i L^2 r / 8.

======================  ============================  ==========  ========
stage                   feed spacing and resistance   drop (mV)   share
======================  ============================  ==========  ========
M1 and M2 rails         5.4 um, 28 ohm/um (parallel)  0.2         0.03%
M5 straps               20 um, 4 ohm/um               4.1         0.6%
M8 mesh                 20 um, 0.21 ohm/um            0.8         0.1%
vias and stacks         none                          under 1     0.1%
total per rail                                        about 6     0.9%
======================  ============================  ==========  ========

The drops of the block and of the switch's grid above its M9 straps add, so the 3% limit is shared out between them. The block keeps 1.5% per rail (10.5 mV at 0.7 V): the uniform estimate of 0.9% and 0.6% for its uneven load, since the lane macros and the crossbar draw more than the mean. The switch's grid, from its bumps to the block's M9 straps, gets the other 1.5%. Sign-off measures the block's own drop with the M9 straps as ideal supplies, at the specification's macro powers and the workload's cell power, and judges it against the block's share of 1.5% per rail.

Clocking and constraints
------------------------

``constraints/barv.sdc`` serves all three modes. The mode is taken from ``SIGNOFF_MODE``, or from the Tcl variable ``sdc_mode``, and is ``func`` by default. The SDC is in ps and fF.

=========  ========  =========  =========  =========
clock      port      func       mbist      shift
=========  ========  =========  =========  =========
core_clk   core_clk  943.4 ps   943.4 ps   10,000 ps
cfg_clk    cfg_clk   1886.8 ps  1886.8 ps  10,000 ps
=========  ========  =========  =========  =========

Both clocks rise at 0 and are timed as one synchronous family, so paths between them are ordinary single-cycle paths and there are no clock groups. Setup uncertainty is 28 ps and hold uncertainty 8 ps. Cells and nets carry derates of 0.95 (early) and 1.05 (late), and the three macro views 0.90 and 1.10 on their cell delays, since they are typical only. Until the clock tree exists the clocks are ideal. After the tree the SDC is sourced again with ``clock_tree_built`` set to 1, which propagates the clocks and measures every port budget from the mean clock arrival at the registers (``at_mean_arrival``).

=========  ================================================  ================================
mode       case analysis                                     reason
=========  ================================================  ================================
func       test_mode 0, scan_en 0, mbist_mode 0              every test control inactive
mbist      mbist_mode 1, test_mode 0, scan_en 0              collars on the BIST inputs
shift      test_mode 1, scan_en 1                            gates open, scan inputs selected
=========  ================================================  ================================

=========================  ========  ============  =========  ====================================
ports                      clock     delay (ps)    load (fF)  inside budget at 943.4 ps
=========================  ========  ============  =========  ====================================
host_*                     core_clk  470           4          943.4 - 470 - 28 = 445 ps
lane_*                     core_clk  375           2          943.4 - 375 - 28 = 540 ps
axi_*                      cfg_clk   850           2          1886.8 - 850 - 28 = 1009 ps
scan_in, scan_out          core_clk  half period   2          half the period less 28 ps
mbist_start, done, fail    core_clk  half period   2          half the period less 28 ps
core_rst_n, cfg_rst_n      own       max 943.4     none       bound to the synchronizer clears
=========================  ========  ============  =========  ====================================

Every input, the clocks included, is driven by BUFx4_ASAP7_75t_L and every minimum delay is 0. The specification gives the test pins no budget, so the switch's test access logic is given half of the core_clk cycle on either side of them in every mode (``mbist_mode`` too in ``shift``, where no case analysis holds it). The sign-off configuration states the same budgets for the test pins and for the shift mode. The resets are asynchronous at the pin and enter two-flop synchronizers. They carry an input delay of 0 against their own clock, a maximum delay of one core_clk period that ignores clock latency, and no hold check. No exception touches an SRAM pin.

The clock tree itself (root at the die centre fed from the east pin, twelve root gates at the heads of their slices, the always-on branch and the early SRAM clock) is built in the clock-tree stage. The tree stage balances it on estimated wires. On the first global route the always-on branch's registers arrive 43.6 ps after the gated registers' mean (run 099); the global-route stage reports both means, and a balance there is not yet made (record 069). The ECO stage balances it again on the routed database's extracted wires, ahead of its timing repair (``flow/port_clock.tcl``): a gate's branch whose registers lie more than 12 ps from their clock's mean on average loses or gains buffers of the delay chain ahead of its gate, and a port register still more than 30 ps from the mean moves behind balance buffers or onto a tap of an upper net of its own gated subtree, so that port registers stay within the specification's 5% of the period (47.2 ps).

Flow
----

Each stage is one script that reads the previous stage's database and writes its own under ``build/barv``. A stage runs again only when the content of one of its inputs changes: every input has a hash file under ``build/barv/hash`` that is rewritten only when its hash differs, and make compares those.

=================  ========================  ==========================  =========================================
make target        script                    writes                      content
=================  ========================  ==========================  =========================================
synth              flow/synth.tcl            synth.v, synth_stat.txt     Yosys, per-module counts, flat LVT map
floorplan          flow/floorplan.tcl        1_floorplan.odb             outline by the rule, tracks
                   flow/macros.tcl           2_macros.odb, macros.rpt    20 macros by query, keep-outs and cut
                                                                         rows, host regions
                   flow/pins.tcl             3_pins.odb, pins.rpt        pin slices and track budget
                   flow/tap.tcl              4_tap.odb                   taps every 25 um, end caps
                   flow/pdn.tcl              5_pdn.odb                   grid to M9
place              flow/scan_swap.tcl        6_scan.odb                  plain flops to SDFHx1
                   flow/place.tcl            7_place.odb, place.rpt,     timing-driven global placement at SS,
                                             place_timing.rpt            repair, detailed placement
groute             flow/groute.tcl           8_groute.odb,               global route on M2 to M7, congestion at
                                             groute_macro_edges.rpt      the macro pin edges
layout-image       flow/layout_image.tcl     layout.png                  picture of the placed design (KLayout)
check-floorplan    scripts/check_floorplan   one line per check          utilization, macros, keep-outs, pin
                                                                         sides, orientation, scan, layers,
                                                                         supplies
=================  ========================  ==========================  =========================================

``flow-ci`` runs the stages through placement and the floorplan check. ``check-floorplan-fault`` damages a copy of the placed design (``tests/cases/bad_floorplan``) and requires the keep-out, pin-side and orientation checks to pass on the design and fail on the copy. A stage that reads the SDC fails on any object that the SDC names and the netlist lacks.

Synthesis reads the RTL of ``design.json``, maps hierarchically first to print the cell and flop count of every module, and then flattens and maps to the LVT cells of the SS corner, with the clock period as the ABC delay target. DFFHQx4 is not used, because it has no scan twin, and plain flops map to DFFHQNx1 alone, so that the scan swap finds one master. Flops are named after the wire they drive while the hierarchy still stands, so that each keeps its unit's path, which serves equivalence and the host regions. The swap replaces every DFFHQN flop by SDFHx1 under the same name. The synchronizer flops (DFFASRHQNx1) stay, because no scan flop has an asynchronous reset. Until the chains are stitched, SE and SI of every scan flop sit on ``scan_en``, which every functional mode holds at 0. The net is marked as a scan net so that the global placer leaves it out.

Placement uses the SS corner with ideal clocks and the clock gates in place. Synthesis maps to LVT alone. Every later stage loads the SLVT views as well but keeps them on the don't-use list except during setup repair, so the tree, slew and load repair and hold buffers stay LVT, and setup repair may swap a cell to SLVT or use an SLVT buffer. The specification caps SLVT at 28% of the cells. On run 028 the tree stage used 191 SLVT cells of 140,414 and closed setup from -90.7 to -2.1 ps.
