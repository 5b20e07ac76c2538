067: host readies in a core reset, a bound on the port-register move, and a new layout run
==========================================================================================

Run 085 is ``make global-route`` at eight threads from synthesis, on the RTL of commit 1bc9599 and the flow of commit 36a07b1 (the scripts it ran have the content of those commits; the commits were made while it ran). Runs 086 and 087 are trials outside make. Run 084, the global-route stage of record 066 with its hold repair bounded, was ended by the end of the session in the first iteration of its setup repair and wrote no database. Its first route and repair_design repeated run 081 exactly (46 and 49 overflowing edges, SS -359.4 ps, 1,564 buffers).

Host readies in a core reset
----------------------------

The interface allows a transfer in cycle f, in which a reset pin falls, and in cycle f+1, and none from f+2 until the reset ends. ``host_block`` is registered from ``control_reset``, which is registered from the synchronizer, so it is high only from cycle f+2. A host whose gate was closed and opened at the edge that ends cycle f, for a request offered in f-1, has its first gated edge at the end of f+1. At that edge it loaded its ready register from ``block``, still low, and its ``slice_reset`` at the same time, so ``host_req_ready`` was high in f+2, the request was accepted at the end of f+2, and the slice reset dropped it. The requests were never answered.

Commit 1bc9599 ORs ``control_reset`` into every host's ``block``. It is high from f+1, so the ready loads low at the first gated edge. A host that was awake loads its ready low at the same edge through its own ``slice_reset`` as before, and the release is unchanged, because ``block`` still follows ``control_reset`` one edge later. The lanes need no change: ``lane_req_valid`` is masked by the lane's ``slice_reset``, which a lane woken at the end of f loads at the end of f+1, and ``lane_cpl_ready`` by the lane's gate-enable copy, which ``control_reset`` clears at the end of f+1.

The resets run gains a case with every gate closed, in which host 2 alone, then all eight hosts, then host 5 while a read of host 0 wakes lane 1, offer a read in the cycle before ``core_rst_n`` falls between two edges. Every ``host_req_ready`` and ``lane_cpl_ready`` must be low from f+2 to the release, and every read must be taken after the reset and answered::

    BENCH FAIL: host_req_ready 00000100 lane_cpl_ready 0000 in cycle f+2 of a core reset that hosts 00000100 woke into (test resets, cycle 4623)

That is the RTL before the change, seeds 1 to 20. With the ready check switched off in a copy of the bench, the read taken in f+2 stayed open after 300 cycles. On commit 1bc9599 the bench passes 12 of 12 runs, with coverage at 98.6% of lines and 97.4% of branches and 30 of 30 mutants caught (``signoff run --only lock,design,bench,coverage,mutants``, 1,016 s at four jobs).

The bench's general reset monitor checks the readies only from cycle f+3, and the ``core_reset`` task drops the model's open requests in the middle of f+3, which is why the resets run passed on the faulty RTL. That monitor now checks ``host_req_ready`` and ``lane_cpl_ready`` from f+2 of every core reset in the bench, and ``axi_awready``, ``axi_wready`` and ``axi_arready`` from f+2 of every cfg reset, sampled on ``core_clk``; the model drops its open requests in the middle of f+2. On the RTL before commit 1bc9599, with the new case's own checks disabled in a copy of the bench, the monitor alone fails the resets run (seeds 1 to 5)::

    BENCH FAIL: host_req_ready 00000100 in cycle f+2 of a core reset (test resets, cycle 4624)

With the new case skipped as well it still fails, in the page-table write sweep, where a write to host 5's table opened host 5's gate at the edge that ends cycle f (``host_req_ready 00100000 in cycle f+2``, cycle 5441). No request was offered there, so nothing was lost, but the ready was high. On commit 739de56 the bench passes 12 of 12 runs, with 98.6% of lines, 97.4% of branches and 30 of 30 mutants (1,123 s at four jobs). The monitor checks only while the pin is low, not in the synchronizer's release cycles after it rises.

Port-register move
------------------

The tree stage moves a port register that is more than 25 ps from its clock's mean onto a leaf net of its own gate's subtree. It had no bound on a leaf's load: run 081's tree had one leaf of host 0 with 70 registers and one of host 7 with 39, where the builder's clusters hold at most 20. A leaf now takes moved registers only up to the largest load of any leaf before the move. Run 086 is the tree stage at commit eef7765, four threads, on run 080's stitched database:

=====================================  ==================  ==================
figure (estimated wires)               run 081             run 086
=====================================  ==================  ==================
port registers moved                   175                 175
largest offset after the move          about 24.7 ps       about 24.7 ps
largest leaf load                      70                  19
SS WNS after repair                    +0.4 ps             +0.2 ps
hold SS / FF after repair              +21.8 / +9.0 ps     +21.7 / +7.3 ps
=====================================  ==================  ==================

Run 081 ran at eight threads and run 086 at four, so the trees differ beyond the bound (after the tree and before repair, SS -195.6 ps in run 081 and -159.8 ps in run 086).

Hold leftovers
--------------

Record 066 left ``u_clock_control.host_request_seen[0]`` as a hold risk for the ECO stage, because ``insert_buffer -load_pins`` had stopped the tool with signal 8 in a session that had run no legalization. Run 087 tried it again on run 086's tree (``runs/067/hold_buffer_probe.tcl``, two threads). Both the variant after a ``detailed_placement`` and the variant with a ``-location`` at the register ran without a crash, and one BUFx2 moved the endpoint's hold slack at FF from +16.5 ps to +29.2 ps on estimated wires.

