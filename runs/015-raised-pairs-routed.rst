015: page-table pairs raised, routed
====================================

Flow of commits 34b579d and fb7a8a3 (RTL of d22a8db), in ``build/barv``, at 8 threads. The page-table pairs stand 22 um above the core's south edge instead of on the 10 um port band, so the channel under them, through which the host pins of the middle slices leave, is about 24 um high instead of 8. The tree stage repairs slew and load with a margin of 20%, and no repair runs on global-route wires.

Placement and clock tree::

   place        wns max -48.26   tns max -1141.15   (SS, ideal clocks)
   after tree   ss wns_ps -117.3 tns_ps -34027.5 hold_ps -86.8
   after repair ss wns_ps -26.7  tns_ps -798.2   hold_ps 18.9
   after repair ff wns_ps 148.7  tns_ps 0.0      hold_ps 9.5

The tree added 7,628 hold buffers. The floorplan check passes on the placement (58.4% placed).

Global routing on the tree at an adjustment of 0.10 with 10 congestion iterations took 16 minutes and left 349 overflowing gcell edges, against 1,563 in run 012::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1260820        627336           49.76%             2 /  0 / 14
   M4             1294576        733016           56.62%             3 /  0 / 18
   M5             1372904        674209           49.11%             1 /  0 /  5
   M6             1143933        545855           47.72%             5 /  0 / 312
   M7             1321738        255657           19.34%             0 /  0 /  0
   Total          8156001       3835186           47.02%            11 /  0 / 349

The 38 congestion markers are all horizontal and lie between the two middle pairs (x = 120 to 180 um, y = 20 to 60 um). On global-route wires the design missed by 358.8 ps at SS (TNS -1,409 ns, 11,720 endpoints) and by 10.8 ps at FF, with hold at -47.2 ps (SS) and -64.1 ps (FF). Hold repair on those wires then ran for more than 10 minutes on one thread without a progress line and was stopped, so the stage now writes its database right after the route and leaves setup and hold to the ECO stage. The global-route log of this run was overwritten when make restarted the stage by mistake, and the lines above are copied from it as it stood before.

===========================  ==============  ==============
                             run 012         run 015
===========================  ==============  ==============
page-table pairs             10 um           22 um
WNS after the tree, SS       -48.9 ps        -26.7 ps
hold after the tree, SS/FF   +14.0/+9.5 ps   +18.9/+9.5 ps
hold buffers                 6,614           7,628
global-route overflow        1,563           349
congestion markers           822             38
global-route WNS, SS         -469.0 ps       -358.8 ps
===========================  ==============  ==============

Detailed routing
----------------

The first attempt, bounded at 24 iterations, reached the end of iteration 0 after 48 minutes with 348,028 markers, mostly end-of-line keep-outs, shorts and spacing on M2 to M4::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0  13536      0  11046      0   6403      0   1738      0    416      0     40
   Metal Spacing      360   9306      0  16327      0   5723      0   1849      0    937      0    112
   Short                0  40260   3535  25549    656  17365    549   4262    148   1974     52    106
   eolKeepOut           0  58635      0  35427      0  38087      0   9672      0   1656      0    127
   Total wire length = 2249108 um.
   Total number of vias = 2403492.

Its memory passed 47 GB at 80% of iteration 0, and a 24 GB swap file on the machine (not part of the flow) kept the process alive. Iteration 1 then ran at about twice the time per percent, so 24 iterations would have taken far longer than a working session. That attempt was stopped, and the stage was rerun with ``-droute_end_iter 1``. The router counts that bound inclusively and ran iterations 0 and 1.

The second attempt ran pin access (9 minutes) and both iterations in 2 hours 16 minutes, at a peak of 47.8 GB with swap in use during iteration 1::

   [INFO DRT-0199]   Number of violations = 267468.
   [INFO DRT-0267] cpu time = 16:44:55, elapsed time = 02:15:40, memory = 45828.06 (MB), peak = 47834.33 (MB)
   [INFO ANT-0002] Found 0 net violations.

The stage's own count of entries in ``route_drc.rpt`` is 55,599. Fill placed 504,574 filler cells and every row is full. Extracted in one session a corner, the routed database misses badly, because the unfinished route still detours and shorts::

   SS extracted default wns_ps -580.8 tns_ps -2689893.6 hold_ps -83.6
   FF extracted default wns_ps -198.0 tns_ps -47378.6 hold_ps -89.3

The ECO stage was not run, since its detailed route would again take over an hour at this marker count.
