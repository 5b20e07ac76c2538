013: detailed routing of the unrepaired global route
====================================================

Flow of commit 639a6d3 (RTL of d22a8db), in ``build/r013``. The global-route stage on the tree of run 011 wrote ``11_groute_unrepaired.odb`` after 10 congestion iterations (overflow 1,563 edges, run 012) and then spent 28 minutes in ``repair_design`` on global-route parasitics, single-threaded, without printing a progress line. That stage was stopped, and the routing stage ran at 8 threads on the unrepaired database instead (``BARV_GROUTE_ODB``), to learn how detailed routing copes with the overflow.

Pin access took 9 minutes (140,607 nets, 2,071,949 guides). The first optimization iteration then grew to 42 GB::

   Completing 30% with 94372 violations.
       elapsed time = 00:13:36, memory = 34782.26 (MB).
   Completing 60% with 187326 violations.
       elapsed time = 00:32:09, memory = 40313.54 (MB).
   Completing 70% with 187326 violations.
       elapsed time = 00:38:46, memory = 42058.67 (MB).

and the process was killed by the kernel for memory (exit 137). The trial netlist of run 108 (80,624 nets, no overflow) peaked at 31.9 GB for its whole route.

==========================  =================  ==================
                            run 108 (trial)    run 013
==========================  =================  ==================
nets                        80,624             140,607
global-route overflow       0                  1,563 edges
violations, iteration 0     --                 187,326 at 70%
peak memory                 31.9 GB            over 42 GB, killed
==========================  =================  ==================

Cause. The violations follow the overflow, and the overflow sits in the channel along the south edge under and beside the page-table pairs. With the congestion markers of run 012 counted in 20 um cells, 817 of 822 are horizontal, and they lie at y = 0 to 40 um in the columns x = 80 to 120, 180 to 220 and 260 to 280 um::

    y\x  ...  80  100 ... 180  200 ... 260
     20       48    5       14   52      45
      0      120   91      171   90     111

The page-table pairs stand 10.8 um above the core edge (y = 12.96 to 54.96 um), and each host slice spreads its 228 pins over its whole width, so the pins under a pair leave through a channel about 8 um high, on the horizontal layers, together with the wires to the macros' own pin edges. Next step: raise the pairs to widen that channel, judged at global route on the placement before any further detailed routing, and repair slew and load on a pessimistic wire estimate before global routing instead of on global-route parasitics.

Not run: any detailed route to completion, fill, the ECO, the views, the GDS and the full sign-off.
