047: static drop of the power grid, outside sign-off
====================================================

Trials of the flow's own static analysis (``analyze_power_grid``) on tree databases, to find the cause of the drop that sign-off read on run 044's trial route (6.97% on VDD, 9.74% on VSS, against 3%) without a routed database. The script is ``runs/047/ir.tcl``: typical corner, parasitics estimated from placement, an activity of 0.1 on every net and input, the specification's macro powers (1.2 mW per 256x32, 2.5 mW per 64x256 and 0.6 mW per 64x64 macro, 26.8 mW in all) set on the macros, M8 and M9 resistances of 8.4 and 8.9 mohm per square, and the M9 straps as ideal supplies. Cell power is 90.3 mW (sequential 38.5, clock 34.3, combinational 17.5), 117 mW with the macros. This is not sign-off's measurement: on run 041's tree database it reads 7.69% and 11.00% where sign-off read 6.97% and 9.74% on the trial route grown from it, so it is about a tenth more pessimistic.

==============================================  ==============  ===============  ============================================
database                                        VDD             VSS              worst place
==============================================  ==============  ===============  ============================================
run 041 tree, M8 pairs at 19.18 um              53.8 mV, 7.69%  77.0 mV, 11.00%  VDD north strip; VSS lane 1 and 2 tag tables
run 046 trial tree (1a510e2 grid, old pins)     44.2 mV, 6.31%  43.9 mV, 6.27%   lane 1 and 2 tag tables, both rails
the same, grid rebuilt as it was (control)      44.2 mV, 6.31%  43.9 mV, 6.27%   the same
the same, grid rebuilt with macro stacks to M8  13.2 mV, 1.89%  19.7 mV, 2.82%   VDD north strip cells; VSS lane 2 tag table
==============================================  ==============  ===============  ============================================

The first two rows show the fix of commit 1a510e2 (every M8 strap with its stacks): the north strip's VDD drop went away and the VSS drop fell from 11% to the VDD figure, with every cell at 23 mV or less. What was left was the middle tag tables on both rails. A macro's M5 straps joined only the core M6, so its current went sideways along M6 to the core's M5 straps beyond the macro's halo before it could climb to M8; the tag tables of lanes 1 and 2 stand 4 um apart, with no core strap between them. The last two rows rebuild the grid on the same tree database (``pdngen -ripup``, then the power-grid script with the database and output given by the environment, ``runs/047/pdn_trial.tcl``): once as it was, which repeats the figures exactly, and once with one more line, ``add_pdn_connect -grid macros -layers {M5 M8}``, so that each macro strap stacks up to every M8 strap that crosses the macro. The macros obstruct M1 to M4 only. With it, pdngen leaves the core's M6 straps off each macro, so the stacks alone feed it: over a tag table 8 stacks to the two VDD M8 straps that cross it and 4 to its one VSS strap, which is why VSS stays the worse rail there. That line went into ``flow/pdn.tcl`` (commit 21bc479).

Both rebuilds removed the same 28 via stacks between M2 and M5 at the north edge (PDN-0195), as the power-grid stage does on an empty core, so the rebuild is the stage's grid. The drop with the stacks is under sign-off's 3% but above the 1.5% that the physical plan keeps for the block, and it has not been measured by sign-off; the M6 and M7 tracks that the new stacks take over the macros are part of the next global route (record 049).
