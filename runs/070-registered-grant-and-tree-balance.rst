070: the lane arbiter's grant registered in the hosts, and the ungated branch balanced in the tree stage
=======================================================================================================

The build cache of the earlier sessions was gone at the start of this one, so the flow ran again from synthesis. Commit 644f957 registers the lane arbiter's grant in the host slices, for the worst class of run 099's global route. Run 115 is the function groups of sign-off on that RTL. Run 116 is ``make place`` from synthesis on it. Commit 1622311 moves the balance of the ungated clock branch into the tree stage. Run 117 is ``make handoff``, which stopped in the tree stage on a fault of that balance, and run 118 is ``make handoff`` again, from the tree stage on.

Commit 644f957: the grant ends at one flop
-------------------------------------------

At the end of run 099's global-route stage, 57 of the 60 worst endpoints were host 0's queue entries for lane 3 (``u_host0.lane_queue[3].head_record`` and ``second_record``), reached from host 1's slot valid through lane 3's arbiter (record 069). The grant crossed the die back to the load enables of both queue entries, 232 flops per lane and host, so its last stage was a buffer tree of that size at the far end of two die crossings.

The host now registers the grant (``popped``), and the granted head leaves the queue at the next edge. While it waits, the queue offers the entry behind it, and counts the head as free: ``slot_valid`` and ``slot_data`` come from the second entry when ``popped`` is set, and the queue is full only when two entries wait for a grant. The grant ends at one flop per lane and host. The offered record is a 2:1 select between two registers of the slice, ahead of the crossbar. The read count (``read_pops``) is still taken in the cycle of the grant, from the offered record's write bit.

Run 115 (``signoff run --only lock,design,bench,coverage,mutants``, six jobs) passes all five groups: 16 of 16 bench items, 98.6% of lines and 97.4% of branches, and both mutant draws. The bench figures are those of the README before the change: 3,728 requests and 3,726 completions per 1,000 cycles, request latency 7 cycles with a lane wake and 6 awake, completion latency 5, BIST 7,686 cycles.

Run 116: placement
------------------

``make place`` from synthesis, 14:20 to 14:44, eight threads. Synthesis took about a minute and a half. The placement has 141,045 cells (20,701.3 um2, 521 SLVT), against 130,023 in run 099; 3,712 of the difference are the select cells of the offered records, and the rest was not broken down. The repair in timing-driven placement inserted 11,560 buffers (run 099: 10,161). The stage's setup repair started at -161.5 ps on 768 endpoints and ended at -28.5 ps on 12, and after legalization the stage reads -26.8 ps at SS (TNS -195.0 ps), against -113.8 ps (TNS -40.6 ns) in run 099. The worst paths run from host 0's ``popped`` for lane 3 into lane 3's input register: the select of the offered record, the crossbar and the one-hot data mux.

Commit 1622311 and runs 117 and 118: the tree
---------------------------------------------

The tree stage now takes buffers off the delay chain above the ungated subtree, nearest the subtree first, while the ungated registers' mean SS arrival lies later than 32 ps ahead of the gated registers' mean. The 32 ps is run 099's figure: there the ungated registers arrived 11.4 ps after the gated mean on the tree's estimate and 43.6 ps after it on the first global route. A buffer taken off is cut loose, and the global-route stage removes it with the scan reorder's loose buffers.

Run 117 stopped at the first buffer taken off (``cts: no clock arrives at control_reset$_DFF_P_/CLK``): the balance read clock arrivals after its edit without a new timing update, so no path reached the clock pins. A probe on the stitched database, a copy of the stage cut off after the chain search, printed the chain as seven single-load buffers (``clkbuf_regs_0_core_clk`` and ``delaybuf_12`` to ``delaybuf_17``) and the clock path of the register named in the error through them, intact. The stage now updates timing before each reading.

Run 118, the tree stage from 15:07 to 15:43::

    ungated branch before: 529 registers mean 517.6 ps, gated 24654 registers mean 522.5 ps
    ungated branch: clkbuf_regs_0_core_clk taken off, ungated mean 492.4 ps, gated mean 522.5 ps
    ungated branch after 1 buffers taken off: mean 492.4 ps, -30.1 ps from the gated mean
    port registers 3854: 256 moved, largest offset from the mean 47.2 ps before, about 29.1 ps after
    after tree ss wns_ps -373.2 tns_ps -424836.4 hold_ps -178.1
    after repair ss wns_ps -70.1 tns_ps -1990.2 hold_ps 13.7
    after repair ff wns_ps 168.3 tns_ps 0.0 hold_ps 9.5

Setup repair went from -263.8 ps on 3,055 endpoints to -69.0 ps on 16, the worst on lane 2's copy of the hosts' awake bits (``lane_awake_copy[2].arbiter_host_awake_q[0]``), and hold repair inserted 6,615 buffers (run 099: 7,640).

