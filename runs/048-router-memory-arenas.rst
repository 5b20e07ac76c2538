048: router memory with the allocator's arenas limited
======================================================

A probe of the router's memory outside make, with ``flow/route.tcl`` as of commit c375f05 (eight threads) on a copy of run 042's global-route database, the same input as runs 043 and 044, with ``MALLOC_ARENA_MAX=2`` and ``BARV_DRT_END_ITER=0``. ``openroad.bin`` is linked against the C library's allocator, which gives each thread its own arenas; the question was whether the 46 GB of iteration 0 came from memory held in many arenas rather than from the router's data. A watch script sampled the resident size every 20 s and stopped the run above 22 GB. Both scripts are in ``runs/048/`` as they ran (the watch limit was passed as ``LIM_GB=22``).

The router's lines (``route.log``) against run 044's, which had no limit:

==================  ==============================  ===================================
point               run 044 (default arenas)        run 048 (two arenas)
==================  ==============================  ===================================
pin access          5 min 46 s, 46 min CPU, 2.4 GB  45 min 38 s, 3 h 53 min CPU, 2.2 GB
10% of iteration 0  2 min 7 s, 16.8 GB              4 min 20 s, 16.4 GB
stopped             --                              23.7 GB resident, before 20%
==================  ==============================  ===================================

The pin-access step ran about eight times longer (its threads contend for two arenas), and iteration 0 used the same memory at its 10% point: 16.4 GB against 16.8 GB. The other runs on the machine at the time (two global routes and placements at four threads) slowed the probe too, so its times are not a clean measure; its memory is. The allocator's arenas are not the cause of the router's memory, and the flow keeps the default allocator. The cause remains the router's own data in iteration 0, which grows with the work it is given: the marker count and the global route's overflow (records 043 and 044), so the answer stays in placement and global routing.
