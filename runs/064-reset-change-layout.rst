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
=========================================  ==========================  ==========================

The worst endpoint at the start of setup repair is host 3's gate enable in the clock control (``u_clock_control.host_gate[3].enable/D``), as in the first route of the new grid on run 073's tree (record 063), where host 4's busy register drove 27 fF at 352 ps of slew before repair. The busy flags of all twelve slices meet in the clock control, beside the clock root, and their wires cross the middle band.

The first route overflows 66 edges against 32 in run 070 and 60 for the same grid on run 073's tree (record 063). The grid's share of that is the doubled core M5 straps with their M2-to-M5 vias and four more pairs of stacks, which close M4 and M6 tracks (M4 22 against 5, M6 25 against 11).

Static drop
-----------

The flow's own analysis (``runs/047/ir.tcl``, TT, activity 0.1, 162 mW) on the tree database of this run read 10.6 mV on VDD, in the first row above the lane macros, and 9.4 mV on VSS at lane 2's tag table. That row's rail had lost its M2-to-M5 vias to pdngen, and with the core straps stopped 1.8 um from the macros (commit c3e0ecd) the same database reads 8.9 mV on VDD (record 063, run 077). Commit c3e0ecd changes the pdn stage, so the next make rebuilds from there.

Not done
--------

The stage's setup repair on the global-route wires runs on one thread. It had not printed its first iteration 1 h 38 min into the stage, when this record was written; see the runs table for how the stage ended. No detailed route, no sign-off run and no static drop by sign-off were made on this run.
