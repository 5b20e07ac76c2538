069: the placement estimate scaled to the global route, and the ECO stage split from its route
==============================================================================================

Run 098 compares the placement estimate with the global-route estimate on run 085's global route, and commit 2729d1b scales the placement estimate by what it found. Run 099 is ``make global-route`` with that change, the fitted wire model of commit 118fb33 and the grid of commit d9f6419 (RTL of commit 1bc9599), at eight threads. Runs 113 and 114 ran the global-route stage with a balance of the ungated clock branch that run 112 had tried as a probe; both stopped. Runs 100, 109 and 111 try the ECO stage on run 090's finished database outside make, and commits ef08a38 and 126cbbe change the stage from what they showed. Run 110 is CI on commit ef08a38. Run 096 (``make cts`` started after the last landing) ended with the session in its placement, and run 097 (``make global-route``) was stopped after ten minutes of placement to take the change of run 098.

Run 098: placement estimate against the global route
----------------------------------------------------

The placement and tree stages had closed setup on their own estimate (run 085: -0.2 ps at SS after the tree's repair), and the global route then read -246.7 ps before its repair. ``runs/069/place_vs_groute_probe.tcl`` reads run 085's global-route database at SS twice, with the placement estimate and with the global-route estimate, both on the fitted wire model, and writes each net's wire capacitance from both with its bounding box (``runs/069/place_vs_groute_run098.txt``)::

    placement estimate ss wns_ps -147.4 tns_ps -7197.6 hold_ps 23.2
    global-route estimate ss wns_ps -267.0 tns_ps -234647.5 hold_ps -10.6

``runs/069/place_vs_groute.py`` sums the capacitance by the nets' half perimeter:

=================  =======  ===============  ===========  =====
half perimeter     nets     placement, fF    route, fF    ratio
=================  =======  ===============  ===========  =====
under 2 um          81,430           14,551       23,299   1.60
2 to 5 um           21,448           13,604       16,717   1.23
5 to 10 um           9,523           13,816       15,504   1.12
10 to 20 um          6,956           21,826       24,093   1.10
20 to 50 um         10,673           85,481       97,558   1.14
50 to 100 um         7,405          109,582      137,841   1.26
100 to 200 um        1,746           40,904       57,123   1.40
clock nets           4,449           11,879       16,076   1.35
=================  =======  ===============  ===========  =====

Signal nets of 20 um and more carry 1.24 times the placement estimate's capacitance on the route, and the longer the net, the larger the factor. The route of a long net is not its Steiner tree: on the finished route of run 090 a host gate's root net (``clknet_0_host_clk[0]``, 65 x 5 um) takes 52.7 um of M6 and 130.0 um of M7. Clock nets carry 1.35 times the estimate, so the tree stage balances a tree whose wires the route makes heavier. The short nets' factor of 1.60 is likely the global route's gcell granularity rather than longer wires; it was not compared with extraction here (record 068: the fitted global-route estimate's total lies 8% above the extracted one).

Commit 2729d1b gives the placement estimate (``set_wire_rc``) the extracted signal capacitance per um times 1.24, and the clock estimate M5's resistance with M5's fitted capacitance times 1.35. The global-route estimate keeps its per-layer values.

Run 099: synthesis through the global-route stage
-------------------------------------------------

``make global-route`` started at 05:53 and redid placement, scan stitching, the tree and the global-route stage on the new grid (the grid and scan swap stages had run in run 096).

Placement: the repair inside timing-driven global placement inserted 10,161 buffers in 2,227 nets and the stage's ``repair_design`` 3,856 more (8,800 and 2,552 in run 095). The setup repair began at -229.5 ps at SS on 1,313 endpoints and ended at -89.1 ps, and after legalization the stage reads -113.8 ps (TNS -40.6 ns) with 130,023 cells (338 SLVT) and 19,761.4 um2 of cells, against -36.6 ps and 127,697 cells in run 095. The worst paths run from lane 0's ``busy_reg`` into the clock control's gate enables and the awake copies.

Tree: the register clock arrival at SS has its mean at 515.3 ps (495.1 to 561.5 ps) against 445.6 ps (427.5 to 476.9 ps) in run 085, since the clock estimate is heavier. After the tree the design reads -405.7 ps at SS (5,500 endpoints), and the stage's setup repair ends at -115.0 ps (TNS -77.3 ns) with hold at +19.6 ps SS and +9.0 ps FF. Hold repair inserted 7,640 buffers, against 749 in run 085.

Global route: the first route took 27 min 43 s and reads -255.7 ps at SS (TNS -422.2 ns) and hold -62.4 ps SS, -52.9 ps FF, against -246.7 ps (TNS -342.8 ns) in run 085. The register clock arrivals on its wires::

    global route clock arrival ss core_clk             n   529 min  539.1 mean  584.3 max  632.9
    global route clock arrival ss u_host_gate1.u_icg   n  2076 min  516.4 mean  536.4 max  554.3
    global route clock arrival ss u_lane_gate0.u_icg   n  2003 min  509.9 mean  529.7 max  584.1

The ungated registers (the sequencer, the clock control, the awake copies and the synchronizers) arrive 40 to 50 ps after the gated branches' means, and up to 100 ps after, where the tree had balanced them on its estimate. Of the 60 worst endpoints of the first route, 35 are host 1's lane 2 output slot (``u_host1.lane_queue[2].head_valid`` into its own ``head_record``, a BUFx2 driving 40.8 fF and two BUFx5 driving 27 and 38 loads), 28 go from the sequencer's ``unit_reset`` into ``u_cfg.rdata_q`` and 19 from the awake copies into host 7's completion stage. The worst path, -255.7 ps, runs from the sequencer's ``access_wdata[1]`` into host 7's lane 1 output slot, launched at 615.5 ps behind six delay buffers of the ungated branch and captured at 480.0 ps.

``repair_design`` then inserted 1,065 buffers in 641 nets (run 085: 1,404). Setup repair began at -256.5 ps on 6,548 endpoints and ended at -185.7 ps with 3,603 left, having inserted 116 buffers and resized 721 cells. Hold repair added 47 buffers and left -37.8 ps at FF on an input-port path (``u_clock_control.host_request_seen[5]``). The stage ended at 09:47, after 2 h 18 min (``runs/069/global_route_run099.txt``)::

    after repair ss wns_ps -223.2 tns_ps -250329.2 hold_ps -30.4
    after repair ff wns_ps 73.5 tns_ps 0.0 hold_ps -38.0
    global route overflow markers 86

The last incremental route overflows 144 gcell edges (M4 49, M6 43, M5 16, M3 13, M7 13, M2 10). Of the 60 worst core_clk endpoints, 57 are host 0's output slot for lane 3 (``u_host0.lane_queue[3].head_record`` and ``second_record``), reached from host 1's slot valid for the same lane, likely through lane 3's arbiter; on the cfg_clk side the sequencer's ``unit_reset`` and ``move_state[1]`` reach ``u_cfg``.

===============================  ===================  ===================
global-route stage, SS           run 085              run 099
===============================  ===================  ===================
placement (own estimate)         -19.5 ps             -113.8 ps
tree, after repair               -0.2 ps              -115.0 ps
first route                      -246.7 ps            -255.7 ps
end of stage                     -149.4 ps            -223.2 ps
end of stage, TNS                -36.8 ns             -250.3 ns
end of stage, fitted model       -267.0 ps (run 098)  -223.2 ps
end of stage, fitted, TNS        -234.6 ns (run 098)  -250.3 ns
end of stage, overflow           66 edges, 30 marks   144 edges, 86 marks
hold repair in the tree stage    749 buffers          7,640 buffers
===============================  ===================  ===================

Run 085's stage figures are on the kit's capacitance, and run 098 read its end-of-stage database with the fitted model; on that common model run 099 ends the stage 44 ps better in WNS and 16 ns worse in TNS. The worst of them, -223.2 ps, has a data path of 988 ps from the launching clock pin, and five of its nets carry 42 to 53 fF each, about 230 um of wire apiece. Its cells, read from the database by location (x, y in um), run from host 1's slot (77, 89) east to lane 3's arbiter (237, 97; the arbiter's 248 cells lie around x 251, y 114), back west to host 0 (24, 58), east again to x 192 and back to host 0's slot (34, 64): two crossings of most of the die's width where the request crossbar's cycle plans for one such span. The gates that join host-side and arbiter-side signals sit midway or at the far end.

The scaled estimate made the placement and tree figures honest, about 100 ps worse than before, but the global route gained little from it: the repairs ahead of the route did not close the long paths, and the tree's hold repair added ten times as many buffers. The overflow doubled, and a detailed route of 86 markers has not converged before (run 043 stood at 13,524 violations on 412 markers). The database was not routed.

Run 112: the ungated branch on global-route wires
-------------------------------------------------

``runs/069/ungated_balance_probe.tcl`` repeats the stage's first route on run 099's tree database, then takes buffers off the single-load chain above the ungated registers' tree one at a time, nearest the tree first, with an incremental route and a reading after each (``runs/069/ungated_balance_run112.txt``):

======================  ================  ===========  ==========  ==========  ==========
SS, first route         ungated mean      WNS          TNS         hold SS     hold FF
======================  ================  ===========  ==========  ==========  ==========
as built                584.3 ps          -255.7 ps    -422.2 ns   -62.4 ps    -52.9 ps
one buffer off          570.9 ps          -245.2 ps    -381.6 ns   -49.1 ps    -46.0 ps
two off                 549.6 ps          -245.2 ps    -332.3 ns   -27.7 ps    -33.9 ps
three off               532.2 ps          -245.2 ps    -302.8 ns   -17.1 ps    -26.3 ps
======================  ================  ===========  ==========  ==========  ==========

The gated registers' mean stays at 540.7 ps. The worst path does not move, since it lies in the hosts' output slots, but TNS and hold gain at every step. Commit f0ca424 puts the balance into the global-route stage after its first route: buffers come off while the ungated mean lies more than 14 ps, half a buffer's delay, after the gated one, which on this tree would stop after two. The chain the stage finds also holds the tree's root buffer above the delay buffers (``clkbuf_regs_0_core_clk``), which comes off first; a test of its procedures on run 099's database found the chain and the means (584.3 and 540.5 ps) but made no edit. Run 113, ``make global-route`` at commit f0ca424 (the global-route stage alone), started at 10:01. Its first route read as run 099's, and the balance took two buffers off (``global_route.rpt``)::

    ungated branch 584.3 ps, gated branches 540.7 ps
    ungated branch: clkbuf_regs_0_core_clk taken off
    ungated branch 568.4 ps, gated branches 540.7 ps
    ungated branch: delaybuf_8_core_clk taken off
    ungated branch 546.9 ps, gated branches 540.7 ps
    ungated balance ss wns_ps -245.2 tns_ps -327171.2 hold_ps -25.0
    ungated balance ff wns_ps 89.8 tns_ps 0.0 hold_ps -31.5

``repair_design`` then stopped the stage at 10:40 with EST-0104 (inconsistent parasitics state): the edits, made while the global-route estimate was the parasitics source, left their nets marked invalid, and the full estimate after the incremental route does not clear those marks. Commit 112c72f set the parasitics source to none before each edit, so that no net would be marked; run 114, ``make global-route`` at that commit (10:46 to 11:20), stopped at the first edit with EST-0019, since the command takes only placement, global-routing or detailed-routing sources. A balance in the stage needs another way to edit the clock net without leaving invalid marks (for example the resizer's own buffer removal, or the edits in a session that writes the database and a second one that reads it), which was not tried in the time left. The stage now only reports the two means after its first route, and the flow's global-route stage is run 099's again but for that report.

Runs 100, 109 and 111: the ECO stage on run 090's database
----------------------------------------------------------

Run 092 had found two faults of the ECO stage (record 068): its setup repair had no wire model for the nets it changed, and its detailed route ran in the timer's session and swapped the machine.

Run 100 is a probe on the finished database. A placement estimate read ahead of both corners' SPEF leaves the extracted figures as they are (-284.1 ps at SS), so the estimate could serve the changed nets. Made before ``remove_fillers``, it stopped ``repair_timing`` with EST-0104 (inconsistent parasitics state); made after ``global_route -start_incremental``, the first buffering move stopped the tool with RSZ-0074 (no tree from the global routes of a net whose guides reach one of its two pins). Neither way gives the repair a wire model for new nets on a routed database, so commit ef08a38 repairs setup by cell size and threshold voltage alone, which keeps every net and its extracted wire, and moves the detailed route, fill and the writing of ``final`` into a stage of its own (``flow/eco_route.tcl``).

Run 109 tried the stage on run 090's database. The clock balance moved 232 port registers onto 61 buffers and left 182. Setup repair by sizing took TNS from -345.8 to -264.7 ns on 5,663 endpoints, resized 1,208 cells, and left the worst path at -306.0 ps: the path is wires, not cells. Run 092's -74.5 ps with buffering and cloning on nets without parasitics was therefore not a reading of the design. Hold repair added 961 buffers and ended at -53.9 ps at FF on a scan input (``u_req_arbiter1.input_record[103]``). The run then stopped with STA-0341 (incomplete command at end of file): its script was edited while it ran, and the tool reads a script as it goes.

Run 111 ran the stage again as committed in ef08a38. The hold-leftover step added 77 buffers and the stage wrote ``13_eco.odb`` with 4,152 nets without wires (07:03 to 07:39). Its closing figure on global-route parasitics read +15.6 ps at SS, because after the incremental route that estimate covers only the rerouted nets; commit 126cbbe reports the repair's own figure on the unchanged nets' extracted wires instead, before the incremental route. The ECO route stage then found 4,878 nets without wires and reached 20% of its first iteration with no violation in 7 minutes, but held 46.8 GB resident: the detailed router needs the whole machine for an ECO of a few thousand nets as for the full route, so the split saves the timer's share only. It starved run 099's global-route stage and was stopped at 08:12. The ECO route has to run with nothing beside it.

Run 110: CI
-----------

``.ci/run`` on a clean clone of commit ef08a38 with an empty HOME, 07:04 to 07:59: the function groups, ``make place``, the early sign-off run, the floorplan check and its fault case pass (5 passed, 0 failed). The placement there ends at -92.3 ps at SS with 129,830 cells (463 SLVT); it differs from run 099's because synthesis names some buffers in a different order on each run.

What was not done
-----------------

- No database of the current flow was routed, and the block is not signed off. Run 099's global route is neither within reach of timing (-223.2 ps at SS) nor routable as it stands (86 markers).
- The long classes are the request crossbar's slot loop (host slot valid, lane arbiter, grant back to the hosts' slots) and the completion crossbar (lane offers into the hosts' completion stages), both across the die, and the sequencer's paths into the configuration block. The flow's repairs do not close them. Where the placer puts the lane arbiters (lane 3's near its lane, at x 251 um, against hosts 0 and 1 at x 24 to 77 um) and the gates that join host-side and arbiter-side signals was not changed, nor their logic.
- Why the tree stage's hold repair needs 7,640 buffers on the scaled clock estimate, against 749 before, was not looked into.
- The ECO route stage has not run to its end; the sizing-only ECO was measured only by its own figure.
- The short nets' factor of 1.60 was not compared with extraction, and the resistance of the two estimates was not compared (the probe reads zero resistance from estimated networks).
- The drop of the grid with the 78 nm stacks has not been read.
- The balance of the ungated clock branch in the global-route stage is not made (runs 113 and 114 stopped); the stage reports the branch means only.
- CI was not run on the commits after ef08a38; they change the global-route stage, the ECO stage's report, documents and run records, none of which CI runs.
