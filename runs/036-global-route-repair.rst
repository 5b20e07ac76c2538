036: the global-route stage with a bounded incremental route
=============================================================

``flow/global_route.tcl`` of commit 651dea2 at eight threads on the tree database of run 035, which ``make cts`` had just rebuilt byte for byte from commit c8be061 (``cmp`` against the saved copy). It ran as a trial invocation of the stage script (``BARV_CTS_ODB``, own build folder), so that the route stage could be judged before make's chain reached it.

Cause found for the incremental route that hung in runs 025 and 035: ``global_route -end_incremental`` goes through the same argument parsing as a full route, and with no ``-congestion_iterations`` and no ``-allow_congestion`` it resets the router to fifty congestion iterations and to an error where overflow is left (read from the body of the ``global_route`` command in the installed OpenROAD). With overflow left it therefore ran its fifty iterations and would have stopped with an error. Commit 651dea2 gives both incremental routes of the stage, and the one of the ECO stage, the first route's ten iterations and ``-allow_congestion``.

The stage's steps, with the tool's lines and the time of each (times from the run's log and the clock at each look; the log has no time stamps):

=====================================  ==============  ===============================================
step                                   time            result
=====================================  ==============  ===============================================
first route, 10 congestion iterations  15 min 48 s     673 overflowing edges (M6 259, M4 217, M2 128)
repair_design                          about 55 min    2,166 buffers on 1,226 slew-missing nets, 33 resized
incremental route, 10 iterations       a few minutes   737 overflowing edges (M6 288, M4 247, M2 141)
setup repair (repair_timing -setup)    about 28 min    SS -548.9 -> -266.5 ps, 8,892 -> 8,041 endpoints; 697 cells swapped to SLVT
hold repair (repair_timing -hold)      over 79 min     4,362 endpoints at -135.1 ps; no line after iteration 0; stopped
=====================================  ==============  ===============================================

The tool's lines::

    Total          6644107       3523200           53.03%            13 /  6 / 737
    [INFO RSZ-0094] Found 8892 endpoints with setup violations.
         0* | ... | -548.881 |  -122978.2 |  -815940.1 |   8892 | u_host0.lane_queue\[2\].head_record\[76\]$_DFFE_PP_/D
      final |       7 |     768 |       27 |      5 |    22 |    +0.0% | -266.489 |  -111997.8 |  -574722.2 |   8041 | u_host5.stage_first\[80\]$_DFF_P_
    [INFO RSZ-0051] Resized 768 instances: 71 up, 0 up match, 0 down, 697 VT
    [INFO RSZ-0046] Found 4362 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -135.068 | -80651.562 | u_lane1.u_ownership_table.u_collar.fail$_SDFFE_PP0P_/D

The run was stopped after 3 h 2 min, in hold repair, to give the memory to the detailed-route trial of run 038 (both together filled the 48 GB and started to swap). No 11_groute.odb was written.

What it shows:

- The bounded incremental route works: it finished in minutes where the unbounded one had not finished in 29.
- Repair on global-route wires costs more than the route: repair_design about an hour and hold repair over 80 minutes, both on one thread. At the tree stage hold was +9.6 ps at FF with 6,369 buffers; on global-route wires it is -135.1 ps at 4,362 endpoints, so the tree's arrivals move by over 100 ps between the placement estimate of the clock wires and their global route.
- Setup repair gains 282 ps and leaves 8,041 endpoints, mostly the lane-to-host offer paths (run 037).