The ECO stage now follows its bounded hold repair with that step. Up to four rounds each take the 50 worst hold endpoints below zero, and each endpoint whose setup slack is at least 30 ps gets a BUFx2 at its register in front of the data pin. The step run alone on run 086's tree with a 12 ps threshold in place of zero (``runs/067/hold_leftover_step.tcl``) added 182 buffers in four rounds. Two faults of a first version showed there. Path ends kept across ``insert_buffer`` stopped the tool with an assertion in the timing graph, so the ends are read before any buffer goes in. ``get_property slack_max`` gives picoseconds, so a comparison with 30e-12 passed every positive slack; the setup slack is now read from a path end, in seconds. Record 066's probe used the same comparison, so its setup guard did not act. The step has not run on a routed database.

Run 085
-------

``make global-route`` started at 17:08 by the machine's clock and ended at 21:35 (4 h 27 min). Synthesis, floorplan, grid and scan flop swap took 5 minutes, placement 47 minutes, scan stitching 6 minutes and the tree 29 minutes, with trial run 086, the probes of run 087 and CI run 088 on the machine for part of that time. Placement ended at -19.5 ps at SS (TNS -707.8 ps, 126,393 cells, 19,307.5 um2), and CI run 088 gave the same figures on a clean clone. The tree stage reported::

    port registers 3853: 98 moved, largest offset from the mean 31.3 ps before, about 24.7 ps after
    leaf loads: at most 20 registers before the move, 20 after
    after repair ss wns_ps -0.2 tns_ps -0.2 hold_ps 10.8
    after repair ff wns_ps 139.9 tns_ps 0.0 hold_ps 9.3

The global-route stage took 3 h 0 min (first route 38 minutes, repair_design and its route 55 minutes, setup repair 53 minutes, hold repair and the final route 34 minutes):

==================================================  ==========================  ==========================
figure                                              run 081 (record 066)        run 085
==================================================  ==========================  ==========================
first route: overflowing edges                      46                          49 (M6 18, M4 13, M5 8)
first route: SS WNS / TNS                           -359.4 ps / -661.5 ns       -246.7 ps / -342.8 ns
first route: FF setup, hold SS / FF                 -78.4, -40.8 / -32.4 ps     +77.5, -21.4 / -37.9 ps
after repair_design: buffers, edges                 1,564, 49                   1,404, 59
setup repair, start                                 -304.8 ps, 5,291 endpoints  -159.2 ps, 4,531 endpoints
setup repair, end (repair's own count)              -188.3 ps, 899 endpoints    -73.4 ps, 60 endpoints
hold repair: endpoints in its round, end            1,368, stopped              632, -18.8 ps
end of stage: overflowing edges, markers                                        66 (M4 35, M6 14), 30
end of stage: SS WNS / TNS                                                      -149.4 ps / -36.8 ns
end of stage: FF setup, hold SS / FF                                            +84.9, +7.2 / -20.0 ps
==================================================  ==========================  ==========================

Setup repair ended at -73.4 ps with 60 endpoints, the worst on ``lane_awake_copy[2].arbiter_host_awake_q[0]``. The hold repair, the legalization and the incremental route that follow it then took the stage's end to -149.4 ps. Of the 60 worst endpoints at the end, 54 are reached from ``u_lane3.offer_any[1]`` and lie in host 1's completion stage (``u_host1.stage_first``), 28 from the sequencer's ``unit_reset`` and 27 from its ``move_state[1]``. The worst path crosses the die from lane 3 at the north-east to host 1 at the south-west through fourteen buffers that setup repair placed or resized, among them one wire of 125.5 ps (``rebuffer37332``) and one OR3x1 whose output wire takes 189.0 ps. The legalization after the hold repair moved cells by at most 14 um, and the incremental route rerouted 2,000 nets. The stage's database has no record of the same path before those steps, so how much of the 76 ps each step cost was not measured. Run 089 below shows that the path misses on its global-route wires and meets on placement-estimated ones.

Run 089 read the stage's database again outside make (``runs/067/setup_after_stage_probe.tcl``, four threads). On placement-estimated wires the same database misses by only 80.1 ps at SS (TNS -1.2 ns), and the worst path from ``u_lane3.offer_any[1]`` into host 1's completion stage meets by 41.3 ps, so the global-route wires cost that path about 190 ps. One more setup repair on global-route wires, without legalization or a new route, took the miss from -149.4 ps (854 endpoints) to -96.4 ps (TNS -14.4 ns, 630 endpoints), still on ``u_host1.stage_first[4]``::

       0* |  0 |   0 |  0 |  0 |  0 | +0.0% | -149.399 | -95327.2 | -36798.8 | 854 | u_host1.stage_first\[4\]$_DFF_P_/D
    final |  6 | 562 | 42 | 10 | 85 | +0.0% |  -96.397 | -94693.4 | -14371.9 | 630 | u_host1.stage_first\[4\]$_DFF_P_/D

The ECO stage repairs setup on extracted wires after the detailed route, where the same loss would be met again.

The hold repair's round covered 632 endpoints. It left ``u_host0.check_write`` at -18.8 ps at FF on its scan input, on a link from ``u_host1.input_request[18]``, and printed ``Inserted 13 hold buffers`` while its own table counted 768 by pass 610 (the RSZ-0032 count noted before). ``u_clock_control.host_request_seen[0]`` is not among the 20 worst hold endpoints at the end.

The 30 overflow markers overflow by one or two tracks each. They lie in two rows, around y = 56 um, above the page-table pairs where the hosts' front ends sit, and around y = 108 um in the middle band, with a few near lane 0's ownership table (x 103 um, y 162 um).

What was not done
-----------------

The detailed route, the ECO stage with its clock balance and hold-leftover step, the views and a sign-off run were not run on run 085's database in this session. The route needs the machine's whole memory and more time than was left, and a detailed route cannot be resumed in a later session. The port-skew check was not run on run 085's tree or global route.
