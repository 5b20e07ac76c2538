012: global route on the clock tree
===================================

The clock-tree database of run 011 (commit d22a8db), routing stage at 8 threads in ``build/barv``.

Clock rules and the congestion loop
-----------------------------------

The first two attempts, at the placement's adjustment of 0.25 and then at 0.1, each ran 15 congestion iterations (about 45 minutes), printed::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_host_clk\[5\]
   [INFO GRT-0102] Start extra iteration 1/15

and started all 15 iterations again. The router drops the non-default rule of one congested clock net at a time and repeats its iterations after each, and the tree had given the rule to 61 root nets. Both attempts were stopped. The stage now takes the rule off every net before global routing (``non-default rules taken off 61 nets``), so the clock wires route at the default width and spacing, and runs 10 iterations.

Global route at an adjustment of 0.1
------------------------------------

Ten iterations took about 25 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1261481        711659           56.41%             3 /  0 / 388
   M4             1294210        790553           61.08%             3 /  0 / 361
   M6             1143693        572860           50.09%             4 /  0 / 788
   global route ss wns_ps -469.0 tns_ps -1004942.8 hold_ps -104.3
   global route ff wns_ps -101.6 tns_ps -1681.7 hold_ps -95.7
   global route overflow markers 822

=====================  ===============  ===============  ===============
at SS                  tree (011)       global route     global route
                       estimated wires  placement (011)  tree (012)
=====================  ===============  ===============  ===============
adjustment             --               0.25             0.1
overflow (edges)       --               1,417            1,563
WNS                    -48.9 ps         -693.2 ps        -469.0 ps
TNS                    -1.2 ns          -1,222 ns        -1,005 ns
hold, worst            +14.0 ps         --               -104.3 ps
=====================  ===============  ===============  ===============

Against the tree's estimate, routed wires cost over 400 ps on the crossbar and the widest spread of hold. The overflow sits on the horizontal layers in the columns beside the middle page-table pairs (run 011), and M6 carries the most, where the power straps take 0.77 um of every 5.4 um.

Repair on these wires (``repair_design`` first) ran single-threaded for 16 minutes without printing its first progress line, and the run was stopped so that the stage could be split: global routing and its repairs now write ``11_groute.odb`` before detailed routing starts.
