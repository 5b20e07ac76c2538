046: host pins spread over each host's span
===========================================

The cause, read on run 045's placement with ``runs/046/columns.tcl`` (cell area per 2.5 um column of the host band, y = 2 to 59 um): the pin placer packs the pins of a region from its west end in name order. Hosts 0 to 3 filled about 22.9 um of their 23 um, but hosts 4 to 7 only 19.1 of their 24.5 um (host 5 from x = 197.0 to 216.2 of 197.0 to 219.9 um; host 7 from 269.6 to 288.7 of 269.6 to 292.5 um). The completion buses came first in name order, beside the page table. Each front end then leaned against its page table's pin keep-out and left an empty strip at the far end, and that ranks with run 044's routing violations: hosts 5, 7 and 3 worst, host 1, spread evenly, least.

The pin stage now sorts each host's pins into bit order, request buses nearest the host's page table (whose address they carry) and completion buses at the far end, and spreads them in eight equal parts over the whole span (commit 9ae757f). ``make global-route`` at that commit rebuilt pins to the tree at eight threads; a trial of pins to placement at four threads gave the same placement figures to the last digit.

======================================  =============================  ============================
figure (placement)                      run 045 pins (commit 1a510e2)  spread pins (commit 9ae757f)
======================================  =============================  ============================
cells                                   126,680                        126,201
setup at SS                             -33.9 ps, TNS -983.5 ps        -35.3 ps, TNS -98.0 ps
10 um bins over 85% / densest           0 / 84%                        0 / 82%
host 5 columns x = 197.5 / 215 / 217.5  83 / 10 / 1%                   80 / 35 / 34%
host 7 columns x = 270 / 285 / 287.5    88 / 19 / 1%                   88 / 28 / 24%
host 3 columns x = 125 / 145            61 / 28%                       65 / 19%
======================================  =============================  ============================

The far ends of hosts 5 and 7 now hold part of the completion store. The column against each page table's keep-out stays at 80 to 88%: it holds the registers that the table's address and read-data pins pull there, whatever the port pins do.

First global route (resistance-aware, ten congestion iterations, the stage's own settings), on the tree of each placement:

================  ==============================================  ==========================================
figure            run 045 pins (trial, four threads)              spread pins (make, eight threads)
================  ==============================================  ==========================================
overflow (edges)  1,326                                           451
by layer          M2 251, M3 52, M4 349, M5 54, M6 588, M7 32     M2 43, M3 14, M4 106, M5 13, M6 257, M7 18
by x              host 7 362, host 5 298, host 3 287, host 4 194  x = 100 to 140 um 247, y = 40 to 70 um
wire length       2,422,939 um                                    2,315,561 um
setup SS / FF     -310.5 / +10.6 ps                               -444.1 / -121.5 ps
hold SS / FF      -41.0 / -52.9 ps                                -51.2 / -82.1 ps
================  ==============================================  ==========================================

Spread pins cut the first route's overflow to a third, the fewest of any run (run 042: 599), and it left the hosts' front ends: host 7's 10 um columns carry 6 overflowing edges instead of 362. What remains lies around the page-table pair of hosts 2 and 3 and above it, where the host band meets the middle band. Setup on the first route is worse by 134 ps at SS and turned negative at FF; the paths were not read, because the run was stopped after its first route to take the next grid change (record 047) into the same global route (record 049). The run 045 pins column is a trial outside make (``BARV_THREADS=4``, from the make placement of run 045's flow at eight threads), which ran on through the repairs of the stage: setup repair left -126.6 ps at SS on 2,333 endpoints (the same step of run 049 left -137.7 ps on 2,472), and the stage ended at 01:56 by the machine's clock with 1,475 overflowing edges and 961 markers, SS -184.0 ps (TNS -92.5 ns), hold +17.7 ps at SS and -12.0 ps at FF. Run 049, with the spread pins and the macro stacks, ended the same stage at 410 edges and 330 markers, SS -139.9 ps, FF hold -21.7 ps.

Run 045's overflow on the new grid (1,326) is more than twice run 042's on the old one (599); the new grid's stacks under every M8 strap, the ties and the placement all changed between them, and their shares were not separated.

A second trial was not taken: a partial placement blockage (at most 50% density) in a 3 um strip beside each page table's keep-out (``runs/046/blockage_trial.tcl``). The global placer did not keep the strip lighter (host 5's and 7's columns there rose to 90 and 93%), and the legalizer refused the blockages (DPL-0004 on 1,248 row-end cells), so the trial removed them before legalization.
