014: page-table pairs raised from the south edge (trial)
========================================================

A trial on the flow of run 013, in a separate build folder, with one change that is not committed: the page-table pairs stand 22 um above the core's south edge instead of 10 um (the port band), so the channel under them, through which the host pins of the middle slices leave, is about 20 um high instead of 8. In flow/macros.tcl the pairs' ``south_y`` was taken from a new setting of 22 um in place of ``port_band``. The lane macros were not moved. `make place`, `make check-floorplan` and `make groute` at 8 threads.

Placement at SS with ideal clocks::

   Design area 30810 um^2 58% utilization.
   wns max -36.10
   tns max -580.44

=====================  ==============  ==============
                       run 010         run 014
=====================  ==============  ==============
page-table pairs       10 um           22 um
cells placed           126,293         125,799
WNS at SS              -46.1 ps        -36.1 ps
TNS at SS              -1.3 ns         -0.58 ns
worst path             lane 0 table    lane 3 table
                       to its offers   to its offers
=====================  ==============  ==============

The floorplan check passes on it (utilization 58.5%, keep-outs, pin sides, orientation). Global routing overflowed after its first pass and stopped in the fourth congestion iteration with a tool error::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (33, 228) usage=65535 limit=3300

A usage of 65,535 is the counter's ceiling, not a demand that the design makes. Run 011 routed the same netlist through 15 iterations without it. The error was not investigated further in this run, so the trial gives no overflow figure and the change is not taken into the flow yet.
