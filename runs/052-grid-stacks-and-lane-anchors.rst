052: the grid's stacks close M6, lane anchors, and run 049's paths after repair
===============================================================================

Trials outside make on the databases of run 049 (commit 95e6ae1), to find the cause of the global route's overflow and to test the lane-register finding of record 049. Scripts: ``runs/052/route_paths.tcl`` (one global route with the stage's layers, adjustments and iterations, then slack at SS and FF and the worst paths), ``runs/052/make_trials.sh`` (writes the grid and placement trial scripts from the flow of commit 20ccbd0, as they were run), ``runs/052/anchors_add.tcl`` and ``anchors_remove.tcl``, ``runs/052/markers_over_macros.py`` and ``runs/052/register_places.tcl``. Route trials ran at one thread (14 to 24 minutes a route), placements at four, the static-drop script of record 047 at two or four.

Run 049's paths after repair
----------------------------

The stage's report of run 049 gave slack figures only. A second route of its repaired database (``route_paths.tcl`` on ``11_groute.odb``, 14 min 27 s) reads SS -163.2 ps (TNS -70.2 ns), FF setup +76.6 ps, hold -33.6 ps at SS and -62.9 ps at FF; the stage's own route had ended at -139.9 ps and -21.7 ps FF hold, so a second route of the same placement lands some tens of ps apart. The 60 worst setup endpoints at SS fall in four classes:

=====================================================================  ========  =====================================================
class, worst path                                                      slack     what the path shows
=====================================================================  ========  =====================================================
host completion stage: ``u_host7.u_cpl_arbiter.prefer_upper[0]`` to    -163.2    the arbiter state fans out through three buffers (30,
``u_host7.stage_first[33]``                                                      13 and 23 loads) to the 8-way select, whose OA222 drives
                                                                                 30.2 fF (254.5 ps) and the next OA211 184.5 ps
lane-to-host offer: ``u_lane3.offer_any[2]`` to ``u_host2.stage_*``;   -149.4,   the offer crosses from lane 3's registers at the east
``u_lane2.offer_any[3]`` to ``u_host3.stage_*``                        -108.3    edge to host 2's stage
request grant return: ``u_req_arbiter2.waiting_valid`` to              -129.2    launched on lane 2's branch at 556.5 ps, captured on
``u_host0.lane_queue[2].second_record[96]``                                      host 0's at 447.6 ps (17.8 ps pessimism removed), so
                                                                                 about 91 ps against; lane 2's gate hangs on a top-level
                                                                                 leaf buffer with 62.3 fF and 111.7 ps of slew (gate
                                                                                 86.7 ps, against about 20 ps for the host gates)
host completion ready port: ``host_cpl_ready[0]`` to                   -124.7    the port's enable fans out through a 32-load buffer
``u_host0.output_completion[48]``                                                to an AOI211 that drives 12.2 fF (181.7 ps)
=====================================================================  ========  =====================================================

Where the overflow stands
-------------------------

Of that route's 331 congestion markers, 138 are horizontal gcell edges of zero capacity over macros: 63 over the replay queues of lanes 1 and 2, 33 over their ownership tables, the rest over tag tables and page tables (``markers_over_macros.py``). M6 carries 291 of the 379 overflowing edges at 50.6% use. The macros obstruct M1 to M4, so M6 is the only horizontal layer over them. The grid's stacks from each M5 strap up to each M8 strap fill the crossing with 24 rows of cuts, so their M6 pads are 0.12 um wide and 1.57 um tall, as tall as the M8 strap: over lane 1's replay queue there are 30 of them per rail, one every 1.1 um along each M8 strap, and in the core one every 2.7 um. Every M6 track under an M8 strap is closed wherever it crosses the macro, which makes those edges zero. ``add_pdn_connect -max_rows`` caps the rows of cuts; with two rows the pad is 0.12 um square and closes one track.

Grid trials on run 049's tree database
--------------------------------------

