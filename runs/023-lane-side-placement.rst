023 and 024: the hosts' lane side out of the south band
=======================================================

In run 015 each host region held every host flop and its private gates, about 7,400 cells in the south 73 um, with the output queues and the completion stage among them. Those parts read and write lane-side state: the queue heads feed the lane arbiters (464 bits a host) and the completion stage selects from the lanes' offers (768 bits a host). Both runs split the host's registers by name into a front end and a lane side (``lane_queue``, ``stage_*``, ``lane_takes``) and size the regions from an area table at the block's mean density. Both ran from the frozen netlist of d22a8db through the placement stage and its congestion check, at four threads each, side by side, with the flow of commit d7b898f and the per-layer route reductions of the physical plan.

The macro script printed for both::

    mean density 0.535 (18198.9 um2 of cells with scan flops)
    region host0   4077 cells   644.7 um2, y   2.16 to  45.09, room  1206.7 um2; lane side   4210 cells   736.1 um2

Run 023 gave each host's lane side a region of its own in the middle band above its slice (y = 45 to 93-103 um). The global placer counts every region as blocked for the cells outside it, and the lane logic and crossbar arbiters were left at 59% of their room. Worse, a host's queue for the far lane stood up to 180 um from that lane's arbiter, and the worst path ran from ``u_host1.lane_queue[3].head_valid`` to ``u_req_arbiter3.input_record[9]``. Placement missed by 179.3 ps with a TNS of -96.9 ns, the wire length doubled, and 29 bins ended over 85%. It was stopped before its congestion check finished and is not taken.

Run 024 leaves the lane side in no region. The placer sets it between R2 and the arbiters, and the middle band from 70 to 110 um fills to 50-70%. The placement-stage global route, at the new per-layer reductions, overflows 9 gcell tracks against 1,417 in run 015 at a flat 0.25::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          6646945       3048367           45.86%             3 /  3 /  9

The worst placement path moved into lane 0 (ownership table to filter state, -74.4 ps) and the crossbar paths from a lane's admit register to a host queue follow at -62.7 ps. On global-route wires the worst path is the offer and grant loop from ``u_host1.lane_queue[2].head_valid`` through lane 2's arbiter to ``u_host0.lane_queue[2].head_record[78]`` (-365.8 ps), of which 397 ps is wire on three long nets with slews up to 509 ps. The placement stage had no setup repair and repair_design saw only placement wires. Run 024 is taken; setup repair was added to the placement stage and repair on global-route wires to the routing stage for the next run.

=========================================  ========  ========  ========
figure                                     run 020   run 023   run 024
=========================================  ========  ========  ========
setup WNS at placement (ps)                -35.8     -179.3    -74.4
setup TNS at placement (ns)                -0.85     -96.9     -10.5
bins over 85% / over 95%                   18 / 12   29 / 8    6 / 4
densest bin                                101%      103%      100%
placement global route, overflow           364 (1)   not run   9
placement global route, WNS (ps)           -693 (2)  not run   -365.8
cells after placement                      127,886   135,610   126,270
=========================================  ========  ========  ========

(1) run 020 at the tree database and a flat 0.10; (2) run 015 at placement, flat 0.25.

Not checked: neither run went past the placement stage, and the density aim (no bin over 85%) is not met by run 024. Its four densest bins sit at y = 30 to 40 um in front of the pins of the outer page tables.
