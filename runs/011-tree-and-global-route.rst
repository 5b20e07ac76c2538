011: scan, clock tree and global route of the design
====================================================

The placement of run 010 (commit d22a8db), taken on in ``build/barv``: `make groute` at 4 threads on the placement, and `make cts` (scan stitching and the clock tree) at 8 threads beside it.

Global route on the placement
-----------------------------

Fifteen congestion iterations took 35 minutes and left overflow on the horizontal layers::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1069640        648327           60.61%             3 /  0 / 228
   M4             1151713        717140           62.27%             3 /  0 / 451
   M6              881781        436819           49.54%             4 /  0 / 715
   Total          6818718       3752804           55.04%            10 /  4 / 1417

Of the 1,185 congested gcells, most lie in two columns at x = 100 to 120 um and 160 to 200 um, from the south edge up to about y = 60 um, beside the second and third page-table pairs, where the host request and completion pins of the middle hosts enter the die. The pin edges of the 64x256 macros have no congested gcell (DR10). With global-route parasitics and ideal clocks the worst path missed by 693 ps::

   u_lane3.offer_any[1] -> u_host1.stage_second[12]   -693.2   slack (VIOLATED)
   place29559/A  slew 669.5  wire 223.1 ps

The placement estimate had that wire straight and short of delay. Routed, the crossbar wires from the east lanes to the west hosts carry slews of 430 to 670 ps, so the route stage now repairs slew, load and setup on global-route parasitics before detailed routing, as the placement stage did on its estimate.

Scan and clock tree
-------------------

Stitching put the 25,282 scan flops on 12 chains of 2,106 and 2,107 flops. The tree stage built the 12 gated subtrees and the always-on branch, balanced the leaves (353 of 2,708 leaf nets delayed), set the SRAM clock pins about 50 ps ahead of the mean flop arrival and balanced ``cfg_clk`` to ``core_clk`` (mean arrivals 404.2 and 401.2 ps at SS). Repair then inserted 6,614 hold buffers::

   after tree   ss wns_ps -222.9 tns_ps -54629.7 hold_ps -81.8
   after tree   ff wns_ps 43.4   tns_ps 0.0      hold_ps -60.0
   after repair ss wns_ps -48.9  tns_ps -1210.1  hold_ps 14.0
   after repair ff wns_ps 164.9  tns_ps 0.0      hold_ps 9.5

=====================  ==============  ==============
at SS                  placed (010)    tree (011)
=====================  ==============  ==============
WNS                    -46.1 ps        -48.9 ps
TNS                    -1.3 ns         -1.2 ns
hold, worst            --              +14.0 ps
=====================  ==============  ==============

The tree stage took 35 minutes, 18 of them in setup repair on 1,234 endpoints.

Early sign-off groups on the tree database
------------------------------------------

`signoff run signoff/barv.toml -D stem=10_cts` with ``--only logic`` and with ``--only gatesim,placement,macros,grid,power,ir``, on the clock-tree database and its netlist::

   PASS  size         2 of 2 items passed
   FAIL  structure    2 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   ERROR power        extraction found no routed net
   ERROR ir           extraction found no routed net

Structure failed on the two scan lockup latches, 50 constant and 98 unread port bits, which the interface specifies as zero or ignored fields, and 19 buffers with no connection at all. The first three are now listed under ``[[allow]]`` with their reasons. The buffers are those that the scan reorder cut loose; the global-route stage removes them, so they are not allowed. The ``rtl`` check proved all but 202 of 79,842 compare points, which rest on 20,000 random cycles (completion queue bits of the hosts). Power and drop need a routed database.
