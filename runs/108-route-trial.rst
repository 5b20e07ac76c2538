Routing the trial netlist
=========================

The routing stage ran on the clock tree of the trial netlist (run 102, 80,624 nets). With 10 extra congestion iterations global routing left 37 overflowing places, and with 50 it cleared them in 6 minutes 43 seconds::

    Total          4745904       1535847           32.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1059231 um
    global route ss wns_ps -349.3 tns_ps -170593.3 hold_ps -166.6
    global route ff wns_ps -29.9 tns_ps -265.1 hold_ps -169.5

A stale congestion report from the earlier 10-iteration run first made the stage stop on a clean route. The stage now deletes the report before routing.

Detailed routing on 8 threads ended with no violation and no antenna violation::

    Total wire length = 887913 um.
    Total number of vias = 972759.
    [INFO DRT-0267] cpu time = 07:40:20, elapsed time = 01:03:40, memory = 28070.32 (MB), peak = 31894.18 (MB)
    [INFO ANT-0002] Found 0 net violations.

The stage then stopped on its own wire-length sum (``can't use non-numeric string``) before it wrote the database, so the finish, view, ECO and stream stages were not run on a routed database in this session. The database is now written before the figures, and the wire length is taken from the router's lines.

=====================  =========  ============
figure                 value      note
=====================  =========  ============
global-route overflow  0          50 iterations
DRC after routing      0          route_drc.rpt
wire length (um)       887,913    M2 to M7
vias                   972,759
peak memory (GB)       31.9       8 threads
=====================  =========  ============

The slack on global-route parasitics (-349 ps at SS, -167 ps hold) is that of the trial netlist and an older clock-tree script. At 80,000 nets detailed routing needed 32 GB, so the full design at about 150,000 nets is expected to need more than this 48 GB machine leaves when it is shared.
