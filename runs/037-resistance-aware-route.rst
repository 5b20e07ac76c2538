037: what the global-route slack is made of, and resistance-aware layer assignment
==================================================================================

Trial scripts outside the flow, two threads each, on the tree database of run 035 (flow of commit 6922cd3): global routing as in the stage (layers, adjustments, ten congestion iterations), then ``estimate_parasitics -global_routing`` and the worst paths at SS. The first trial routes as the flow does; the second adds ``-resistance_aware`` to ``global_route``.

The worst paths on global-route wires are the lane-to-host offer paths, from a lane's ``offer_any`` register in the north slices to a host's ``stage_first`` or ``stage_second`` register in the south front ends: all of the 200 worst core_clk endpoints end on ``u_host*.stage_first`` or ``stage_second``. The worst, as reported (first trial)::

    616.9 ^ u_lane3.offer_any[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     66.2   28.4   52.0  773.8 v place23561/Y (BUFx6f_ASAP7_75t_L)
      2.2  160.0  328.1 1102.0 ^ _122226_/Y (OAI21x1_ASAP7_75t_L)
     38.8   86.3   49.1 1151.1 ^ place20354/Y (BUFx6f_ASAP7_75t_L)
      1.7   23.7  132.2 1283.3 ^ _122243_/Y (OR2x2_ASAP7_75t_L)
     41.8  280.0   77.7 1693.3 ^ _181533_/Y (OA21x2_ASAP7_75t_L)
      1.0  125.0  221.5 1914.8 v _181795_/Y (AOI211x1_ASAP7_75t_L)
   1417.2 ^ u_host2.stage_first[2]$_DFF_P_/CLK
   -532.7   slack (VIOLATED)

Three causes stand in it:

- Wire delay. Each stage that drives a net across the die (40 to 66 fF) shows 130 to 330 ps at the gate after it, which is the wire's RC, not the gate's. The kit's layer resistances are 46 ohm/um on M2 and 36 on M3 against 12 to 13 on M6 and M7, and the placement estimate uses one value of 32 ohm/um for every signal wire, so a long net that the router lays on a low layer is far slower than placement saw.
- Clock skew against the path. The launching lane branch (behind ``u_lane_gate3``) reaches its registers at 617 ps and the capturing host branch (behind ``u_host_gate2``) at 474 ps, so the path loses about 140 ps to the tree on global-route wires.
- Logic depth across the die. The offer is decoded and merged in the host front end after a die-crossing wire, which is the path that the closure plan names for a register stage or a local credit (RTL change, not made).

Resistance-aware layer assignment moves long critical nets to the low-resistance layers:

=======================================  ================  ===================
figure                                   flow's route      ``-resistance_aware``
=======================================  ================  ===================
congestion markers                       475               475
SS WNS on global-route wires             -532.7 ps         -431.8 ps
SS TNS                                   -836.9 ns         -668.7 ns
core_clk setup skew (report_clock_skew)  346.1 ps          327.5 ps
=======================================  ================  ===================

It gains 101 ps on the worst path with the same congestion. It is not yet in the flow: the global-route stage of run 036 was already running with the flow's route, and changing the stage would have started it again. It is the first change for the next global-route stage. The register stage on the offer path and the skew between the lane and host branches remain open.
