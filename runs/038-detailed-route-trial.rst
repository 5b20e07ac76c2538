038: detailed routing of run 035's first global route
=====================================================

Three attempts at a global route without overflow ended at 673 overflowing gcell edges (runs 025; 027 to 031; 033 to 035). By the closure plan that class stays open with its best figure, and the next class, detailed routing, was judged on that route. Since the global-route stage had not written a database (run 036), the trial took the database of the first-route trial of run 035 (run 035's tree, first route only, no repair on global-route wires; its guides are stored in the database) and ran ``flow/route.tcl`` of commit 651dea2 on it at eight threads (``BARV_GROUTE_ODB``, own build folder), with the router's own iteration bound.

The router's lines, per iteration::

    pin access          [INFO DRT-0267] cpu time = 00:43:39, elapsed time = 00:05:28, memory = 2352.66 (MB), peak = 2478.88 (MB)
    iteration 0         [INFO DRT-0199]   Number of violations = 102578.
                        [INFO DRT-0267] cpu time = 03:53:57, elapsed time = 00:30:42, memory = 45814.03 (MB), peak = 47710.17 (MB)
    iteration 1         [INFO DRT-0199]   Number of violations = 30865.
                        [INFO DRT-0267] cpu time = 04:56:53, elapsed time = 00:39:33, memory = 45812.01 (MB), peak = 47825.02 (MB)
    iteration 2         [INFO DRT-0199]   Number of violations = 30218.
                        [INFO DRT-0267] cpu time = 03:39:59, elapsed time = 00:29:12, memory = 44586.36 (MB), peak = 47825.02 (MB)

Violations per layer after iteration 0 and iteration 1 (the router's table)::

    iteration 0       M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl          0      0      0      0   1697      0   1271      0    447      0    138      0
    EOL                0   3878      0   1301      0   1674      0    265      0    145      0     15
    Metal Spacing    344   1859      0   4105      0   2154      0    531      0    476      0     61
    Recheck           25  13476      0  11192      0   4058      0   1361      0    366      0     51
    Short              0   5408    255   2002     90   3623    159   1429    102    990     51     71
    eolKeepOut         0  22482      0   4279      0   8828      0   1587      0    275      0     55

    iteration 1       M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl          0      0      0      0   1179      0    644      0     82      0     53      0
    EOL                0   1428      0    691      0    957      0    200      0     36      0      3
    Metal Spacing    214    593      0   2567      0    868      0    164      0    132      0     16
    Recheck           10    646      0    477      0     63      0      0      0      0      0      0
    Short              0   1855     70   1128     30   1622     22    225      3    100      3     10
    eolKeepOut         0   6489      0   2299      0   4833      0    953      0    180      0     19

What it shows:

- The placement of runs 031 to 035 routes far better than that of run 015: 102,578 violations after iteration 0 against 348,028, and 30,865 after iteration 1 against 267,468 after run 015's two iterations. Wire length after iteration 1 is 2,041,947 um.
- Memory is the limit at eight threads: the router peaked at 47.8 GB in iterations 0 and 1, the whole of the machine's 48 GB, and ran with up to 11 GB in the swap file (which is not part of the flow). Iterations took 31, 40 and 29 minutes.
- The violations are pin-access and end-of-line rules on M2 to M4 (eolKeepOut, EOL, spacing and shorts), where the front ends are dense.

The trial was stopped at the start of iteration 3, after 1 h 49 min, with 30,218 violations: iteration 2 removed only 2% of them, and at about half an hour an iteration the router could not have reached its bound within the working session. Where it stood (iteration 2)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1165      0    723      0     94      0     49      0
    EOL                  0   1359      0    658      0    971      0    223      0     43      0      4
    Metal Spacing      235    571      0   2416      0    813      0    179      0     95      0      5
    Recheck              5    639      0    418      0     42      0      1      0      0      0      0
    Short                0   1812     95   1103     25   1668     29    251     11    118      6     12
    eolKeepOut           0   6093      0   2204      0   4768      0   1070      0    228      0     16

Whether the route converges is therefore not known.

No database was written, so the trial has no DRC report, no antenna check and no sign-off run. The route of the flow will start from the repaired, resistance-aware global route of the next global-route stage, which is not this route.