Where the hold buffers go (``runs/070/hold_buffer_census.tcl`` on the tree database, ``runs/070/hold_buffer_census_run118.txt``): of the first loads that are not hold buffers themselves, 3,557 are logic gate inputs, 1,176 register data pins, 649 scan inputs and 60 SRAM pins (chained hold buffers are counted at the end of the chain). By the register or cell they feed, the skid registers of the host inputs take 930, the hosts' queue entries 388, and lane C0's read data 160. The host inputs have a minimum input delay of zero from the mean clock arrival, so every host input path needs the skew of its register and its hold time in wire and cells. This is a count only; no change was made from it.

Global route
------------

The first route of run 118's global-route stage (21 min) reads -236.6 ps at SS (TNS -188.4 ns) and hold -16.8 ps SS and -46.1 ps FF, against -255.7 ps (TNS -422.2 ns) and -62.4 and -52.9 ps in run 099. It overflows 646 gcell edges (M5 181, M6 141, M7 115, M3 112, M4 66, M2 31). Of 530 overflowing boxes in the congestion report, 331 lie in the band 30 to 60 um above the south edge between x 60 and 240 um, over the hosts' front ends between the page-table pairs, and 113 in the column between x 150 and 180 um from y 60 um to the north edge, over lanes 1 and 2's tag tables and the channel between the lane slices 1 and 2.

The branches on the first route::

    global route clock arrival ss core_clk             n   529 min  499.7 mean  539.6 max  706.3
    ungated branch 539.6 ps, gated branches 582.1 ps

The gated branches' mean moved from 522.5 ps on the tree's estimate to 582.1 ps, and the ungated one from 492.4 to 539.6 ps, so the ungated registers now arrive 42.5 ps ahead of the gated mean instead of near it. Run 099's shift of 32 ps was not this design's: here the gated branches gained more on the route than the ungated one.

The 60 worst SS endpoints of the first route, by start and end::

     29 u_sequencer.ack_reg -> u_cfg.rdata_q
     18 u_host6.room_one -> u_lane1.offer
     18 axi_wdata -> u_cfg.write_data
      8 u_sequencer.move_state -> u_cfg.seq_index_q
      7 u_host5.lane_queue.popped -> u_req_arbiter0.input_record
      6 u_lane0.busy_reg -> lane_awake_copy.arbiter_host_awake_q

The request crossbar's loop is gone from the list; its data path (``popped`` into a lane input register) remains with 7. The completion crossbar (host 6's room into lane 1's offer, with 146 and 198 ps wire stages behind a BUFx6f and an AO222) and the configuration block's inputs lead.

``repair_design`` inserted 1,445 buffers in 849 nets. Setup repair started at -241.0 ps on 2,566 endpoints and ended at -218.7 ps with 1,190 left (263 buffers inserted, 2,163 cells resized). Hold repair inserted 193 buffers. The stage ended at 18:10, after 2 h 27 min (``runs/070/global_route_run118.txt``)::

    after repair ss wns_ps -220.2 tns_ps -35633.7 hold_ps 19.6
    after repair ff wns_ps 98.0 tns_ps 0.0 hold_ps -14.7
    global route overflow markers 488

The last incremental route overflows 689 gcell edges (M5 187, M6 185, M3 117, M4 99, M7 57, M2 44), against 144 in run 099. The 488 markers lie where the first route's did: 274 in the band 30 to 60 um above the south edge between x 60 and 240 um, and 128 in the column between x 150 and 180 um.

===============================  ===================  ===================
global-route stage, SS           run 099              run 118
===============================  ===================  ===================
placement                        -113.8 ps            -26.8 ps
placement, TNS                   -40.6 ns             -0.2 ns
tree, after repair               -115.0 ps            -70.1 ps
first route                      -255.7 ps            -236.6 ps
first route, TNS                 -422.2 ns            -188.4 ns
end of stage                     -223.2 ps            -220.2 ps
end of stage, TNS                -250.3 ns            -35.6 ns
end of stage, hold SS / FF       -30.4 / -38.0 ps     +19.6 / -14.7 ps
end of stage, overflow           144 edges, 86 marks  689 edges, 488 marks
cells at placement               130,023              141,045
===============================  ===================  ===================

The worst slack per class at the end of the stage::

    -220.2 core_clk u_host0.busy_register -> lane_awake_copy.arbiter_host_awake_q
    -108.6 core_clk u_host0.lane_queue.popped -> u_req_arbiter3.input_record
     -97.1 core_clk u_lane2.offer_any -> u_host2.stage_first
     -73.9 core_clk u_host5.u_cpl_arbiter.prefer_upper -> u_host5.stage_first
     -70.9 core_clk u_host7.u_cpl_arbiter.turn -> u_lane0.offer_hosts

