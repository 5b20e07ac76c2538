031 and 032: front-end regions up to the pair tops
==================================================

Run 031 keeps the lowered pairs and the pin columns of run 030 and changes two things. Every host front-end region now reaches at least the top of the pairs' keep-outs (y = 59.12 um, room about 1,330 to 1,420 um2 for 643 um2 of cells, so a density near 0.47), so that a front end has the whole pin edge of its page table and no crossbar logic stands beside a pair. The east pins other than the clocks and resets are held between the keep-outs of the page tables and of the lane macros (y = 59.12 to 123.28 um), next to the cfg block, the sequencer and the BIST sequencing. Eight threads, on the flow of commit ead48c8 with these changes::

    region host0   4077 cells   644.7 um2, y   2.16 to  59.12, room  1335.5 um2
    east pins on y = 59.12 to 123.28

Placement ended at -27.1 ps (TNS -50.3 ps), the tree stage at -1.8 ps at SS with hold at +11.5 and +6.9 ps. The density map gave 9 bins over 85% and 3 over 95%, up to 98%, again in the columns right in front of a page table's pins.

Global routing overflowed 824 edges, about as many as the route of run 028 (691), but in other places. The band between the pairs and the lane macros stayed clean. Of the 574 markers, about 130 stand inside host 5's front end and about 200 inside host 7's (y = 20 to 50 um), where the nets are the front end's own (front end to front end, and the completion stage into the completion queue and its output register), and 80 along the north edge among the lane ports, between lane registers::

    M2              707879        384376           54.30%             3 /  0 / 174
    M4             1162012        751617           64.68%             3 /  0 / 272
    M6             1008061        552103           54.77%             4 /  0 / 352
    Total          6644431       3453912           51.98%            13 /  5 / 824
    global route ss wns_ps -479.0 tns_ps -599034.2 hold_ps -65.6

Run 032 (trial, four threads) tried the same regions and east pins with the pairs left at 25.92 um, where the regions then reach 69.92 um. Every cell outside the front ends had to fit above that line, and global routing overflowed 5,226 edges, across the whole middle band and the lane columns. It is not taken.

============================  ==============  ===============  =====================
figure                        run 028 route   run 031          run 032
============================  ==============  ===============  =====================
pairs (lower edge)            25.92 um        15.12 um         25.92 um
placement WNS                 -17.2 ps        -27.1 ps         -28.4 ps
tree stage WNS, SS            -2.1 ps         -1.8 ps          -17.9 ps
global route demand (tracks)  3,334,903       3,453,912        3,601,538
global route overflow         691             824              5,226
M6 / M4 / M2 overflow         359 / 240 / 58  352 / 272 / 174  1,880 / 1,756 / 1,143
congestion markers            571             574              3,124
global route SS WNS           -408.6 ps       -479.0 ps        -603.8 ps
============================  ==============  ===============  =====================
