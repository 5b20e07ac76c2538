008: tag tables out of the macro columns
========================================

Run 006 left its overflow in two upright bands, where each tag table stood in one column with a page-table pair below and a lane macro above, so that east-west wires through the middle band found no way past. The tag tables now stand at the end of their lane slice nearer the die centre, 2 um inside the slice, still facing their lanes (R0 for lanes 0 and 1, MY for lanes 2 and 3). Lanes 1 and 2 put theirs back to back at the die centre, and the columns above and below them are free of macros. The netlist and floorplan are those of run 006.

Every line of the floorplan check passed. Placement at SS with ideal clocks:

::

   [INFO RSZ-0038] Inserted 2313 buffers in 1471 nets.
   Design area 29354 um^2 58% utilization.
   wns max -44.59
   tns max -1297.27

Global routing:

::

   M2             1017564        615885           60.53%             4 /  0 / 737
   M4             1086969        690765           63.55%             4 /  0 / 755
   M6              841697        415760           49.40%             5 /  0 / 768
   Total          6470877       3645800           56.34%            16 /  4 / 2290
   [INFO GRT-0018] Total wirelength: 2484519 um
   wns max -1093.29
   tns max -3144937.25

The middle band is nearly clear. What overflow remains lies at the south centre, x = 80 to 160 um and y = 0 to 60 um, between the page-table pairs of hosts 2 and 3 and of hosts 4 and 5, where the output queues of the middle hosts leave for the lanes. In front of the macro pin edges the router marked 28 gcells at lane 1's tag table, 18 and 4 at the page tables of hosts 2 and 4, 16 and 2 at the ownership tables of lanes 2 and 1, and none at any replay queue.

============================  ===========  ===========
figure                        run 006      run 008
============================  ===========  ===========
WNS / TNS at placement (ps)   0.1 / 0      -44.6 / -1,297
overflow (gcell tracks)       5,974        2,290
congested gcells              3,907        1,561
wirelength (um)               2,452,022    2,484,519
WNS at global route (ps)      -677         -1,093
TNS at global route (ps)      -2,522,749   -3,144,937
============================  ===========  ===========

The worst path at global route now runs from ``u_lane3.offer_any[0]`` to a completion slot of host 0, the completion crossbar from the east lane to the west host in one cycle, about 250 um of wire. In run 006 the worst path was the host gate enable. Both are set by the RTL's registering of the crossbars and gate enables, not by where the tag tables stand, and placement varies by tens of ps from run to run. The flow keeps the new place of the tag tables for the lower overflow.

Not run: detailed routing, a clock tree on this placement, and a DRC of the power grid's via stacks.
