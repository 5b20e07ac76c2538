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

Sign-off and own checks
-----------------------

``signoff run signoff/barv.toml -D stem=12_finish -j 8 --record`` was started on the routed database with its GDS. It was stopped after 2 hours, in the SDC audits of its timing groups, which ran 41 minutes for func at SS on one thread and had reached mbist at SS. It therefore gave no verdict, wrote no report.json and recorded nothing in ``runs/signoff.csv``. Power, drop, routing, clocks and macros were not printed before the stop, and stand in ``signoff/pending`` as not judged. Of the printed groups, the function, equivalence, crossing and placement groups pass as on the tree database. The layout groups fail as an unfinished route must::

   FAIL  drc          3 of 22 items passed, 1114 s
   FAIL  lvs          6 of 7 items passed, 1717 s
         fail shorts: 2006 shorts: VDD to VSS to _000001_ to _000013_, host_cpl_data[116] to net32682, ...
   FAIL  electrical   9 of 19 items passed, 3225 s
         fail slew/func/SS: 6487 pins over; worst u_core_reset_sync.stages[0]$_DFF_PN1_/RESETN 13.49 ns (at most 0.32)
         fail port_buffers: 14 ports meet logic with no buffer or pad between: cfg_rst_n, core_rst_n, host_cpl_ready[0], ...
   FAIL  slack        35 of 63 items passed, 3229 s
         fail setup/func/SS: -0.58075 ns (at least 0), u_lane3.offer_any[1]$_SDFF_PP0_/QN to u_host1.stage_second[51]$_DFF_P_/D; 12087 of 52373 endpoints miss
         fail hold/func/FF: -0.089295 ns (at least 0), u_cfg.seq_index_q[2]$_SDFFE_PP0P_/QN to u_sequencer.access_index[2]$_DFFE_PP_/D; 689 of 52373 endpoints miss

The DRC markers of the rules that stock blocks never break lie mostly at the east edge, x = 275 to 285 um and y = 29 to 48 um, where the cause has not been looked into. The reset synchronizer's 13.5 ns slew and the VDD to VSS short point at the route's shorts rather than at the netlist, since the tree database had no such slew.

The project's checks ran on the routed netlist and its SPEF (``make checks CHECK_STEM=build/barv/12_finish``)::

   CHECK chains 0.05 5.0 PASS
   CHECK scan_shift_sim 0 0 PASS
   CHECK slvt_share 0.00 28.0 PASS
   CHECK utilization 61.78 65.0 PASS
   CHECK port_skew 92.4 47.2 FAIL
   CHECK idle_ratio 2.46 15.0 PASS

The port skew fails on the lane registers (up to 70.8 ps from the mean at SS) and on 25 registers behind the test pins (92.4 ps), while the host (44.2 ps) and AXI (4.5 ps) registers are within their bars. The idle-ratio check failed on its bad input (12 clock gates tied open, 67.76%), as it must.

Not run: the ECO stage, the views and GDS of the hand-off stem, a full sign-off run to its verdict, and ``make signoff`` end to end. A whole run at this size needs about six SDC audits of 40 minutes each, on top of the two hours seen here.