Each trial rebuilds the grid on ``10_cts.odb`` (all power wires removed, the grid of the trial defined and built), then runs the first global route and the static-drop script of record 047 (TT, activity 0.1, the specification's macro powers, not sign-off). The rows of cuts are those of the M5-to-M8 stacks:

=======================================  ===============  ===============  ===============  ===============
figure (first global route)              grid of run 049  A                B                C
=======================================  ===============  ===============  ===============  ===============
rows of cuts: core / SRAMs / tag tables  24 / 24 / 24     4 / 2 / 2        4 / 24 / 24      4 / 2 / 24
overflowing edges (M6)                   386 (301)        66 (21)          198 (165)        130 (83)
markers / at zero capacity               342 / 150        54 / 0           180 / 138        109 / 42
wire length (um)                         2,360,242        2,272,347        2,338,538        2,275,195
setup at SS, WNS (ps) / TNS (ns)         -354.4 / -511.9  -274.5 / -236.0  -324.5 / -475.9  -236.6 / -235.7
setup at FF (ps)                         +17.5            +91.8            +51.8            +74.1
hold at SS / FF (ps)                     -41.5 / -61.7    -16.2 / -50.2    -66.4 / -69.5    -41.5 / -64.6
static drop VDD / VSS (own analysis)     1.57 / 2.82%     3.05 / 5.83%     1.57 / 2.80%     2.19 / 2.80%
=======================================  ===============  ===============  ===============  ===============

The column of run 049's grid is the same script on the unchanged database; it gives exactly the 386 edges (M6 301) of run 049's first route. Four rows in the core alone (B) cost no drop and halve the overflow; the macros' stacks hold most of the rest. Two rows over every macro (A) leave 21 edges on M6, but the tag tables, the smallest macros with the fewest stacks (4 on VSS), then read 40.8 mV on VSS and 21.4 mV on VDD. Grid C keeps the tag tables' stacks full: 130 edges, within the 3% on both rails by this analysis; its 42 markers at zero capacity all stand over the four tag tables, the next item. Grid C is in the flow (commit ca78ebd, after A in commit 2239364).

Lane anchors at placement
-------------------------

Record 049 found each lane's completion backlog and offer registers at the die's edges. These trials pull them toward a point during global placement, by a temporary two-pin net from each register's scan input (the stitch stage connects it only later) to a temporary block pin at x = 122, 140, 155 and 173 um for lanes 0 to 3 (about the core's centre, 17 um apart). Removing the temporary pins in the session that then repairs stopped it with ``[CRITICAL ORD-2008] unknown master term type``, so the trials place in two sessions (``place_gp.tcl``, ``place_rest.tcl``). Run 049's scan-swap database, four threads:

==============================================  =============================  ===================================  =====================  ============================
figure (placement)                              run 049                        backlog and offer, y = 78 um         offer only, y = 78 um  backlog and offer, y = 95 um
==============================================  =============================  ===================================  =====================  ============================
setup at SS, WNS / TNS                          -2.3 / -8.8 ps                 -31.7 / -1,637 ps                    -614.2 ps / -525.7 ns  -90.7 / -1,462 ps
cells                                           126,386                        129,143                              126,786                128,574
mean x of backlog and offer, lanes 0 to 3 (um)  23-27 / 18-23 / 273-274 / 270  71-80 / 119-123 / 173-178 / 221-226  not read               not read
==============================================  =============================  ===================================  =====================  ============================

The offer-only trial's worst path runs through a NAND2 with a 2,532 ps output slew after repair; that result was not read further and not repeated. The first trial (y = 78 um) moved the registers mid-die and the lane gates with them (lane 1's gate from x = 68 to 108 um), and was taken through the stitch, the tree and a first global route on the old grid: 1,274 overflowing edges (M6 903, M4 179) and 964 markers against 386 and 342, wire length 2,595,995 against 2,360,242 um, for SS -308.6 ps (TNS -450.9 ns) against -354.4 ps and FF setup +71.3 ps. The offer paths gain, but the wires grow by a tenth and overflow triples. Not taken: the anchors were in commit 2239364 and taken out in commit ca78ebd; its ``make global-route`` was stopped at the tree, with placement at -56.9 ps (TNS -6.7 ns, 126,241 cells) on grid A.

Next: the tag tables' zero-capacity edges, and the grant-return and offer classes (the late lane branches on route wires among them); ``make global-route`` at commit ca78ebd is run 054.
