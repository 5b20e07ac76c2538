010: completion stage in the hosts
==================================

RTL of commit d22a8db, floorplan of commit 95b4bfb, `make place` at 8 threads into ``build/barv``, 16 minutes including synthesis.

Run 009 missed placement timing by 83.8 ps on the completion crossbar, from a west lane's offer register through the east host's completion arbiter to the write enables of its completion queue. Each host now registers the completions that it takes in a cycle (two 96-bit registers and a count) and writes its queue from those registers in the next cycle. The stage holds back room, so the queue grows from three entries to four to keep the workload figure (with three entries it fell from 3,710 to 3,619 completions per 1,000 cycles). Completion latency becomes n+5 (n+6 with a host wake), within the limit of 6.

Synthesis: 114,306 cells (101,630 in run 009). Placement at SS with ideal clocks::

   Design area 30868 um^2 59% utilization.
   wns max -46.14
   tns max -1305.25

=====================  ==============  ==============
                       run 009         run 010
=====================  ==============  ==============
cells synthesized      101,630         114,306
cells placed           --              126,293
WNS at SS              -83.8 ps        -46.1 ps
TNS at SS              -1.0 ns         -1.3 ns
worst path             lane 0 offer    lane 0 ownership
                       to host 7 queue table to offer
=====================  ==============  ==============

The completion crossbar has left the worst paths. The worst now start at the read port of lane 0's ownership table (240 ps from clock to ``rd_out``) and end at the lane's own completion-queue offer registers (``offer_any``, ``offer_hosts``, ``filled``), inside the lane slice. The miss is within the aim of about 47 ps (5% of the period) for the trial netlist.

`make check-floorplan` passes every check (placed utilization 58.6% of the core, ceiling 65%; 25,282 scan flops on ``scan_en``, not stitched yet). `make early` (signoff run --early on this placement) passes lock, placement, exceptions, constrained and sdc on 85,176 timed endpoints. The mutants were not run on this commit in this record.
