044: a detailed route bounded at iteration 4, finished and measured (trial)
===========================================================================

Trial at commit c375f05: ``flow/route.tcl`` with ``BARV_DRT_END_ITER=4`` (the trial bound that make never sets), eight threads, on ``11_groute.odb`` of run 042, outside make in a trial folder. The aim was a routed database that the rest of the chain can run on, since the router's own bound does not end within a session (run 043). The database has 13,524 routing violations and is not a candidate for sign-off; every figure below is of that unfinished route.

Router
------

The router repeated run 043 exactly up to its bound (``route.log``)::

    [INFO DRT-0199]   Number of violations = 126674.   (iteration 0, 34 min 03 s)
    [INFO DRT-0199]   Number of violations = 45280.    (iteration 1, 42 min 38 s)
    [INFO DRT-0199]   Number of violations = 44321.    (iteration 2, 34 min 32 s)
    [INFO DRT-0199]   Number of violations = 17976.    (iteration 3, 26 min 50 s)
    [INFO DRT-0199]   Number of violations = 13524.    (iteration 4, 14 min 33 s)
    [INFO DRT-0267] cpu time = 18:30:40, elapsed time = 02:32:41, memory = 43800.80 (MB), peak = 47784.92 (MB)

Pin access took 5 min 46 s at 2.4 GB. The memory rose inside iteration 0 from 6 GB to 29.0 GB at 20%, 35.0 GB at 30% and 46.4 GB at 80%, before any violation was counted, and stayed between 42 and 47.8 GB after; up to 13 GB of the swap file was in use. Wire length 2,049,175 um; 2,452,243 vias.

Where the violations are
------------------------

The router's report (``route_drc.rpt``), read by type and by 20 um bin (trial parser, not committed):

================================  =======
type and layer                    count
================================  =======
end-of-line keep-out, M4          2,174
end-of-line keep-out, M2          2,070
short, M2                         1,447
end-of-line keep-out, M3          1,443
short, M3                         878
short, M4                         748
cut spacing, V3                   687
other                             4,077
================================  =======

