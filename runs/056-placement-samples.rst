056: two more placements under the capped stacks, and interleaved host pins
===========================================================================

Run 054's first route overflowed 832 edges where the same grid gave 130 on run 049's tree database. Two more placements under the flow of commit ca78ebd were taken from placement through the stitch, the tree and a first global route (``runs/052/route_paths.tcl`` at one thread), to see how far the outcome moves between placements. The columns of the table below are run 049's tree database with grid C (record 052), run 054, and these two:

- the placement of CI run 055 (a fresh synthesis of the same RTL and scripts, clean clone of commit 88f8ea0), stitch and tree at four threads;
- run 054's netlist with each host's request and completion pins interleaved in proportion over its span, instead of the request bits nearest the page table (``runs/056/pins_interleaved.tcl``, a copy of the pin stage of commit ca78ebd with that order, then the flow's stages at eight threads). Its aim was to spread the host input registers, which had packed the column beside host 5's page-table keep-out in run 054.

===================================  ====================  =================  ====================  =================
figure                               run 049 tree, grid C  run 054            CI run 055 placement  interleaved pins
===================================  ====================  =================  ====================  =================
placement: SS WNS / TNS              -2.3 / -8.8 ps        -3.8 / -16.6 ps    -21.8 / -678.0 ps     -13.0 / -128.7 ps
placement: densest 10 um bin         not kept              88%                83%                   84%
tree: hold buffers                   6,434 (old grid)      5,966              2,610                 865
first route: overflowing edges       130                   832                115                   1,042
first route: M6 / M4 / M2            83 / 23 / 11          336 / 144 / 151    72 / 18 / 8           351 / 129 / 146
first route: markers in host band    not counted           about 400          30                    507
first route: wire length (um)        2,275,195             2,428,130          2,346,885             2,458,920
first route: SS WNS (ps) / TNS (ns)  -236.6 / -235.7       -373.9 / -1,113.1  -355.4 / -527.9       -386.1 / -453.5
first route: hold SS / FF (ps)       -41.5 / -64.6         -54.3 / -75.9      -49.2 / -88.5         -32.4 / -28.9
===================================  ====================  =================  ====================  =================

Under one flow the first route lies anywhere from 115 to 832 overflowing edges, depending on which placement the netlist and the grid lead to. In CI run 055's placement the host band holds only 30 of the 100 markers, and 39 of the rest are the zero-capacity edges over the tag tables: the lowest first-route overflow of the flow so far. With interleaved pins the host band took 507 of 802 markers, 277 of them on vertical edges, and the wires grew; that pin order is not taken.

The hold buffers of the tree stage range from 865 to 5,966 between these placements, mostly at the south port band. That spread was not looked into.

The flow has no control on the packing of the host columns yet, so a single placement does not show whether a change helps: the trials of records 052 to 056 each rest on one placement. Bounding the density of the column beside each page-table keep-out is the open item.