The worst path leaves host 0's ``busy_register`` at 563.5 ps, behind three delay buffers of the gated branches, and reaches lane 2's copy of the awake bits, which the ungated branch clocks at 448.3 ps: 115 ps of the miss is skew between the two branches, of which the tree stage's balance made about 30 ps. On its way it crosses the die to the clock control and back, with a 138 ps wire stage and a 163 ps OR4x1. The second class is the request crossbar's data path (``popped``, the select, the crossbar and the data mux into lane 3's input register), 112 ps behind the first.

The registered grant took the crossbar loop off the list and TNS at the end of the stage from -250.3 to -35.6 ns. The ungated balance in the tree stage overshot: on this design's route the gated branches gained 60 ps and the ungated one 47 ps, so the lead of 32 ps on the estimate became 42.5 ps on the route, and the gated-to-ungated paths (busy bits into the awake copies and gate enables) pay for it. The congestion is new, and it is the reason the detailed route was not run.

Run 118's detailed route
------------------------

``make handoff`` went on into the route stage at 18:10. With 488 overflow markers the detailed route was not expected to converge in the time left (run 043 stood at 13,524 violations after iteration 4 from 412 markers), so the run was stopped at 20% of iteration 0 (32.7 GB), and no routed database was written.

Runs 119, 120 and 122: where the overflow comes from
----------------------------------------------------

Run 119 is ``make groute`` on run 116's placement, the global route of the placed design with ideal clocks and no scan links (15 congestion iterations, 18 min 23 s): it overflows one gcell edge (M6), with 2,233,720 um of wire on 143,619 nets. The same cells after scan stitching, the tree and its repairs overflow 646 edges on the global-route stage's first route, with 2,447,802 um on 158,553 nets. So the placement is routable as placed, and what the stages after it add fills the band over the hosts' front ends and the column over lanes 1 and 2's tag tables: about 214,000 um of wire more (9.6%), of which the scan links are 62,236 um (25,355 links, mean 2.45 um, read on run 118's tree), and the rest the clock nets (held to M4 to M7), the hold and balance buffers and the repairs, which were not measured apart.

Run 120 repeats the stage's first route on run 118's tree, outside make (``runs/070/resistance_aware_probe.tcl``, six threads), with and without resistance-aware layer assignment::

    resistance_aware 1: 646 edges, ss wns_ps -236.6 tns_ps -188436.8 hold_ps -16.8 (the stage's own first route)
    resistance_aware 0: 706 edges, ss wns_ps -401.7 tns_ps -276740.8 hold_ps -30.1

Resistance-aware assignment is not the cause: without it the route overflows more and misses by 165 ps more.

Run 122 is a trial of a lower placement density (0.62 for 0.70) in a separate build, from synthesis: its placement reads -75.1 ps at SS (TNS -3.5 ns) with 141,498 cells, against -26.8 ps at 0.70. Its global route of the placed design was stopped, since run 119 had shown that the placed design is not where the overflow arises; the trial went on through scan stitching and the tree, to read the stage's first route on a spread placement.

Run 122 went on through scan stitching and the tree (the stage ended at -173.3 ps at SS, TNS -3.9 ns, against -70.1 ps at 0.70, with 6,580 hold buffers), and ``runs/070/resistance_aware_probe.tcl`` read the stage's first route on its tree (six threads, resistance-aware)::

    first route, density 0.62: 377 edges (M5 103, M6 80, M7 74, M3 55, M4 43, M2 22)
        ss wns_ps -241.3 tns_ps -169136.7 hold_ps -46.9
        ff wns_ps 49.5 tns_ps 0.0 hold_ps -83.3
    first route, density 0.70 (run 118): 646 edges, ss -236.6 ps (TNS -188.4 ns), hold -16.8 SS / -46.1 FF

Spreading takes 42% of the first route's overflow away at the same setup miss on the route, at a cost of 48 ps on the placement's own estimate, 103 ps after the tree's repair and 30 to 37 ps of hold. It does not remove the overflow alone, and it was not taken into the flow.

Run 121: CI
-----------

``.ci/run`` on a clean clone of commit d2b67ea with an empty HOME, 18:36 to 19:15, beside runs 120 and 122: the function groups (279 s), ``make place`` (1,806 s), the early sign-off run (173 s), the floorplan check and its fault case pass (5 passed, 0 failed). Its placement has 141,131 cells (536 SLVT) and reads -51.0 ps at SS (TNS -1.1 ns); it differs from run 116's because synthesis names some buffers in a different order on each run.

What was not done
-----------------

- No database of the current RTL was routed in detail, finished or signed off. Run 118's global route overflows 689 edges and misses by 220.2 ps at SS; its detailed route was stopped in its first iteration.
- The room that scan stitching, the tree and its repairs need on top of the placement is not made. Run 122 (density 0.62) took the first route's overflow from 646 to 377 edges and is not taken into the flow; no placement change is committed.
- The tree stage's ungated lead is a fixed 32 ps taken from run 099, and on run 118's route it overshot by about 42 ps. A balance measured on global-route wires is not made.
- The tree stage's 6,615 hold buffers were counted by load, not reduced.
- The probe that found run 117's fault was a copy of the tree stage cut short after its chain search, with a few lines of printing. It is not committed; what it printed is given above.
