030: page-table pairs lowered, host pins out of the pair columns
================================================================

Runs 027 and 029 showed that crossbar logic in the band beside the page-table pairs makes wires cross a pair column, where only M6 runs east to west. This run lowered the pairs so that the host front ends stand beside them: the pairs start just above the port band and its keep-out (y = 15.12 to 57.12 um, before 25.92 to 67.92 um). The channel under a pair is then only 11 um high, which overflowed in run 012 when host pins had to leave under the pairs, so the host pins now take the widest part of their slice outside the pair columns (about 23 um of each slice). Flow of commit ead48c8 otherwise, eight threads.

Placement closed within 1.9 ps (TNS -7.2 ps), and the tree stage within 0.2 ps at SS, with hold at +20.1 and +9.9 ps. The density map gave 8 bins over 85% and 4 over 95%, up to 100%.

The band between the pairs and the lane macros was nearly clean in global routing: 48 markers at x = 90 to 200 um and y = 55 to 100 um, against 283 there on the route of run 028. The overflow moved into the host front ends, mostly hosts 5 and 7, at y = 20 to 50 um, on all three horizontal layers::

    M2              707918        412160           58.22%             3 /  0 / 703
    M4             1162012        760143           65.42%             5 /  0 / 761
    M6             1008061        496983           49.30%             6 /  0 / 722
    Total          6644470       3465293           52.15%            17 /  7 / 2316
    global route ss wns_ps -601.8 tns_ps -994158.7 hold_ps -151.0

In the box x = 195 to 225 um, y = 10 to 55 um, 652 markers name 2,823 nets, and two thirds of their incidences are nets inside host 5's front end (front end to front end, and the completion stage into the completion queue). Each front end was held to a region sized at the mean density, which now ended at y = 49 to 54 um, 5 to 10 um below the pair tops, in a slice about 24 um wide beside the pair's keep-out. The host's logic packed against the page table's pin edge and the south port band, up to 96 to 100% in the bins in front of them. Host 7's front end also lies across the paths of the east pins that stand below the pairs' tops.

The stage was stopped after its first route. Run 031 keeps the lowered pairs and the pin columns, takes every front-end region up to the top of the pairs' keep-outs (density about 0.47), and holds the east pins other than the clocks and resets between the keep-outs of the page tables and of the lane macros, next to the cfg block, the sequencer and the BIST sequencing that they serve.

================================  ===================  ==================
figure                            run 028 / its route  run 030
================================  ===================  ==================
placement WNS                     -17.2 ps             -1.9 ps
tree stage WNS, SS                -2.1 ps              -0.2 ps
global route demand (tracks)      3,334,903            3,465,293
global route overflow             691                  2,316
M6 / M4 / M2 overflow             359 / 240 / 58       722 / 761 / 703
markers, x 90-200, y 55-100 um    283                  48
================================  ===================  ==================

The route of run 028's tree database (commit ead48c8, pairs at 25.92 um) was made with the trial script of run 027, four threads.
