065: layout of the reset change on the block-share grid
======================================================

Run 078 is ``make cts`` and then ``make global-route`` at commit 0ef1281, eight threads, on the build folder that run 076 left. The RTL is that of commit 19760a8 (every use of the core reset from a clock edge) and the power grid that of commit c3e0ecd (record 063, core straps stopped 1.8 um from the macros). The stopped make of record 064 had already rebuilt the pdn and scan stages of c3e0ecd, so make rebuilt placement, stitch and tree; synthesis was not redone.

Run 079 is a trial outside make on a copy of run 078's tree database: the first route alone (``runs/065/gr_trial.tcl``, 4 threads, the stage's settings), the flow's detailed route bounded at iteration 0 (``BARV_DRT_END_ITER=0``), the finish and view stages, and sign-off's power and ir groups (``runs/065/chain.sh``, as it ran). Its aim is sign-off's reading of the static drop on the current grid, which needs a routed database. The route is unfinished, so no other figure of it is a sign-off candidate.

Placement and tree
------------------

make cts took 59.7 minutes for the three stages. Every placement and tree figure equals run 076's, so the 0.2 um of halo did not change the placement's outcome:

=========================================  ==========================
figure                                     run 078
=========================================  ==========================
placed cells, cell area                    127,039, 19,394.8 um2 (59%)
placement: SS WNS / TNS                    +0.9 / 0.0 ps
tree after repair: SS WNS / TNS            -9.3 / -62.3 ps
tree after repair: hold SS / FF            +12.3 / +9.5 ps
=========================================  ==========================

