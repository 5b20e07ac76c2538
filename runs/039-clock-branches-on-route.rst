039: the lane clock branches grow on global-route wires
=======================================================

Trial script outside the flow, four threads, on the tree database of run 035 (flow of commit 6922cd3): the register clock latency per unit (mid-point of earliest and latest arrival at each register's clock pin, as the port-skew check takes it), first on the tree stage's wire estimate (``estimate_parasitics -placement``, clock wires at M5's resistance), then on a resistance-aware global route (``estimate_parasitics -global_routing``), with the worst hold endpoints of the second. No repair ran in between, so only the wires differ.

Mean register latency of core_clk at SS, in ps (the trial's table):

===========  ==========  ============  ========
unit         estimate    global route  growth
===========  ==========  ============  ========
u_host0..7   418 to 433  470 to 491    52 to 65
u_sequencer  421         481           60
u_lane0      436         484           48
u_lane1      486         611           125
u_lane2      452         545           94
u_lane3      434         517           83
other        442         524           82
===========  ==========  ============  ========

At FF the hosts grow by 35 to 45 ps and lanes 1 to 3 by 64 to 78 ps (lane 1: 290.2 to 367.6 ps).

The tree was balanced on the estimate, where the branches stand within about 70 ps of each other (lane 1 already the latest). On the route every branch is later, but lanes 1 to 3 by 30 to 60 ps more than the hosts, and lane 1 ends about 125 ps after the host mean. Hold follows it: of the 300 worst hold endpoints on the route, 261 are in lanes 1 to 3 (lane 1 141, lane 2 95, lane 3 25), led by the lane completion input registers::

    u_lane1.c0_read_data[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  425.67  368.24  -57.43 (VIOLATED)
    u_lane1.c0_tag[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  425.42  369.43  -55.99 (VIOLATED)
    u_lane2.c0_read_data[16]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  390.82  334.90  -55.92 (VIOLATED)

These are port registers, whose budgets the SDC sets at the mean register arrival once the tree is built, so a lane branch that runs late misses hold at its inputs and also breaks the port-register skew limit of 5% of the period (47.2 ps at SS), the limit that run 016 failed at 92.4 ps on lane registers. The worst hold slack of the route before any repair is -71.9 ps, and the worst setup slack -431.8 ps as in run 037.

Why the lane branches grow more than the hosts' is not yet found. The lane slices hold the replay queues and ownership tables, whose obstructions reach M4, so the lane clock wires over and between them are left M5 to M7 and may detour; that is a reading of the floorplan, not a measurement. The next step is to compare the routed length of the lane and host clock nets and, if they detour, to balance the tree on routed clock wires (a global route of the clock nets ahead of the tree's repair) or to give the lane branches their own room.
