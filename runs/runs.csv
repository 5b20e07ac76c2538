run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
001,2026-12-22,feeaf0e+,place,-452.4,-3186598,,,,18961.6,first full RTL; 114799 cells synthesized; host logic pulled to the die centre; global route stopped unfinished
101,2026-12-22,312f5c0+,scan,,,,,,,trial netlist of the floorplan flow; 16430 scan flops in 12 chains of 1369 and 1370; scan_en buffered once case analysis is off the test pins
102,2026-12-22,312f5c0+,cts,-98.1,-882.2,-41.0,,,,trial netlist; SRAM pins on own buffers; leaf balance 89 to 47 ps spread; 7560 hold buffers in one pass; a second pass reached -3.4 ps
002,2026-12-22,feeaf0e+,place,-500.1,-3839766,,,,19212.5,host regions for global placement; every page table faces its host; lane 3 ownership table faces away; regions dropped before legalization
003,2026-12-22,64b5c05+,global placement,,,,,,,host regions to 85 um; lane pairs mirrored; placer diverged with the cells outside the regions at 83%; stopped
004,2026-12-22,64b5c05+,place,-405.7,-1119714,,,,18758.0,flops kept in their host regions; regions to 73 um; density 0.70; only the tag table of lane 3 faces away
103,2026-12-22,312f5c0+,cts,-511.3,-4028448.5,9.7,,,,first full RTL; setup repair left out above 2000 violating endpoints; 17817 hold buffers mostly on scan links; test port register 56.3 ps off the mean
005,2026-12-22,6257dad+,place,-132.0,-61194,,,,18580.4,tag tables of the east half mirrored; every floorplan check passes; 759 endpoints fail on cross-lane completion logic
104,2026-12-22,6257dad,cts,-181.0,-184304.3,9.2,,,,second RTL; chains reordered on the tree (22895 to 3214 links between leaves); 7236 hold buffers; port registers within 34.3 ps; setup repair left out at 3576 endpoints
006,2026-12-22,6257dad+,groute,-677.3,-2522749,,5974,,17754.2,new RTL (106704 cells); placement met the clock with ideal clocks; global route overflows on M2 M4 M6 around the tag tables of lanes 1 and 2
105,2026-12-22,6257dad,cts,,,,,,,idle ratio 2.53% (limit 15) on the netlist after the tree with estimated wires; SAIF duration and second top instance fixed in the script
007,2026-12-22,727cc99+,place,-304.9,-631207,,,,18109.3,completion-pair RTL with tag tables at the slice ends (uncommitted flow change); worst paths from the lane gate-enable register through the grant to the host queues
106,2026-12-22,6257dad+,cts,-79.5,-128.1,9.5,,,,placement of run 006 that met the clock; setup repaired on 1162 endpoints; 6894 hold buffers; worst miss on scan_out[9] from a reordered chain end; not routed
107,2026-12-22,6257dad,cts,,,,,,,idle ratio check on the netlist of 105 with every root-level gate held open: 69.62% FAIL as it must
008,2026-12-22,73e5792+,groute,-1093.3,-3144937,,2290,,17784.9,tag tables moved to the centre ends of their lane slices; overflow 5974 to 2290; worst path the completion crossbar from lane 3 to host 0
108,2026-12-22,312f5c0+,route,-349.3,-170593.3,-166.6,0,0,,trial netlist; 50 congestion iterations cleared 37 places; detailed route 0 violations in 64 min at 31.9 GB peak; database lost to a bug in the figures; now written first
009,2026-12-22,95b4bfb,place,-83.8,-1014,,,,,local copies of the gate enables; 101630 cells; design area 29449 um2 with macros; worst path the completion crossbar from lane 0 to host 7; floorplan check and early sign-off passed
010,2026-12-22,d22a8db,place,-46.1,-1305,,,,19295.1,host completion stage and four-entry queue; 114306 cells synthesized; worst paths from lane 0 ownership table to its offer registers; floorplan check and early sign-off passed
011,2026-12-22,d22a8db,cts,-48.9,-1210,14.0,1417,,,12 chains of 2106 and 2107; 6614 hold buffers; global route of the placement overflows 1417 beside the middle page-table pairs and misses by 693 ps on crossbar wire slew; route stage now repairs on global-route wires
012,2026-12-22,d22a8db,groute,-469.0,-1004943,-104.3,1563,,,global route on the tree at adjustment 0.1; soft-NDR loop on 61 clock nets cost two stopped attempts; repair_design on global-route wires not finished after 16 min; stage split
013,2026-12-22,639a6d3,route,,,,1563,187326,,detailed route of the unrepaired global route; killed for memory at 42 GB at 70% of the first iteration; overflow in the south channel under the page-table pairs
014,2026-12-22,d1f7a1c+,place,-36.1,-580,,,,19237.1,trial: page-table pairs raised to 22 um (uncommitted); floorplan check passes; global route stopped with GRT-0228 in its fourth iteration
015,2026-12-23,dd9d58c,route,-580.8,-2689894,-89.3,349,267468,,page-table pairs at 22 um; tree SS -26.7 ps hold +18.9/+9.5 with 7628 hold buffers; global route 349 overflow; detailed route stopped after two iterations at 47.8 GB; extracted SS -580.8 FF -198.0; full sign-off on 12_finish
016,2026-12-23,214a916,signoff,-580.8,-2684000,-89.3,,267468,20975,full sign-off of the routed database of run 015; SIGNOFF FAIL: power and macros on stale pending rows; sdc for want of scan port budgets; drc lvs routing slack electrical clocks ir goals open; 3 h 18 min
017,2026-12-23,214a916+,place,-496.7,-875542.6,,,,21453.6,trial: host regions up to 88 um; placement diverged (wire 2.4 times run 015); not taken
018,2026-12-23,214a916+,place,,,,,,,trial: placer revert turned off; stopped with GPL-0307 at overflow 0.195; not taken
019,2026-12-23,214a916+,place,-636.1,-835445.9,,,,20935.9,trial: timing-driven passes keep no buffers; 16640 buffers after placement; legalization +27% wire; not taken
020,2026-12-23,214a916+,place,-35.8,-850.9,,,,19420.2,a buffer alone on each port net (1425 ports); legalization +11% wire; 18 bins over 85%; taken into the flow
021,2026-12-23,214a916+,place,,,,,,,trial: run 020 with 60% density strips beyond the pin-side halos; host regions diverged; stopped; not taken
020g,2026-12-23,96af405,groute,-416.3,-1007498.9,-40.5,364,,,run 020 carried through the tree (SS -67.9 hold +14.0/+9.7; 5405 hold buffers) and global route; 9 congestion markers; not routed in detail
022,2026-12-23,d7b898f+,power,,,,,,,idle ratio 2.46% (limit 15) on the routed netlist of run 015 ahead of the ECO with its SS SPEF at TT; idle 1.37 mW clock network 0.85 sequential 0.26 combinational against 34.14 38.37 28.21 in the workload; 34.6% of pins annotated; gates-open case 67.76% FAIL as it must
023,2026-12-23,d7b898f+,place,-179.3,-96909.1,,,,20247.8,trial: lane side of each host in a region of its own in the middle band; far-lane queue paths 180 um; 29 bins over 85%; stopped; not taken
024,2026-12-23,d7b898f+,groute,-74.4,-10541.0,,9,,19298.4,front-end regions at the mean density and the lane side in no region; 6 bins over 85%; placement global route at per-layer reductions overflows 9 (was 1417); taken
025,2026-12-23,9304f97,groute,-535.4,-658078.0,-102.1,1379,,19276.0,data-flow placement (place -17.2 TNS -0.61 ns; 4 bins over 85%) through the tree (SS -63.8 hold +17.6/+9.9; 6421 hold buffers) to global route; 1051 of the overflow on M6 over and beside the middle page-table pairs; slack before the global-route repair; that repair stopped after 1 h 35 min in the incremental route; no 11_groute.odb
026,2026-12-23,4ed6a00+,groute,-518.5,-1183926.5,-11.3,5472,,19499.5,trial: lane sides of all hosts in one region above the page-table pairs; placement -242.3 (lane ownership to offer registers); tree -89.9; global route demand +28%; stopped in the global-route repair; not taken
027,2026-12-23,45a5b45,groute,-482.5,-1108908.1,-134.8,990,,19266.7,flow of run 025 rebuilt on a new machine (place -53.3; tree -90.7); trial global route of its tree database with clocks on M4-M7 overflows 990 (M6 486) against 1545 (M6 1123) with M5-M7; completion crossbar trunks beside the middle pairs; clocks on M4-M7 taken
028,2026-12-23,45a5b45+,cts,-2.1,-5.1,17.6,,,19271.2,trial: SLVT offered to setup repair alone; place -17.2; tree -90.7 -> -2.1 with 191 SLVT cells of 140414; its trial global route overflows 691 (M6 359); taken
029,2026-12-23,ead48c8+,groute,-389.0,-1288392.9,-73.4,2770,,19271.3,completion stage regions above the pairs; place -11.0; tree -4.0; global route demand +10% and overflow 2770; queues moved beside the pairs; stopped after the first route; not taken
030,2026-12-23,ead48c8+,groute,-601.8,-994158.7,-151.0,2316,,19294.3,pairs lowered to 15.12 um and host pins out of the pair columns; place -1.9; tree -0.2; middle band clean (48 markers) but host front ends packed beside the pairs overflow (hosts 5 and 7); stopped after the first route; not taken
031,2026-12-23,ead48c8+,groute,-479.0,-599034.2,-65.6,824,,19275.5,run 030 with front-end regions up to the pair tops and east pins in the middle band; place -27.1; tree -1.8 hold +11.5/+6.9; 574 markers in host 5 and 7 front ends and the north port band
032,2026-12-23,ead48c8+,groute,-603.8,-910809.0,-21.4,5226,,,trial: regions up to the pair tops with the pairs left at 25.92 um; everything else pushed above 69.9 um; not taken
033,2026-12-24,95b58e1+,groute,-505.1,-949414.4,-169.8,783,,19299.9,trial: run 031 with one site of front-end padding in the legalizer; place -2.7; 0 bins over 85% (densest 83%); tree -1.8; taken
034,2026-12-24,95b58e1+,groute,-694.3,-1143237.2,-137.4,2456,,19310.3,trial: every cell padded in the global placer; wires longer; 6 bins over 85%; tree -13.0; not taken
035,2026-12-24,95b58e1+,groute,-532.7,-836889.2,-109.0,673,,19275.5,the taken flow at eight threads; place -79.0 TNS -0.32 ns; 0 bins over 85% (densest 82%); tree -1.8 hold +16.8/+9.6; first route 673 overflow (M6 259 M4 217 M2 128) mostly inside the front ends of hosts 5 and 7; repair_design 2166 buffers then the incremental route stopped after 29 min; no 11_groute.odb
037,2026-12-24,6922cd3+,groute,-431.8,-668716.9,,,,,trial: run 035 tree database routed with -resistance_aware (475 markers as without); worst paths are lane offer_any to host stage_first/second across the die; +101 ps against the flow's route; not yet in the flow
036,2026-12-24,651dea2,groute,-266.5,-574722.2,-135.1,737,,,stage script on run 035 tree; bounded incremental route now finishes; repair_design ~55 min 2166 buffers; setup repair -548.9 to -266.5 (697 SLVT swaps); hold repair 4362 endpoints over 79 min without end; stopped; no 11_groute.odb
038,2026-12-24,651dea2,route,,,,673,30218,,trial: route.tcl on the first global route of run 035 (no repair); iterations 0-2: 102578 / 30865 / 30218 violations in 31 / 40 / 29 min; peak 47.8 GB at 8 threads with swap; stopped in iteration 3; no database
039,2026-12-24,6922cd3+,groute,-431.8,,-71.9,,,,trial: register clock latency per unit on the estimate and on a resistance-aware global route of run 035 tree; hosts +52..65 ps at SS; lanes 1-3 +83..125 ps (lane 1 611 ps); 261 of 300 worst hold endpoints in lanes 1-3
040,2026-12-24,8e3b676+,cts,,,,,,,trial: macro clock hangs held within 30 um of the pin; macros up to 154 ps after their target (was 78.8); stopped in the scan reorder; not taken
041,2026-12-24,34343a1,cts,-1.8,-10.9,9.1,,,,hang buffers beside their feeding tree buffer; gated branch means 445-461 ps at SS on the estimate (lane 1 517.5 -> 459.9); before repair SS -211.0 TNS -54.5 ns (run 035: -326.8 / -481.7 ns); 7557 hold buffers (6369)
042,2026-12-24,34343a1,groute,-95.6,-44464.7,-3.5,592,,,global-route stage completes (1 h 36 min); first route 599 overflow SS -275.7 hold -34.2; repair_design 1888 buffers; setup -253.6 -> -84.0; hold 1622 endpoints -36.4 -> -3.5 FF; 412 markers; lane 1 branch 20 ps behind the others
043,2026-12-24,34343a1,route,,,,592,13524,,route.tcl on run 042 at 8 threads: 126674 / 45280 / 44321 / 17976 / 13524 violations after iterations 0-4 (34/44/35/27/14 min); peak 47.8 GB; stopped in iteration 5; no database; 4-thread probe uses the same memory
044,2026-12-24,c375f05,route,-306.9,-631694.0,-27.6,592,13524,,trial: route.tcl bounded at iteration 4 on run 042 (2 h 33 min at 8 threads; peak 47.8 GB); finish needed fillers of every flavour (05ddc3d); extracted SS -306.9 FF -26.0 ps; hold SS -20.1 FF -27.6 ps; 85% of violations in the front ends of hosts 5 7 3
045,2026-12-24,1a510e2,place,-33.9,-983.5,,,,19322.1,CI flow on a clean clone: M8 pairs clear of the other rail M6 (stacks under all 20 straps) and one tie per constant load (266 TIEHI 149 TIELO); 0 bins over 85% (densest 84%); not routed
046,2026-12-24,9ae757f,groute,-444.1,,-82.1,451,,19286.2,host pins in bit order over each host's whole span; placement -35.3 ps TNS -98.0 ps densest 82%; first route 451 overflow (M6 257 M4 106) against 1326 with run 045 pins (trial); stopped after the first route for record 049
047,2026-12-24,21bc479,pdn,,,,,,,trial outside sign-off: static drop on tree databases (TT; activity 0.1; specification macro powers); old pairs 7.69/11.00%; pairs clear of M6 6.31/6.27% at lane 1-2 tag tables; macro M5 stacked to M8 1.89/2.82%
048,2026-12-24,c375f05,route,,,,592,,,probe: router with MALLOC_ARENA_MAX=2 on run 042 global route; pin access 45 min 38 s (run 044: 5 min 46 s); 16.4 GB at 10% of iteration 0 (16.8); stopped at 23.7 GB; arenas are not the cause
049,2026-12-25,95e6ae1,groute,-139.9,-102131.3,-21.7,410,,,make global-route from the power grid: spread pins and macro M5-M8 stacks; placement -2.3 ps densest 82%; first route 386 (M6 301); after repair SS -139.9 FF hold -21.7; 330 markers (lane band y 140-160; middle band; hosts 2-3 pair); lane 1 branch 30-57 ps late; trial drop 1.57/2.82%
050,2026-12-25,a21ad68,place,-110.6,-3997.8,,,,19311.3,CI (bash .ci/run) on a clean clone with an empty HOME: 5 passed 0 failed; fresh synthesis orders insbuf's alias buffers differently (two fresh runs differ too) so placement differs from run 049 (-2.3 ps): 126302 cells densest 83%
051,2026-12-25,14421ee,place,-76.9,-314.4,,,,19605.4,trial: regions mid-die (x 95-199 y 62-82) for each lane's backlog and offer registers on run 049's netlist at 8 threads; registers moved but placement -76.9 ps TNS -314.4 ps (run 049: -2.3) 128544 cells 6 bins over 85%; not taken
052,2026-12-25,20ccbd0,groute,-236.6,-235721.7,-64.6,130,,,trial: grid rebuilt on run 049's tree then first route only (1 thread); M5-M8 stacks at 24 rows closed M6 under every M8 strap; rows core/SRAMs/tag tables 4/2/24 (grid C): 130 edges (M6 83) vs 386 (M6 301) and own drop 2.19/2.80%; 4/2/2: 66 edges but VSS 5.83%; 4/24/24: 198; grid C taken (ca78ebd); record 052
053,2026-12-25,20ccbd0,groute,-308.6,-450862.9,-59.8,1274,,19543.2,trial: lane backlog and offer registers pulled mid-die by temporary two-pin nets during global placement (4 threads); placement -31.7 ps TNS -1637 ps 129143 cells; first route on the old grid 1274 edges (M6 903) vs 386 and wire length +10% for SS -308.6 vs -354.4 ps; not taken; record 052
054,2026-12-25,ca78ebd,groute,-373.9,-1113097.8,-75.9,832,,19292.6,make global-route from the power grid with capped M5-M8 stacks (grid C); placement -3.8 ps TNS -16.6 ps; tree SS -7.1 hold +13.6/+8.5; first route 832 edges (M6 336 M2 151 M4 144) with 223 markers in host 5's front end whose column beside the page-table keep-out reads 99% after the tree; stopped after the first route; record 054
055,2026-12-25,88f8ea0,place,-21.8,-678.0,,,,19299.4,CI (bash .ci/run) on a clean clone with an empty HOME: 5 passed 0 failed in about 25 min; fresh synthesis so placement differs from run 054: 126256 cells
056,2026-12-25,88f8ea0,groute,-355.4,-527854.9,-88.5,115,,19299.4,trial: CI run 055's placement (fresh synthesis; grid C) through stitch and tree (4 threads) and a first route (1 thread); 115 edges (M6 72) with 30 markers in the host band and 39 at zero capacity over the tag tables; the flow's first route spans 115 to 832 edges between placements; record 056
057,2026-12-25,ca78ebd,groute,-386.1,-453486.1,-28.9,1042,,19268.4,trial: run 054's netlist with host request and completion pins interleaved over each span (8 threads; first route 1 thread); placement -13.0 ps; first route 1042 edges with 507 markers in the host band; not taken; record 056
058,2026-12-25,88f8ea0,groute,-271.4,-484232.5,-47.9,57,,,trial: tag tables' M5-M8 stacks at 8 and 4 rows of cuts on CI run 055's tree (first route 1 thread): 83 and 57 edges against 115 with full stacks; own drop on VSS 3.73 and 4.32% against 2.80% (lane 2's tag table); not taken; record 058
059,2026-12-25,1624879,groute,-235.0,-451275.5,-58.0,55,,,trial: M8 pair 4 moved one slot so both straps cross the tag tables and their stacks capped at 4 rows on CI run 055's tree (first route 1 thread): 55 edges against 115 and no zero-capacity markers; own drop 2.19% VDD 2.22% VSS; taken; record 059
060,2026-12-25,1624879,groute,-338.4,-349280.7,-61.0,55,,19271.7,trial: grid of record 059 with the whole-slice host regions; run 049's netlist placed at 4 threads; tree 6700 hold buffers densest bin 86%; first route 55 edges; baseline of record 060
061,2026-12-25,91aa1e0,groute,-225.4,-250619.8,-68.7,381,,19403.7,make global-route from the macros with host regions beside the pairs (8 threads); placement densest bin 72%; first route 381 edges in the port band and the strips under the pairs; stopped after the first route; record 060
062,2026-12-25,91aa1e0,groute,-291.0,-403339.8,-90.2,577,,19380.0,trial: fresh synthesis placed by make at 8 threads with host regions beside the pairs (stitch and tree 4 threads); first route 577 edges in the port band; record 060
063,2026-12-25,e079d9c,place,,,,,,,trial: partial placement blockages over the host regions (85%) or beside the page tables (75%); global placement counts every blockage in every region; the first diverged (overflow 5.2) and was stopped and the second stopped with GPL-0301; not taken; record 060
064,2026-12-25,8585d0f,groute,-325.9,-342596.6,-44.8,43,,19357.4,page-table keep-outs down to the core edge (8 threads; first route 4 threads): placement densest 71%; tree densest 81% with 7287 hold buffers; first route 43 edges (M6 12 M4 10 M2 6) and no zero-capacity marker; record 060
065,2026-12-25,8585d0f,place,-1.8,-6.1,,,,19273.8,CI (bash .ci/run) on a clean clone with an empty HOME: 5 passed 0 failed in about 19 min; fresh synthesis: 126117 cells
066,2026-12-25,c1f8bde,groute,-216.4,-277639.8,-43.7,45,,,trial: tree rebuilt on run 064's stitched database with root-level gates grouped within 20 um (4 threads; first route 4 threads): 7208 hold buffers against 7287; branches within 29 ps on the first route (lanes 496.6 to 501.6 ps); taken; record 061
067,2026-12-25,8585d0f,groute,-237.6,-392778.9,-23.8,48,,19273.8,trial: CI run 065's placement (fresh synthesis) through stitch and tree (4 threads) and a first route (4 threads): densest bin 71% placed and 85% after the tree; 7015 hold buffers; first route 48 edges with no zero-capacity marker; record 060
068,2026-12-25,8585d0f,groute,-237.6,-392778.9,-23.8,48,,,trial: run 067's tree (default gate groups) routed again with the branch report (2 threads): branches 493.1 to 510.2 ps; record 061
069,2026-12-25,c1f8bde,groute,-226.6,-247259.0,-59.6,45,,,trial: CI run 065's stitched database with root-level gates grouped within 20 um (tree and first route 4 threads): branches 497.8 to 561.4 ps with host 7 late; hold SS -45.8 ps; the gain of run 066 does not repeat; record 061
070,2026-12-25,c1f8bde,groute,-87.0,-7622.1,-3.7,41,,,tree and global-route stage of commit c1f8bde on run 064's stitched database (8 threads): first route 32 edges SS -252.0; after repair SS -87.0 ps (scan link lockup latch of chain 2 into u_cfg) FF setup +47.0 hold +21.4/-3.7; 41 edges 25 markers; stage 1 h 33 min; record 062
071,2026-12-25,c1f8bde,groute,-316.1,-385560.1,-87.0,55,,,trial: CI run 065's stitched database with the root-level gates held FIRM at the middle of their registers (tree and first route 4 threads): branches 564.1 to 650.2 ps; worse on every figure; not taken; the same trial on run 064's database stopped unfinished; record 061
072,2026-12-25,dd59253,place,-1.8,-6.1,,,,19273.8,CI (bash .ci/run) on a clean clone with an empty HOME: 5 passed 0 failed in about 22 min; same placement as run 065 (126117 cells)
073,2026-12-25,9b28a9a,cts,-0.5,-0.8,8.6,,,,make place and make cts (8 threads) on a clean build folder: placement SS -14.9 ps TNS -279.1 ps as run 064; tree after repair SS -0.5 FF +155.4 hold SS +21.8 FF +8.6; tree database for record 063
074,2026-12-25,9b28a9a,cts,,,,,,,trial: eleven grids rebuilt on run 073's tree with the flow's own static analysis (TT activity 0.1 162 mW): commit 86c8643's grid 15.3 mV VDD 15.5 mV VSS; 14 pairs with core M5 at 2.7 um and tag-table straps at 1.08 um 9.9 and 9.4 mV; pdngen drops the VSS strap of a pair one slot above another; record 063
075,2026-12-25,9b28a9a,groute,-403.5,-321341.7,-42.9,60,,,trial: first route of run 073's tree (4 threads) with the grid of record 063: 60 edges against 45 (SS -215.9 ps) with commit 86c8643's grid; record 063
077,2026-12-26,7f28e5a,cts,,,,,,,trial: run 076's tree with its own grid rebuilt (H20) and with the core straps stopped 1.8 um from the macros (H18): own static drop VDD 10.6 mV (first row above the lane macros whose VDD vias pdngen removed) against 4.5 mV cells and 8.9 mV at lane 1's tag table; VSS 9.4 mV both; taken; record 063
076,2026-12-26,19760a8,groute,-264.2,-254073.7,-19.0,66,,19394.8,"make global-route from synthesis (8 threads) with the RTL of 19760a8 and the grid of 7f28e5a: placement SS +0.9 ps 127039 cells; tree SS -9.3 hold +12.3/+9.5; first route 66 edges SS -264.2 FF +121.0 hold -2.8/-19.0; 80 edges after repair_design; setup repair from -239.3 to -51.4 ps (1440 endpoints); stopped in hold repair at -22.5 ps to end the session, no database written; record 064"
078,2026-12-26,0ef1281,groute,-106.6,-49457.3,7.3,84,,19394.8,make cts and make global-route (8 threads) with the RTL of 19760a8 and the grid of c3e0ecd: placement +0.9 ps 127039 cells and tree -9.3/hold +12.3/+9.5 as run 076; first route 54 edges SS -347.3 FF +65.0 hold -10.1/-22.1; setup repair -252.7 to -108.2 ps; hold repair -17.5 to +10.0 ps (158 buffers); end of stage 84 edges 50 markers SS -106.6 cfg_clk -52.7 FF +119.0 hold +17.2/+7.3; worst class lane 0's awake copy on the ungated branch; 2 h 46 min; own static drop on its tree 8.92/9.38 mV; record 065
079,2026-12-26,0ef1281,route,,,,54,95911,,"trial: first route of run 078's tree (4 threads) routed in detail to iteration 0 (8 threads; 95911 violations; 1 h 24 min; peak 46.5 GB with a 32 GB swap file), finish and views, then signoff --only power,ir: power 171.2 mW PASS; ir VDD 1.164% (8.15 mV lane 1 tag table) VSS 1.229% (8.6 mV lane 2 tag table) both within 1.5%; the barv:ir pending row failed as having nothing under it and is removed; record 065"
080,2026-12-26,d74979f+,place,-6.0,-26.9,,,,19334.2,make place FLOW_BUILD=build/t080 (8 threads) with the synthesis script keeping the awake-copy flops (48 against 16; 114455 cells synthesized against 114357): 126725 cells placed; then make early check-floorplan check-floorplan-fault on it; record 065
081,2026-12-26,3650343,groute,-188.3,,-22.1,49,,,"make cts and make global-route FLOW_BUILD=build/t080 (8 threads) on run 080's placement: tree SS +0.4 ps, hold +21.8 SS / +9.0 FF; first route 46 edges, SS -359.4 FF -78.4, hold -40.8/-32.4; repair_design 1564 buffers, 49 edges; setup repair -304.8 to -188.3 ps (899 endpoints), worst the hosts' gate-enable registers from the sequencer; hold repair stood at -22.092 ps (TNS -57.4) from pass 20 to pass 900 with 607 buffers and was stopped after 3 h 7 min of stage as stalled, though pass 900 lay in its first round of 1368 endpoint visits; no database written; WNS, hold and overflow are the repair's own last figures; record 066"
082,2026-12-26,3650343,route,,,,,,,"trial: flow/route.tcl (8 threads, bounded at iteration 0) on run 079's first route with jemalloc preloaded, beside run 081's tree stage: 16.0 GB at 10% of iteration 0 against 16.7 GB in run 079 with the C library's allocator; pin access 1 h 16 min of CPU against 1 h 55 min; stopped at 10%; the flow keeps the default allocator; record 066"
083,2026-12-26,3650343+,groute,-88.6,-41472.0,-24.3,,,,"probe: clock balance of flow/port_clock.tcl on run 078's global-route database (runs/066/port_clock_probe.tcl, 4 threads), judged on global-route wires after an incremental route: port registers more than 30 ps from their clock's mean at SS 195 to 5, worst 79.3 to 36.5 ps; host 1's branch +27.5 ps lost one chain buffer; 61 port registers moved onto 13 new buffers; SS -106.6 to -88.6 ps, hold +17.2 to -2.8 ps SS and +7.3 to -24.3 ps FF, left to the ECO stage's hold repair; record 066"
084,2026-12-26,9b694e6,groute,,,,49,,,"make global-route FLOW_BUILD=build/t080 (8 threads) with hold repair bounded at 200 passes, on run 081's tree; started 13:47; first route and repair_design repeated run 081 exactly (46 and 49 overflowing edges, SS -359.4 ps, 1564 buffers); stopped by the end of the session in the first iteration of setup repair (SS -304.8 ps, 5291 endpoints), no database written; the RTL change of the next run made its tree obsolete; record 067"
085,2026-12-26,36a07b1,groute,-149.4,-36769.7,-20.0,66,,,"make global-route (8 threads) from synthesis on the RTL of 1bc9599 with the leaf-load bound of the tree stage, 17:08 to 21:35: placement -19.5 ps (126393 cells, 19307.5 um2); tree SS -0.2 ps, hold +10.8 SS / +9.3 FF, 98 port registers moved, largest leaf 20; first route 49 edges, SS -246.7 FF +77.5, hold -21.4/-37.9; repair_design 1404 buffers, 59 edges; setup repair -159.2 to -73.4 ps (60 endpoints); hold repair round of 632 endpoints ended at -18.8 ps; end of stage 66 edges and 30 markers, SS -149.4 ps on lane 3 offers into host 1 completion stage and the sequencer, FF +84.9, hold +7.2 SS / -20.0 FF (hold column: FF); stage 3 h 0 min; record 067"
086,2026-12-26,eef7765,cts,0.2,0.0,7.3,,,,"trial: flow/cts.tcl with the leaf-load bound on run 080's stitched database (BARV_STITCH_ODB, 4 threads, outside make): 175 port registers moved, largest offset about 24.7 ps after, largest leaf 19 registers (run 081: 70); hold +21.7 SS / +7.3 FF (hold column: FF); record 067"
087,2026-12-26,36a07b1,cts,,,,,,,"probes on run 086's tree (2 threads): insert_buffer -load_pins in front of u_clock_control.host_request_seen[0]/D after detailed_placement and with -location ran without a crash, hold at FF +16.5 to +29.2 ps; the ECO stage's hold-leftover step at a 12 ps trial threshold added 182 buffers in four rounds after a first version stopped on an assertion (path ends kept across insert_buffer); runs/067; record 067"
088,2026-12-26,1bc9599,place,-19.5,-707.8,,,,19307.5,"CI: bash .ci/run on a clean clone with an empty HOME, beside run 085: 5 passed, 0 failed in 66 min 46 s (function 649 s, flow 2996 s, early 269 s, check-floorplan 30 s, check-floorplan-fault 57 s); its placement equals run 085's (126393 cells)"
089,2026-12-26,55bc202,groute,-96.4,-14371.9,-20.0,,,,"probe: runs/067/setup_after_stage_probe.tcl on run 085's global-route database (4 threads, outside make): on placement-estimated wires SS -80.1 ps (TNS -1175.7) and the worst global-route path (u_lane3.offer_any[1] to u_host1.stage_first[4]) +41.3 ps; one more setup repair on global-route wires -149.4 to -96.4 ps (854 to 630 endpoints), no legalization or route after it; hold column: FF; record 067"
090,2026-12-27,36a07b1,route,-284.1,-327412.6,-36.5,,0,,"make route (14 threads) on run 085's global-route database, 23:03 to 02:32: router violations 100373 / 20639 / 17719 / 1053 / 135 after iterations 0 to 4 and 0 after iteration 9, 3 h 16 min, peak 47.8 GB with up to 16 GB of a swap file; 1849493 um of wire and 2253298 vias; the first detailed route of the flow to end; slack figures are the view stage's extraction of the finished database (run 092): SS -284.1 ps FF -6.4 ps, hold -11.3 SS / -36.5 FF (hold column: FF); record 068"
091,2026-12-27,36a07b1+,route,-284.1,-327414.5,-11.3,,,,"probe: runs/068/rc_correlation_probe.tcl on run 090's finished database (4 threads): signal wire capacitance 322.0 pF on global-route wires against 350.2 pF extracted; per um of routed length M4 M6 M7 12 to 40% above the kit's figure; fit by runs/068/rc_fit.py; hold column: SS; record 068"
092,2026-12-27,36a07b1,eco,,,,,,,"make handoff after run 090, 02:32 to 03:59: finish 447712 fillers; views SS -284.1 / FF -6.4 ps; ECO clock balance 248 port registers moved, 166 left over 30 ps; setup repair by sizing only (EST-0027, every buffering attempt failed), its own figure -74.5 ps; hold repair 945 buffers, -53.9 ps; stopped at 30% of the ECO's detailed route iteration 0 (12331 violations) with 36.7 GB resident and about 28 GB swapped; no database written; record 068"
093,2026-12-27,36a07b1,signoff,,,,,,,"partial: signoff run -D stem=12_finish --only placement,macros,grid,routing,antenna,drc,lvs -j 4 on run 090's finished database: placement, grid, macros pass; lvs 7 of 8 and routing 5 of 6 (3919 s), each failing only on a pending row with nothing under it; antenna N/A; drc 3 of 4 (4969 s, 114 of 570 windows), V6.S.1-2-3 failing with 6073 markers in the grid's M5-to-M8 arrays, 117952 markers in 17 rules not judged; SIGNOFF FAIL through the two empty pending rows; record 068"
094,2026-12-27,36a07b1+,route,-267.2,-228301.0,-11.2,,,,"probe: runs/068/rc_calibration_probe.tcl on run 090's finished database (4 threads): global-route wires with the kit's capacitance -149.1 ps, with the fitted capacitance and the kit's resistance -267.2 ps, against -284.1 ps extracted; hold column: SS; record 068"
095,2026-12-27,118fb33,place,-36.6,-6831.3,,,,19467.1,"make flow-ci FLOW_BUILD=build/t118 (8 threads), synthesis through placement and the floorplan check with the fitted wire capacitance: 127697 cells, 472 SLVT; placement repair started at -108.9 ps (672 endpoints) and ended at -36.6 ps, against -19.5 ps and 126393 cells in run 085 on the kit's capacitance; floorplan check passes; the grid change of d9f6419 came after it; record 068"
096,2026-12-27,40f682a,place,,,,,,,"make cts (8 threads) started after landing at 04:39: grid and scan swap stages redone with the grid of d9f6419, placement stopped unfinished when the session ended; record 069"
097,2026-12-27,40f682a,place,,,,,,,"make global-route (8 threads), stopped after 10 minutes in placement so that the placement estimate could take the factors of run 098; record 069"
098,2026-12-27,40f682a+,groute,-267.0,-234647.5,-10.6,,,,"probe: runs/069/place_vs_groute_probe.tcl on run 085's global-route database (4 threads): placement estimate -147.4 ps (TNS -7197.6 ps), global-route estimate -267.0 ps; route over placement wire capacitance 1.24 on signal nets of 20 um and more, 1.35 on clock nets; hold column: SS, global route; record 069"
100,2026-12-27,2729d1b+,eco,-284.1,-340954.9,-36.5,,,,"probe outside make on run 090's finished database (4 threads): a placement estimate read ahead of the extracted SPEF gives the same extracted figures (SS -284.1 ps, FF hold -36.5 ps) but repair_timing then stops with EST-0104 when the estimate comes before remove_fillers, and with RSZ-0074 (no tree from the routed database's guides) on its first buffering move when it comes after global_route -start_incremental; hold column: FF; record 069"
109,2026-12-27,2729d1b+,eco,-306.0,-264714.5,-53.9,,,,"trial of the ECO stage outside make on run 090's finished database (8 threads): clock balance moved 232 port registers onto 61 buffers and left 182; setup repair by sizing alone from -305.7 to -306.0 ps (TNS -345.8 to -264.7 ns, 1208 cells resized); hold repair 961 buffers, -53.9 ps at FF on a scan input; stopped by STA-0341 when its script was edited while it ran; slack figures are the repair's own on extracted wires; hold column: FF; record 069"
110,2026-12-27,ef08a38,ci,-92.3,-23680.4,,,,19726.8,".ci/run on a clean clone with an empty HOME, 07:04 to 07:59: function, flow (make place), early, check-floorplan and check-floorplan-fault pass (5 passed, 0 failed); placement 129830 cells, 463 SLVT, -92.3 ps at SS with the placement estimate of commit 2729d1b; record 069"
111,2026-12-27,ef08a38,eco,,,,,,,"trial of the ECO stage and the new ECO route stage outside make on run 090's finished database (8 threads): the ECO stage as run 109, 77 hold-leftover buffers, 4152 nets without wires, 13_eco.odb written (07:03 to 07:39); the ECO route found 4878 nets without wires and held 46.8 GB at 20% of iteration 0 with no violation, starving the global-route stage of run 099, and was stopped at 08:12; record 069"
099,2026-12-27,2729d1b,groute,-223.2,-250329.2,-38.0,144,,19761.4,"make global-route (8 threads) from placement with the placement estimate of commit 2729d1b and the grid of d9f6419 (RTL of 1bc9599), 05:53 to 09:47: placement repair -229.5 to -89.1 ps, after legalization -113.8 ps (TNS -40.6 ns, 130023 cells, 19761.4 um2, the cell-area column); tree mean clock arrival 515.3 ps, SS -405.7 ps after the tree and -115.0 ps after its repair, hold +19.6 SS / +9.0 FF with 7640 hold buffers; first route SS -255.7 ps (TNS -422.2 ns), hold -62.4 SS / -52.9 FF, ungated registers 43.6 ps after the gated mean; repair_design 1065 buffers; setup repair -256.5 to -185.7 ps (3603 endpoints left); hold repair 47 buffers, -37.8 ps; end of stage 144 edges and 86 markers (M4 49, M6 43), SS -223.2 ps (TNS -250.3 ns), FF +73.5, hold -30.4 SS / -38.0 FF (hold column: FF); global-route stage 2 h 18 min; record 069"
112,2026-12-27,2729d1b+,groute,-245.2,-302826.2,-26.3,,,,"probe: runs/069/ungated_balance_probe.tcl on run 099's tree database (4 threads): first route SS -255.7 ps (TNS -422.2 ns), ungated registers 584.3 ps against the gated mean 540.7 ps; with one, two and three buffers of their delay chain taken off, TNS -381.6, -332.3 and -302.8 ns, WNS -245.2 ps (host slots), hold at SS -49.1, -27.7 and -17.1 ps; hold column: FF; record 069"
113,2026-12-27,f0ca424,groute,-245.2,-327171.2,-31.5,,,,"make global-route (8 threads), the global-route stage alone on run 099's tree, 10:01 to 10:40: first route as run 099; the ungated balance took clkbuf_regs_0_core_clk and delaybuf_8_core_clk off, ungated mean 584.3 to 546.9 ps against 540.7 ps, SS -245.2 ps (TNS -422.2 to -327.2 ns), hold -25.0 SS / -31.5 FF; then repair_design stopped with EST-0104; slack figures are the balance's; hold column: FF; record 069"
114,2026-12-27,112c72f,groute,-255.7,-422190.3,-52.9,,,,"make global-route (8 threads), the global-route stage alone on run 099's tree, 10:46 to 11:20: first route as run 099; stopped at the first edit of the ungated balance with EST-0019 (est::set_parasitics_src takes no 'none'); slack figures are the first route's; hold column: FF; record 069"
115,2026-12-27,644f957,function,,,,,,,"signoff run --only lock,design,bench,coverage,mutants (6 jobs) on the RTL that registers the lane arbiter's grant in the hosts: 5 groups pass, bench 16 of 16 (243 s), lines 98.6%, branches 97.4%, mutants 2 of 2 (546 s); 3728 requests and 3726 completions per 1000 cycles, latencies 7/6/5 cycles as before the change; record 070"
116,2026-12-27,644f957,place,-26.8,-195.0,,,,20701.3,"make place from synthesis (8 threads), 14:20 to 14:44, on an empty build cache: 141045 cells, 521 SLVT; setup repair -161.5 ps (768 endpoints) to -28.5 ps (12); worst from host 0's popped for lane 3 into lane 3's input register; record 070"
117,2026-12-27,644f957+,cts,,,,,,,"make handoff (8 threads): scan stitching, then the tree stage stopped at the first buffer of the new ungated balance (no clock arrival read without a timing update); record 070"
118,2026-12-27,1622311,groute,-220.2,-35633.7,-14.7,689,,20701.3,"make handoff (8 threads) from the tree stage on run 116's placement, 15:07 to 18:10, route stage stopped at 20% of iteration 0 (32.7 GB): tree one ungated chain buffer off (ungated 517.6 to 492.4 ps against 522.5 ps), SS -70.1 ps after its repair, hold +13.7 SS / +9.5 FF, 6615 hold buffers; first route 646 edges, SS -236.6 ps (TNS -188.4 ns), ungated 42.5 ps ahead of the gated mean; repair_design 1445 buffers; setup repair -241.0 to -218.7 ps (1190 endpoints left); hold repair 193 buffers; end of stage 689 edges and 488 markers (M5 187, M6 185), SS -220.2 ps (TNS -35.6 ns), FF +98.0, hold +19.6 SS / -14.7 FF (hold column: FF); worst u_host0.busy_register into lane 2's awake copies; global-route stage 2 h 27 min; cell-area column: placement; record 070"
119,2026-12-27,86157bc,groute,-325.1,-238399.8,,1,,20701.3,"make groute (8 threads) on run 116's placement, ideal clocks, no scan links, 15 congestion iterations, 18 min 23 s: 1 overflowing edge (M6), 2233720 um of wire on 143619 nets; slack figures are ideal-clock figures on global-route wires; record 070"
120,2026-12-27,86157bc,groute,-401.7,-276740.8,-80.4,706,,,"probe: runs/070/resistance_aware_probe.tcl on run 118's tree (6 threads each, two sessions): the stage's first route with resistance-aware assignment repeats run 118 (646 edges, SS -236.6 ps); without it 706 edges, SS -401.7 ps (TNS -276.7 ns), FF -88.6 ps, hold -30.1 SS / -80.4 FF (columns: without it; hold column: FF); record 070"
121,2026-12-27,d2b67ea,ci,-51.0,-1138.3,,,,20708.9,".ci/run on a clean clone with an empty HOME, 18:36 to 19:15, beside runs 120 and 122: function, flow (make place), early, check-floorplan and check-floorplan-fault pass (5 passed, 0 failed, 2310 s of steps); placement 141131 cells, 536 SLVT, -51.0 ps at SS; record 070"
122,2026-12-27,b9cafbc+,groute,-241.3,-169136.7,-83.3,377,,20742.3,"trial in a separate build (place_density 0.62 for 0.70, 8 threads): make place from synthesis -75.1 ps at SS (TNS -3.5 ns, 141498 cells); make cts (stitch and tree): one ungated chain buffer off (-19.6 ps from the gated mean), -435.7 ps after the tree, -173.3 ps after its repair, hold +16.0 SS / +9.5 FF, 6580 hold buffers; first route by runs/070/resistance_aware_probe.tcl (6 threads, resistance-aware): 377 overflowing edges against 646 at 0.70, SS -241.3 ps (TNS -169.1 ns), FF +49.5, hold -46.9 SS / -83.3 FF (hold column: FF); record 070"
