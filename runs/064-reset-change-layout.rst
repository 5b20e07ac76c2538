064: layout run of the core reset change and the new grid
==========================================================

Run 076 is ``make global-route`` from synthesis at eight threads on a clean build folder, with the RTL of commit 19760a8 (every use of the core reset from a clock edge, and table writes cut short by a reset answered by whether they were made) and the power grid of commit 7f28e5a (record 063). The flow's other stages are those of commit c1f8bde. It started at 23:41 by the machine's clock; placement ended at about 00:12, the tree at 00:37.

Figures
-------

=========================================  ==========================  ==========================
figure                                     run 070 (commit c1f8bde)    run 076
=========================================  ==========================  ==========================
placed cells, cell area                    not kept                    127,039, 19,394.8 um2
placement: SS WNS / TNS                    -14.9 / -279.1 ps (run 064)  +0.9 / 0.0 ps
tree after repair: SS WNS / TNS            -0.5 / -0.8 ps              -9.3 / -62.3 ps
tree after repair: hold SS / FF            +21.8 / +8.6 ps             +12.3 / +9.5 ps
first route: overflowing edges             32                          66 (M6 25, M4 22, M5 6,
                                                                       M2 5, M3 5, M7 3)
first route: wire                          2,195,845 um                2,246,978 um after
                                                                       repair_design
first route: SS WNS / TNS                  -252.0 ps / -311.7 ns       -264.2 ps / -254.1 ns
first route: FF setup                      +71.1 ps                    +121.0 ps
first route: hold SS / FF                  -20.2 / -46.6 ps            -2.8 / -19.0 ps
branch means at SS, first route            495.5 to 528.4 ps           484.3 to 505.1 ps
after repair_design: overflowing edges     not kept                    80 (M4 37, M6 18, M5 10)
setup repair, start                        -168.5 ps, 4,272 endpoints  -239.3 ps, 3,972 endpoints
setup repair, end (repair's own count)     -87.0 ps                    -51.4 ps, 1,440 endpoints
hold repair                                -3.7 ps left after about    from -35.9 ps; stopped at
                                           25 min                      -22.5 ps (iteration 20)
=========================================  ==========================  ==========================

The worst endpoint at the start of setup repair is host 3's gate enable in the clock control (``u_clock_control.host_gate[3].enable/D``), as in the first route of the new grid on run 073's tree (record 063), where host 4's busy register drove 27 fF at 352 ps of slew before repair. The busy flags of all twelve slices meet in the clock control, beside the clock root, and their wires cross the middle band.

The first route overflows 66 edges against 32 in run 070 and 60 for the same grid on run 073's tree (record 063). The grid's share of that is the doubled core M5 straps with their M2-to-M5 vias and four more pairs of stacks, which close M4 and M6 tracks (M4 22 against 5, M6 25 against 11).

Static drop
-----------

The flow's own analysis (``runs/047/ir.tcl``, TT, activity 0.1, 162 mW) on the tree database of this run read 10.6 mV on VDD, in the first row above the lane macros, and 9.4 mV on VSS at lane 2's tag table. That row's rail had lost its M2-to-M5 vias to pdngen, and with the core straps stopped 1.8 um from the macros (commit c3e0ecd) the same database reads 8.9 mV on VDD (record 063, run 077). Commit c3e0ecd changes the pdn stage, so the next make rebuilds from there.

Not done
--------

Setup repair on the global-route wires runs on one thread. It had started by 02:07 by the machine's clock and had ended by 02:46. It ended at -51.4 ps by its own count (``[WARNING RSZ-0062] Unable to repair all setup violations``), with the worst endpoint in host 5's completion stage (``u_host5.stage_first[1]``), the class of the lane offers and the completion-stage select of record 062. Hold repair then found 611 endpoints and stood at -22.5 ps (``u_lane1.own_saved[3]/SI``, a scan input, TNS from -408.5 to -152.7 ps) after twenty iterations when the stage was stopped, to end the session between runs. The stage wrote no database, so there are no end-of-stage figures (overflow and timing after repair). No detailed route, no sign-off run and no static drop by sign-off were made on this run.

While the stage ran, ``make layout-image`` was started on the build folder. Its prerequisite is the placed database, whose inputs had changed with commit c3e0ecd, so it rebuilt the pdn and scan stages and was stopped in placement. The build folder therefore holds the grid of c3e0ecd up to the scan stage, run 076's placed and tree databases, and no global-route database, and the next make rebuilds from placement.
