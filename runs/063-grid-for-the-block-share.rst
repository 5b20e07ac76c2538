063: grid for the block's 1.5% share of static drop
=====================================================

The static-drop limit is now the block's share, 1.5% per rail (10.5 mV at 0.7 V). The grid of commit 86c8643 read 2.19% and 2.22% in the flow's own analysis (record 059), so it was measured again on a fresh tree database and changed.

Run 073 placed and built the tree of commit 9b28a9a (``make place``, ``make cts``, 8 threads), the same netlist and placement as run 064 (placement SS -14.9 ps, TNS -279.1 ps). Its tree database took every grid below: the supplies section of the pdn stage rebuilt on it (``runs/063/make_trials.sh``), then ``runs/047/ir.tcl`` (TT, activity 0.1, the specification's macro powers, M9 straps as ideal sources) and ``runs/063/drop_map.py`` (run 074). The analysis gives 162 mW in all trials, 71 mW of it in the macros.

On the placed database of run 073, before the tree, the same analysis gave 1.31 W, 1.22 W of it in the flops, and 209 mV of drop. The clock nets are single nets of several thousand loads there, so those figures are not a reading of the grid and were not used.

Readings
--------

Worst drop in mV, cells and macros apart, with the instance or place of the worst node.

======  ===========================================================  ============================  ============================
trial   grid                                                         VDD cells / macros            VSS cells / macros
======  ===========================================================  ============================  ============================
base    10 pairs, core M5 5.4 um, stacks 2 (SRAM) and 4 (tag table)  13.0 north strip / 15.3 own 3  12.2 / 15.5 tag table 2
s4      base, SRAM stacks 4 rows                                     13.0 / 14.9 tag table 1       12.2 / 15.5 tag table 2
p20     base, 20 pairs                                               11.9 / 10.4                   26.7 north strip / 15.5
s4p14   s4, 14 pairs                                                 15.3 / 10.4                   19.0 / 15.5
s4p16   s4, 16 pairs                                                 12.0 / 10.4                   26.6 north strip / 15.5
s4p14m  s4p14, core M5 2.7 um                                        9.9 / 10.5                    10.7 / 15.6
A14     pair check, 14 pairs, core M5 2.7 um, stacks 4 and 8         9.9 / 12.7                    3.9 / 13.3
C14     A14 with core M5 5.4 um                                      12.5 / 12.7                   8.2 / 13.3
E14     A14 with full tag-table stacks                               9.9 / 10.6                    3.9 / 10.2
F14     A14 with tag-table straps at 1.08 um (taken)                 9.9 / 8.9                     3.9 / 9.4
======  ===========================================================  ============================  ============================

The SRAMs all read about 15 mV in the base grid, and four rows of cuts brought them to 10.7 mV with 10 pairs and to about 7.2 mV with 14. The cells in the north strip (x = 98 to 104 um, y = 174 um, a cluster of lane clock buffers) moved only with the core M5 pitch, 12.5 mV at 5.4 um against 9.9 mV at 2.7 um, so the drop there is in the rails between the M2-to-M5 vias.

Lost VSS straps
---------------

p20, s4p14 and s4p16 read more VSS drop than the base, which had fewer pairs. ``runs/063/m8_straps.tcl`` lists the M8 straps that pdngen built::

    p20    VDD 20   VSS 13
    s4p14  VDD 14   VSS 13
    s4p16  VDD 16   VSS 14

Every lost VSS strap belonged to a pair one 5.4 um slot above the pair below it, the last one in s4p14 at 100.905 um over the core after the tag-table move had pulled it down. pdngen builds nothing there and says nothing. The pdn stage now moves a pair off the tag tables instead of onto them where the move would bring it within two slots of the pair below, and stops with an error where two pairs still stand closer than two slots. With 16 pairs that check stops the stage (trial B16, ``pdn: M8 pair 10 stands less than two slots above pair 9``), so 14 pairs were taken.

Tag tables
----------

Lane 2's tag table kept 15.5 mV on VSS through every pair and pitch change, with the cells around it at 3.9 mV in A14. Eight rows of cuts gave 13.3 mV, full stacks 10.2 mV and straps at 1.08 um with eight rows 9.4 mV. Full stacks are not taken because they closed the M6 tracks over the tag tables in run 049's first route (record 056).

Routing cost
------------

Run 075 routed run 073's tree database with the base grid and with F14, once each (``runs/052/route_paths.tcl``, 4 threads, no repair)::

    base   M2 4  M3 7  M4 9   M5 5   M6 15  M7 5   total 45   wire 2,196,064 um   SS -215.9 ps
    F14    M2 4  M3 5  M4 17  M5 11  M6 14  M7 9   total 60   wire 2,225,839 um   SS -403.5 ps

The worst path of F14's first route runs from host 4's busy register to host 3's gate enable, whose output drove 27 fF at 352 ps of slew before any repair. The global-route stage, with its repair, has not run on this grid and this netlist apart from run 076.

North strip rail
----------------

Run 076 built the grid of commit 7f28e5a with the changed RTL, and on its tree database the same analysis read 10.6 mV on VDD (1.51%) at a flop of lane 1 at x = 98.3 um, y = 174.2 um, the first row above the lane macros. pdngen had warned there 56 times in the pdn stage, every time for the same rail::

    [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (18.8520 um, 174.1550 um) for VDD

The core M5 straps stop at the macro grid's halo, 2 um from the macro, and so began at y = 174.132 um, too close to the rail at 174.155 um for its vias. That row's VDD rail drew its current along the rail from the ends of the strip. The base grid had the same 28 warnings, and its 13.0 mV in the north strip came from this row too. With the halo at 1.8 um above and below the macros (trial H18, against H20 with the committed grid, both on run 076's tree, run 077) pdngen removes no via and the worst VDD cell reads 4.5 mV.

======  ==================================  ==================================
trial   VDD cells / macros                  VSS cells / macros
======  ==================================  ==================================
H20     10.6 north strip / 8.9 tag table 1  4.2 / 9.4 tag table 2
H18     4.5 / 8.9 tag table 1               4.2 / 9.4 tag table 2
======  ==================================  ==================================

Result
------

The first two columns are run 073's tree, the third run 076's tree (a new netlist and placement).

============  ==================  ==================  ======================
              grid of 86c8643     F14                 F14 with 1.8 um halo
============  ==================  ==================  ======================
VDD, worst    15.3 mV (2.19%)     9.9 mV (1.41%)      8.9 mV (1.27%)
VSS, worst    15.5 mV (2.21%)     9.4 mV (1.34%)      9.4 mV (1.34%)
first route   45 edges            60 edges            not run
============  ==================  ==================  ======================

Not checked: the 1.8 um halo has not been through a flow run, so its routing cost is not measured. Sign-off's ir group, which needs a routed database and runs at the workload's power (172 mW in run 044, 6% above this analysis), has measured neither grid. The readings rest on one tree database and on activity 0.1 on every net. The trial with core M5 straps twice as wide (m5w) did not run, since 0.24 um is not a legal M5 width. F14's routing cost is one first route without repair.