The flow's own static analysis (``runs/047/ir.tcl``, TT, activity 0.1, 162 mW) on this tree reads 8.92 mV on VDD (1.27%, lane 1's tag table) and 9.38 mV on VSS (1.34%, lane 2's tag table), as run 077 did on run 076's tree with the grid rebuilt. The cells alone stand at 4.5 and 4.2 mV, at clock buffers in the middle band.

Global route
------------

The stage took 2 h 46 min at eight threads (04:38 to 07:24 by the machine's clock), with run 079's router on the same machine for most of it.

=========================================  ==========================  ==========================
figure                                     run 076 (grid of 7f28e5a)   run 078 (grid of c3e0ecd)
=========================================  ==========================  ==========================
first route: overflowing edges             66                          54 (M6 22, M4 9, M7 9,
                                                                       M2 8, M3 3, M5 3)
first route: SS WNS / TNS                  -264.2 ps / -254.1 ns       -347.3 ps / -422.3 ns
first route: FF setup, hold SS / FF        +121.0, -2.8 / -19.0 ps     +65.0, -10.1 / -22.1 ps
after repair_design: overflowing edges     80                          77
setup repair, start                        -239.3 ps, 3,972 endpoints  -252.7 ps, 5,980 endpoints
setup repair, end (repair's own count)     -51.4 ps, 1,440 endpoints   -108.2 ps, 1,603 endpoints
hold repair                                stopped at -22.5 ps         -17.5 ps to +10.0 ps,
                                                                       158 buffers
end of stage: overflowing edges, markers   none written                84 (M6 34, M4 28, M2 10,
                                                                       M5 8, M7 4), 50 markers
end of stage: SS WNS / TNS                 none written                -106.6 ps / -49.5 ns
end of stage: FF setup, hold SS / FF       none written                +119.0, +17.2 / +7.3 ps
=========================================  ==========================  ==========================

The grid change moved the first route's wires enough to change its worst class. Every one of the 60 worst endpoints after repair starts at the awake copy of lane 0 (``lane_awake_copy[0].arbiter_host_awake_q``), the register that commit 19760a8 put on ``control_reset``. It sits on the ungated register branch, whose clock arrives after seven latency buffers at 549 ps, against 432 ps at the request arbiter that captures, and its fanout crosses the die to the request arbiters and the hosts' lane queues (one BUFx24 wire buffer 107 ps, the NAND3 behind it 190 ps at 48 fF)::

    Startpoint: lane_awake_copy[0].arbiter_host_awake_q[1]$_SDFF_PP1_
    Endpoint: u_req_arbiter2.input_record[56]$_DFFE_PP_
                            -106.6   slack (VIOLATED)

In the cfg_clk group the worst path after repair misses by 52.7 ps, from the sequencer's ``move_state`` (core_clk) into ``u_cfg.seq_req_q``, and the sequencer's ``move_state`` and ``ack_reg`` start 56 of its 60 worst paths. Synthesis had merged the copies that the RTL places beside each reader (below), so one flop per host fed every arbiter. Hold repair spent about 20 minutes at -1.177 ps on one scan input (``u_host6.lane_queue[3].second_record[78]/SI``) before it passed.

The end of the stage overflows 84 gcell edges, so its database is not taken into detailed routing. It stays in the build folder as ``11_groute.odb``.

Sign-off's static drop
----------------------

Run 079 routed the first route of run 078's tree (54 edges, the same route as the stage's first, written by ``runs/065/gr_trial.tcl``) with the flow's router bounded at iteration 0. Pin access took about 23 minutes and iteration 0 one hour, with the global-route stage and a bench run on the machine at the same time::

    [INFO DRT-0199]   Number of violations = 95911.
    [INFO DRT-0267] cpu time = 10:36:26, elapsed time = 01:24:09, memory = 45805.57 (MB), peak = 46546.97 (MB)

The memory rose through the iteration as in runs 043 and 044 (16.7 GB at 10%, 28.8 GB at 20%, 45.4 GB at 80%). A 32 GB swap file was added to the machine for this run (``/var/cache/swapfile``, not part of the flow), and up to 7 GB of it was in use. The finish stage filled the rows (457,884 fillers), and the view stage extracted both corners.

``signoff run signoff/barv.toml -D stem=../t079/12_finish -j 4 --only power,ir`` (signoff 1.6d) then read::

    PASS  power        4 of 4 items passed, 1084 s
    FAIL  ir           2 of 3 items passed, 1662 s
            fail pending/*: nothing fails under the pending row barv:ir: remove the row
            note: static, with ideal supplies: VDD over its 15 pin shapes on M9; VSS over its 15 pin shapes on M9
    figures: power_mw=171.23

    drop/VDD  1.164 % (at most 1.5), 8.15 mV at u_lane1.u_tag_table.u_macro (141.124, 98.16)
    drop/VSS  1.2286 % (at most 1.5), 8.6 mV at u_lane2.u_tag_table.u_macro (153.544, 98.16)

The workload's power is 171.2 mW (87.2 mW of it in the macros, 34.9 mW in the clock network), against 172 mW in run 044, and every pin is annotated. Both rails meet the block's share of 1.5%, with 2.35 mV and 1.9 mV to spare, at the tag tables of lanes 1 and 2 as the flow's own analysis had found. The ``barv:ir`` row of ``signoff/pending`` is removed, since sign-off fails a row under which nothing fails.

===============================  ===========================  ===========================
reading                          run 044 (grid of c375f05)    run 079 (grid of c3e0ecd)
===============================  ===========================  ===========================
sign-off: VDD                    6.97% (48.8 mV, north strip) 1.16% (8.15 mV, lane 1's tag table)
sign-off: VSS                    9.74% (68.2 mV, tag tables)  1.23% (8.6 mV, lane 2's tag table)
own analysis, tree: VDD / VSS    --                           8.92 / 9.38 mV (run 078)
===============================  ===========================  ===========================

The route under this reading is unfinished (95,911 violations), and its wires differ from a finished route's, so the drop is read again on the database that is signed off. The grid itself does not change after the pdn stage.

The project's own checks on the trial netlist and database (``make -k checks CHECK_STEM=build/t079/12_finish``)::

    CHECK chains 0.05 5.0 PASS
    CHECK scan_shift_sim 0 0 PASS
    CHECK xcheck 0 0 PASS
    CHECK slvt_share 0.20 28.0 PASS
    CHECK utilization 62.47 65.0 PASS
    CHECK port_skew 86.7 47.2 FAIL
    CHECK idle_ratio 2.39 15.0 PASS
    CHECK collar_mux_levels 1 1 PASS

The port-register skew misses on this route at 86.7 ps at SS (a test-pin register, lane 1's ownership-table collar flag) and 60.9 ps for the host port registers (``u_host1.skid_request``), against 56.4 ps on the trial route of run 044. This route had no repair on global-route wires and is unfinished, so the figure says little about a finished one, and the ``barv:clocks`` row stands.

Awake copies merged in synthesis
--------------------------------

The RTL keeps a copy of each gate enable beside every reader: one per host slice and, in each of the four request arbiters, one per host and one for the lane, each a ``(* keep *)`` register. In run 078's placed database only lane 0's copies of the host awake states exist as flops (``lane_awake_copy[0].arbiter_host_awake_q[0]`` to ``[7]``), spread from x = 61.6 to 269.5 um, and the nets of lanes 1 to 3 hang with one pin each (the RSZ-0104 warnings). The copies of one host have the same next value and the same reset, so opt_merge folded them, host slices' copies included, into one flop per host. A ``keep`` on a reg keeps its wire, not its flop. That single flop drives the worst paths above across the die.

The synthesis script now sets ``keep`` on the flops that drive the ``*awake_copy*awake_q`` wires, after ``proc`` and before the hierarchical pass. Synthesis then gives all 48 copy flops (8 host copies and 10 for each lane) against 16, and 114,455 cells against 114,357. Run 080 (``make place`` with ``FLOW_BUILD=build/t080``, eight threads) placed that netlist at -6.0 ps at SS (TNS -26.9 ps) with 126,725 cells and 19,334.2 um2, against +0.9 ps for run 078's netlist; synthesis and placement took 39.6 minutes. On run 080's placement the steps of the test command after synthesis pass: ``make early`` (lock, placement, exceptions, constrained 26 of 26 and sdc 30 of 30 pass, SIGNOFF PARTIAL), ``make check-floorplan`` (58.7% placed) and ``make check-floorplan-fault``. The tree and the global route of this netlist have not run, so whether the awake-copy class goes is not yet known.

Not done
--------

- Detailed routing of the stage's database: it overflows 84 edges, and the router has not ended on any database of the flow.
- The ECO, views, GDS and a full sign-off run. The slack, clocks, electrical, routing, drc and lvs groups have not run on a database of the current RTL.
- Sign-off's figures on run 079's iteration-0 route for slack and electrical, which would describe an unrepaired, unfinished route and were not taken.
- The tree, global route and later stages of the synthesis that keeps the awake copies.
