051: lane backlog and offer registers held mid-die, placement trial
===================================================================

A trial of the next step that record 049 names, outside make: ``runs/051/regions_trial.tcl`` adds to run 049's scan-swap database one inclusive region per lane for its completion backlog and offer registers (594 flops each), 20 um tall at y = 62 to 82 um under the tag tables, lanes 0 to 3 side by side from x = 95 to 199 um; then ``flow/place.tcl`` at eight threads, the same netlist and thread count as run 049's placement. The regions guide global placement only, like the host regions, and the stage drops them before legalization.

================================  ==========================  ==============================
figure (placement)                run 049                     regions (trial)
================================  ==========================  ==============================
lane backlog and offer registers  x = 3 to 49 and 245 to 292  x = 94 to 200 um, y = 61 to 82
setup at SS before repair         -115.3 ps on 310 endpoints  -146.3 ps on 1,230 endpoints
setup at SS after repair          -2.3 ps, TNS -8.8 ps        -76.9 ps, TNS -314.4 ps
cells                             126,386                     128,544
10 um bins over 85% / densest     0 / 82%                     6 / 89%
================================  ==========================  ==============================

The registers went where they were sent, but placement got worse on every figure: 2,158 more cells from repair, a WNS 75 ps lower, and six bins over the 85% aim. The regions hold 2,376 flops and their padding in 20 um of height, which packs that strip, and the paths into the backlog from the lane side grow longer. No tree or global route was run on it, so whether the offer paths and lane 1's branch gain was not measured. Not taken; a larger region or a buffered offer tree are the candidates for the next attempt.
