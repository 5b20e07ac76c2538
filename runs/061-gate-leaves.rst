061: root-level clock gates on leaves of their own size
=======================================================

On the first route of run 061 the worst path at SS ran from ``u_req_arbiter1.waiting_valid`` (lane 1's branch) to ``u_host7.lane_queue[1]`` with the launch clock 98 ps later than the capture clock. The difference sits at the top of the tree. One leaf buffer of core_clk, ``clkbuf_leaf_0_core_clk`` at (173.2, 122.9) um, drove the gates of lanes 1, 2 and 3 at x = 84, 214 and 220 um through 57.5 fF of unbuffered wire. Lane 1's gate saw a slew of 104.4 ps there and took 96.0 ps, where host 7's gate took 18.7 ps:

::

     4   57.5  104.4   47.5  256.8 ^ clkbuf_leaf_0_core_clk/Y (BUFx8_ASAP7_75t_L)
     1    1.7   19.6   96.0  352.8 ^ u_lane_gate1.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     ...
     3    6.6   19.1   32.0 1161.2 ^ clkbuf_leaf_1_core_clk/Y (BUFx8_ASAP7_75t_L)
     1    1.2   12.1   18.7 1179.8 ^ u_host_gate7.u_icg/GCLK (ICGx2_ASAP7_75t_L)

The tree builder treats the twelve gates as the macro sinks of core_clk and groups them by its own default:

::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 93.6 um.

The gates stand at the centres of their branches, so a group of 93.6 um joins gates of different slices on one long wire, which the tree balances on estimated wires and the router then lays on M4 to M7. The tree stage now limits a group of gates to 20 um (``-macro_clustering_max_diameter 20``, commit c1f8bde). The gates of lanes 0 and 1 and of lanes 2 and 3 stand 5 to 7 um apart and still share a leaf, each beside them.

The trial rebuilt the tree on run 064's stitched database at four threads and ran the first route with the stage's branch report (``runs/061/make_route_branches.sh``, four threads):

====================================  ======================  =======================
figure, run 064's stitched database   groups up to 93.6 um    groups up to 20 um
                                      (run 064, 8 threads)    (trial, 4 threads)
====================================  ======================  =======================
tree: hold buffers (database)         7,287                   7,208
tree after repair: SS; hold SS / FF   -0.8; +17.0 / +9.5 ps   -0.5; +21.8 / +8.6 ps
tree: densest 10 um bin               81%                     81%
first route: overflowing edges        43                      45
first route: wire length (um)         2,196,203               2,196,047
first route: branch means at SS       507.3 to 566.3 ps       496.6 to 525.6 ps
first route: lane branches            511.5 to 566.3 ps       496.6 to 501.6 ps
first route: SS WNS / TNS             -325.9 ps / -342.6 ns   -216.4 ps / -277.6 ns
first route: hold SS / FF             -45.1 / -44.8 ps        -24.6 / -43.7 ps
first route: worst path at SS         u_host4.busy_register   u_host7.u_cpl_arbiter
                                      to host gate 3 enable   .prefer_upper[0] to
                                                              u_host7.stage_first[32]
====================================  ======================  =======================

The lane branches now arrive ahead of the host branches on the first route instead of up to 59 ps after them. The hold repair printed 4,624 and 2,564 inserted buffers (RSZ-0032), but the databases hold 7,287 and 7,208 instances named ``hold``, so hold buffering barely changes. The difference between the printed and the database counts was not looked into. The mean arrival of the core_clk registers on estimated wires moves by 7 ps (419.8 against 426.9 ps). The flow's run of this tree at eight threads (run 070) gave the same tree.

A second placement does not repeat the gain. On CI run 065's stitched database (a fresh synthesis, run 067) the builder's default had not joined distant gates: the lane gates of 0 and 1 and of 2 and 3 shared leaves beside them, and the branches already lay within 17 ps on the first route (run 068, the default tree rerun with the branch report at two threads). With the 20 um groups (run 069, four threads) the lanes stay within 26 ps of each other, but host 7's branch arrives at a mean of 561.4 ps (up to 640.4 ps) against 504.4 ps with the default tree, and the branches spread over 64 ps:

========================================  =======================  =======================
figure, CI run 065's stitched database    default groups (068)     20 um groups (069)
========================================  =======================  =======================
first route: overflowing edges            48                       45
first route: branch means at SS           493.1 to 510.2 ps        497.8 to 561.4 ps
first route: SS WNS / TNS                 -237.6 ps / -392.8 ns    -226.6 ps / -247.3 ns
first route: hold SS / FF                 -2.5 / -23.8 ps          -45.8 / -59.6 ps
========================================  =======================  =======================

Host 7's gate stands at the same place in both trees (x = 160 um, 60 um west of the middle of its registers) on a leaf buffer 1.5 um away, so its late branch comes from below the gate, not from the grouping. The tree stage sets each gate at the middle of its registers (x = 225.8 um for host 7, ``cts.rpt``), yet in both tree databases the host gates stand between x = 103 and 173 um. The builder itself moves them: read before and after ``clock_tree_synthesis`` on CI run 065's stitched database, host 7's gate went from (225.8, 66.2) to (160.1, 63.2) um. Holding them there was tried on the same database (run 071: the gates set FIRM after the stage's legalization, four threads, with the 20 um groups). The host gates then stayed at the middle of their registers, but every branch arrived later on the first route (means 564.1 to 650.2 ps, hosts 0 and 7 the latest, against 497.8 to 561.4 ps), setup at SS fell to -316.1 ps and hold to -87.0 ps at SS and -73.1 ps at FF, with 55 overflowing edges. The builder's own placement of the gates is kept. The same trial on run 064's database was stopped before its tree was done. The 20 um groups stay in the flow because they remove a 135 um unbuffered clock wire that the default can build, but the gain in slack rests on one placement, and the spread of the branches on route wires is still open.
