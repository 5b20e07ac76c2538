033 to 035: front ends spread by the legalizer
==============================================

In run 031 the bins right in front of a page table's pins ended 89 to 98% full, and global routing overflowed inside the front ends of hosts 5 and 7. Two ways of spreading the cells were tried side by side at four threads on the flow of run 031.

Run 033 pads every front-end cell (the members of the host regions) by one site on each side in the legalizer alone (``dpl::set_padding_inst``). The global placer does not read that padding, so the wires keep their length and only the legalizer spreads the front ends into the room of their regions. No bin ended over 85%, the densest at 83%, and placement closed within 2.7 ps. Global routing of its tree database overflowed 783 edges.

Run 034 pads every cell by one site in the global placer (``-pad_left 1 -pad_right 1``). The wires grew, 6 bins still ended over 85%, and global routing overflowed 2,456 edges. It is not taken.

Run 035 is the flow with run 033's padding at eight threads. Placement ended at -79.0 ps (TNS -0.32 ns), where run 033 at four threads ended at -2.7 ps; the thread count changes the placement, and the tree's repair brought both to -1.8 ps at SS, with hold at +16.8 and +9.6 ps. The density map gave no bin over 85% and a densest bin of 82%, so the placement aim of the closure plan is met. The global placer still ends its routability passes with GPL-0089 and reverts. Global routing of the tree database (trial script, four threads, first route only) overflowed 673 edges, the fewest of any run so far::

    M2              707555        389314           55.02%             2 /  0 / 128
    M4             1162012        763030           65.66%             3 /  0 / 217
    M6             1008061        555779           55.13%             5 /  0 / 259
    Total          6644107       3527984           53.10%            13 /  7 / 673
    global route ss wns_ps -532.7 tns_ps -836889.2 hold_ps -109.0
    global route ff wns_ps -133.1 tns_ps -15493.4 hold_ps -96.4

Its 475 markers stand inside the front ends of hosts 5 and 7 (about 200), in the band just above the pairs (about 75), beside the tag tables at y = 100 to 130 um (about 80), and along the north port band (about 75). The flow of runs 031 and 033 is taken with it: pairs at 15.12 um, host pins out of the pair columns, front-end regions up to the pair tops, east pins in the middle band, and front-end padding in the legalizer.

==============================  ===============  ===============  ================  ===============
figure                          run 031          run 033          run 034           run 035
==============================  ===============  ===============  ================  ===============
threads                         8                4                4                 8
placement WNS                   -27.1 ps         -2.7 ps          -18.9 ps          -79.0 ps
bins over 85% / densest         9 / 98%          0 / 83%          6 / 96%           0 / 82%
tree stage WNS, SS              -1.8 ps          -1.8 ps          -13.0 ps          -1.8 ps
global route demand (tracks)    3,453,912        3,515,596        3,708,464         3,527,984
global route overflow           824              783              2,456             673
M6 / M4 / M2 overflow           352 / 272 / 174  286 / 223 / 155  1013 / 638 / 415  259 / 217 / 128
global route SS WNS             -479.0 ps        -505.1 ps        -694.3 ps         -532.7 ps
==============================  ===============  ===============  ================  ===============

The overflow has not reached zero, so detailed routing was not started from any of these routes. ``scripts/congestion_nets.tcl`` on run 035's route gives the front ends' own nets as the largest classes, and the crossbar classes of run 027 are down to a few hundred incidences::

    markers 475, nets 5537, marker-net incidences 8624
      1906  host.front -> host.front
      1498  host.front host.stage_ -> host.front
       685  host.front -> host.lane_queue
       659  lane -> lane

Why the front ends of hosts 5 and 7 overflow while hosts 1 and 3, with the same shape and mirror, do not, is not yet found. Below the pair tops the eight host columns hold about the same cell area after the tree (687 to 727 um2, with 280 to 538 hold buffers each), so it is not a matter of more cells. The router's markers inside hosts 5 and 7 give a horizontal capacity of 18 to 22 tracks a gcell where those in host 3 give 25 to 27, so something takes routing resources there. The power grid differs little between those columns at y = 15 to 59 um (M2 to M5 via stacks: 733 in host 5, 652 in hosts 1, 3 and 7, 815 in host 0, which does not overflow), so the grid alone does not explain it, and the cause is open.

The global-route stage itself then ran on run 035's tree database at eight threads. Its first route repeated the trial's exactly (673 edges, -532.7 ps). repair_design on global-route wires took about 45 minutes on one thread and inserted 2,166 buffers on 1,226 nets with slew misses::

    [INFO RSZ-0034] Found 1226 slew violations.
    [INFO RSZ-0038] Inserted 2166 buffers in 1226 nets.

After the legalization that follows it, the incremental route of the changed nets printed nothing for 29 minutes and was stopped at the end of the session, as in run 025. No ``11_groute.odb`` of the current flow exists, and the setup and hold repair on global-route wires has still never run.

