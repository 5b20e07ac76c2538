009: local copies of the gate enables
=====================================

RTL of commit 0972129 (each host, lane and request arbiter reads its own copy of the gate enable), floorplan of commit 95b4bfb (tag tables at the centre ends of their lane slices), `make place FLOW_BUILD=build/r008` at 8 threads, 13 minutes including synthesis. Synthesis: 101,630 cells.

Placement at SS with ideal clocks::

   Design area 29449 um^2 59% utilization.
   wns max -83.77
   tns max -1014.21

Run 007 missed by 305 ps on the lane gate-enable register in the clock control. That path no longer appears among the worst. The worst path now runs from ``u_lane0.offer_any[7]`` to ``u_host7.completion_slot[2].completion[81]``: the completion crossbar from the west lane to the east host in one cycle, the same crossbar that led run 008 at global route. The miss is 83.8 ps against the aim of about 47 ps, so the placement aim of the trial netlist is still not met; the next RTL step is a register stage on the completion crossbar between the lane offers and the host completion slots (completion latency 4 of 6 cycles leaves room for one).

`make early FLOW_BUILD=build/r008` (signoff run --early on this placement)::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   SIGNOFF PARTIAL barv (not signed off): 5 passed

Not run on this placement: global routing, the clock tree, the mutants.