5,395 of the 13,524 (40%) lie in one 20 x 40 um box, x = 200 to 220 um, y = 20 to 60 um, the front end of host 5 beside its page-table pins; 3,901 more in the front end of host 7 (x = 260 to 300 um, y = 20 to 60 um) and 2,085 in that of host 3 (x = 120 to 140 um). Together 85% of the violations stand in three host front ends, the same places where the global route of run 042 left its overflow (93 of its 412 markers in host 5's front-end band, 96 in host 7's, 26 in host 3's, 0 to 9 in every other host).

The nets of run 042's markers in those boxes (``scripts/congestion_nets.tcl`` with ``BARV_CONGESTION_BOX``) are the host's own front-end nets: in host 5, 631 marker-net incidences are front end to front end and 567 front end and completion stage to front end, of 1,846; host 7 gives 793 and 630 of 1,909. The crossbars hardly appear there.

The density map (``scripts/density_map.tcl``, 10 um bins, the two bins at y = 30 and 40 um of each column) at each stage:

=======================================  ==========  ========  ============
10 um bin column                         placement   tree      global route
=======================================  ==========  ========  ============
host 5, x = 202 to 212 um                82 / 82%    90 / 89%  92 / 89%
host 7, x = 272 to 282 um                82 / 80%    86 / 85%  88 / 85%
host 1, x = 52 to 62 um                  82 / 82%    85 / 87%  87 / 87%
host 0, x = 12 to 22 um                  80 / 81%    83 / 86%  84 / 86%
host 5, x = 192 to 202 um (beside it)    46 / 45%    48 / 47%  49 / 47%
host 5, x = 212 to 222 um (beside it)    32 / 38%    34 / 40%  36 / 40%
densest bin of the core                  82%         90%       92%
=======================================  ==========  ========  ============

Each host's front end is packed into one 10 um column beside its page table's pin keep-out, with half-empty columns on either side, and the tree's hold buffers and the global-route repair add 4 to 10 points there. Density alone does not separate the hosts: host 1's column reaches 87% and holds under 112 violations in its 20 um bins, and host 0's 86% holds 617, against 5,395 in host 5 at 89 to 92%. What else makes hosts 5 and 7 the worst is not found. The placement aim (no bin over 85%) is met at placement and lost in the tree stage.

What fills host 5's column (trial count of cell area by name, x = 202 to 212 um, y = 22 to 52 um, 300 um2): at placement 202.4 um2, of which 124.1 um2 unnamed logic, 44.8 um2 the ``completion_slot`` registers and 13.9 um2 ``output_completion``; the column to its west holds another 60.5 um2 of ``completion_slot``. After the tree 221.0 um2: 9.3 um2 of clock buffers and the tree's load cells (``clkbuf``, ``clkload``), 5.7 um2 more logic from resizing, 0.7 um2 of hold buffers. So the column is the host's completion-slot store and the logic that reads it, and the tree's own cells, more than hold buffers, take it over the aim.

Finish and extraction
---------------------

The finish stage stopped at once on this first routed database of the flow since setup repair took up SLVT cells::

    [ERROR DPL-0050] No fillers found for SLVTN.

With fillers of every flavour in the netlist (commit 05ddc3d) it placed 480,219 fillers and filled the rows to 100% in 13 s. The views stage extracted both corners (one corner a session)::

    SS extracted default wns_ps -306.9 tns_ps -631694.0 hold_ps -20.1
    FF extracted default wns_ps -26.0 tns_ps -427.4 hold_ps -27.6

==================================  ====================  ==========================
figure                              run 042 (GR wires)    run 044 (bounded route, RC)
==================================  ====================  ==========================
SS setup WNS / TNS                  -95.6 ps / -44.5 ns   -306.9 ps / -631.7 ns
SS hold                             +10.1 ps              -20.1 ps
FF setup WNS                        +56.2 ps              -26.0 ps
FF hold                             -3.5 ps               -27.6 ps
==================================  ====================  ==========================

Worst setup per class at SS on the extracted SS parasitics (the trial class script of run 042 with ``read_spef`` in place of the global-route estimate, 20 worst endpoints a class)::

    offer        u_host5.stage_first[88]             -306.89
    input_port   u_host7.output_completion[24]       -218.27
    from_sram    u_lane0.filled[1]                   -130.90
    output_port  scan_out[1]                         -105.75
    to_sram      u_host0.u_page_table.u_macro/we_in   -95.16
    icg_enable   none violated                       +173.85

Of the 200 worst endpoints of the core_clk group, 109 are in host 5. The worst path runs from ``u_lane1.offer_any[5]`` to ``u_host5.stage_first[88]``: four nets on it have 0.17, 0.10, 0.09 and 0.07 ns of wire delay, with slews of 506, 306, 266 and 279 ps at their loads (a BUFx3 drives 67.5 fF), where the global-route estimate had let repair leave them. The route through the crowded front end made those wires longer than their guides. One cfg_clk path (``u_sequencer.move_state[1]`` to ``u_cfg.seq_req_q``, -96.4 ps) shows core_clk at 550.9 ps against cfg_clk at 399.5 ps on the extracted wires, where the global route read 502.5 and 462.1 ps.

Other views of the trial database: the pin order written from it equals the committed ``doc/pin_order.txt`` line for line; the GDS streamed with 177 cells.

Sign-off, partial
-----------------

``signoff run signoff/barv.toml -D stem=t044 -j 6 --only slack,clocks,electrical,power,ir,placement,grid,antenna,routing`` (signoff 1.6d) on the trial database as the finish stage of commit 05ddc3d wrote it (its netlist still had the port-name fault, which these groups do not read). Its lines::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 402 s
    PASS  power        4 of 4 items passed, 1542 s
    PASS  grid         7 of 7 items passed, 2664 s
    OPEN  electrical   10 of 19 items passed, 2883 s
            fail slew/func/SS: 1898 pins over; worst u_cfg_reset_sync.stages[1]$_DFF_PN1_/RESETN 10.03 ns (at most 0.32), ...
    OPEN  slack        38 of 63 items passed, 2885 s
            fail setup/func/SS: -0.30689 ns (at least 0), u_lane1.offer_any[5]$_SDFF_PP0_/QN to u_host5.stage_first[88]$_DFF_P_/D; 8111 of 52374 endpoints miss, by 617.8 ns in all
            fail setup/func/FF: -0.025975 ns (at least 0), ... 38 of 52374 endpoints miss
            fail hold/func/FF: -0.027577 ns (at least 0), u_host5.lane_queue[3].head_record[51]$_DFFE_PP_/QN to u_req_arbiter3.waiting_record[51]$_DFF_P_/D; 300 of 52374 endpoints miss
            fail output_setup/func/SS: -0.12531 ns (at least 0), u_host5.lane_queue[2].second_record[93]$_DFFE_PP_/QN to scan_out[1]
    OPEN  ir           0 of 2 items passed, 2963 s
            fail drop/VDD: 6.9709 % (at most 3), 48.8 mV at clkbuf_5_28_0_lane_clk[1] (115.614, 174.15)
            fail drop/VSS: 9.7439 % (at most 3), 68.2 mV at u_lane2.u_tag_table.u_macro (153.544, 98.16)

The 10 ns slew is on net ``_107024_``, the output of the netlist's only TIEHI, which reaches 267 pins: the write masks of the four tag tables and the unused reset pins of the synchronizers (``hilomap -singleton`` in synthesis; the only TIELO reaches 138). The placement stage now gives each load a tie of its own (commit 15a143f: 266 TIEHI and 149 TIELO on a placement of the same inputs, slack unchanged at -79.0 ps).

Static drop, read from sign-off's voltage files by 30 um bins: on VDD the strip above and between the lane macros (y = 150 to 185 um) stands at 42 to 49 mV across the whole width, the tag tables of lanes 1 and 2 at 45 mV, and the rest of the core at 17 to 37 mV; on VSS the tag tables of lanes 1 and 2 stand at 67.5 and 68.2 mV, those of lanes 0 and 3 at 41 mV, and the rest at 21 to 33 mV, except the north strip at 2 to 3 mV. The grid group passes (each rail in one piece). The workload's power is 172 mW. Half of the M8 straps are not joined to the grid below. Counting the via stacks of each rail by the height of their M8 strap (trial odb query): VDD has stacks under 5 of its 10 M8 straps (y = 26.5, 64.9, 103.3, 122.5, 160.8 um) and none under the other five (7.4, 45.7, 84.1, 141.6, 180.0 um); VSS has stacks under 6 of 10 (none at 23.3, 61.7, 100.1, 157.6 um). The stack from an M5 strap to M8 lands an M6 pad as tall as the M8 strap (1.57 um), and every strap without stacks lies over an M6 strap of the other rail (for example VDD at 180.0 to 181.6 um over VSS M6 at 180.73 to 181.02 um), so pdngen leaves the stacks out. The M8 pitch of 19.18 um is no multiple of the M6 pitch of 5.4 um, so this falls on about half the straps. The north strip's VDD strap is one of them, which matches the 45 to 49 mV there. A fix places each M8 strap clear of the other rail's M6 straps (for the VSS strap's lower edge, 5.865 um plus a multiple of 5.4 um puts both straps of a pair 0.85 um clear); the power-grid stage takes it since commit 1a510e2, whose pdn stage alone on the current tap database puts stacks under all 20 straps. Every added stack also takes about 25 M6 tracks out of the horizontal capacity along its strap, and M6 already carries the most global-route overflow, so the change still has to be judged at global route, and the drop measured again.

The clocks group ended after 9,004 s::

    OPEN  clocks       15 of 24 items passed, 9004 s
            fail port_skew/func/SS/core_clk: 0.056359 ns (at most 0.04717), u_lane1.c0_read_data[5]$_DFFE_PP_/CLK at 0.5946, mean 0.5383; 29 of 3739 port registers over
            fail slew/func/TT: 82.389 ps (at most 60), u_lane0.u_tag_table.u_collar.expected_checkerboard$_DFFE_PP_/CLK; 1 of 25291 pins over
            fail port_skew/func/FF/core_clk: 0.049644 ns (at most 0.04717), ... 9 of 3739 port registers over

Port-register skew is 56.4 ps at SS against 47.2 ps (run 015: 92.4 ps, 112 registers), all over-limit registers on core_clk, lane 1's the latest; one BIST collar register's clock slew is 82.4 ps at TT against 60 ps. The routing group (the kit's rules on the routed wires, tile by tile over 13,524 violations) had not ended after about 2 h 45 min and was stopped to close the session, so the run printed no verdict line.

Project checks
--------------

On the same route with the finish stage of commit cd5a61b (port nets named after their ports; ``make checks CHECK_STEM=...`` on the rewritten netlist and fresh SPEF)::

    CHECK chains 0.05 5.0 PASS
    CHECK scan_shift_sim 0 0 PASS
    CHECK idle_ratio 2.48 15.0 PASS
    CHECK collar_mux_levels 1 1 PASS

and on the first finish (same database, same timing)::

    CHECK xcheck 0 0 PASS
    CHECK slvt_share 0.79 28.0 PASS
    CHECK utilization 63.37 65.0 PASS
    CHECK port_skew 56.4 47.2 FAIL

On the first finish's netlist the chain trace stopped (``too many nested evaluations``) and Verilator refused the netlist for the shift and idle simulations (``%Error-ASSIGNIN ... Assigning to input/const variable: 'axi_wdata'``): ``buffer_ports`` had left each buffered port on a new net and the port's name on the net behind the buffer, so the written netlist had two nets of that name. The idle ratio splits as clock network 1.48 mW idle against 40.1 mW in the workload, sequential 0.85 against 38.5 mW, combinational 0.29 against 27.1 mW (TT, SS extraction, 35.9% of pins annotated from the simulation). Port skew: lane registers up to 56.4 ps at SS (``u_lane1.c0_read_data``), 24 test-pin registers on core_clk up to 55.2 ps, host registers 28.5 ps, AXI 4.9 ps, against 47.2 ps.

Diagnosis and next step
-----------------------

The router's end state, most of its violations and the worst setup paths come from the front ends of hosts 5, 7 and 3, where one column beside the page-table pin keep-out reaches 88 to 92% after the tree and the repairs. Whether more iterations would clear them was not tried in this trial. The next attempt belongs to placement and the tree stage: spread each front end across its region's width, and hold the front-end columns under the 85% aim after the tree's hold buffers and the repairs, not only at placement. Why hosts 5 and 7 end worse than host 1 at similar density is open.
