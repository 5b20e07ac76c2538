059: an M8 pair over the tag tables, and their stacks capped
============================================================

Record 058 found that a tag table has eight VDD stacks from M5 to M8 and four on VSS, so its VSS current has the fewest paths to M8, and capping its stacks at four rows raised the VSS drop there to 4.32%. The cause is the place of the M8 pairs. The pairs are spread evenly and then snapped to 5.4 um slots clear of the other rail's M6. Over the core, the tag tables span y = 82.08 to 110.08 um. Pair 5 (VSS strap from 95.505 um) crosses them with both straps, but pair 4 (VSS from 79.305 um) reaches them with its VDD strap alone.

The power-grid stage now moves a pair that has one strap over the tag tables by one slot, towards the tables, and stops with an error if it still has only one strap there. Pair 4 moves up to 84.705 um, so each tag table is crossed by two VSS and two VDD straps. The gap from pair 3 grows to 27.0 um and the gap to pair 5 shrinks to 10.8 um. The tag tables' stacks are now capped at four rows of cuts, like the core's (commit 1624879).

The trials rebuild the grid on CI run 055's tree database (``runs/059/make_trials.sh``, one thread), then run the first global route (``runs/052/route_paths.tcl``, one thread) and the static-drop script of record 047 (TT, activity 0.1, not sign-off).

==============================================  ===============  ===============  ===============  ===============
figure, CI run 055's tree database              record 058,      pair moved,      pair moved,      pair moved,
                                                full stacks      full stacks      8 rows           4 rows (flow)
==============================================  ===============  ===============  ===============  ===============
first route: overflowing edges                  115              115              64               55
M6 / M4 / M2                                    72 / 8 / 9       71 / 11 / 7      20 / 20 / 7      13 / 12 / 12
markers / at zero capacity                      100 / 39         93 / 36          54 / 1           44 / 0
SS WNS (ps) / TNS (ns)                          -355.4 / -527.9  -291.1 / -570.7  -260.8 / -414.6  -235.0 / -451.3
FF setup (ps), hold SS / FF (ps)                n/a, -49.2 /     +31.3, -54.5 /   +36.8, -49.3 /   +88.3, -38.6 /
                                                -88.5            -73.9            -65.1            -58.0
static drop VDD / VSS, own analysis             2.19 / 2.80%     2.19 / 2.20%     2.19 / 2.20%     2.19 / 2.22%
==============================================  ===============  ===============  ===============  ===============

With two VSS straps over each tag table, the VSS drop at the tables falls below the SRAMs' drop even with four rows of cuts. The worst VSS node is lane 2's tag table at 15.5 mV (2.22%) with host 0's page table at 15.4 mV, and the worst VDD node is lane 3's ownership table at 15.3 mV (2.19%). The zero-capacity M6 edges over the tag tables are gone with the capped stacks, and 55 edges remain, spread over M2 to M7. The moved pair alone does not change the overflow (115 edges with full stacks).

The timing figures come from the trial script on one placement. The first-route slack varies between runs of that script on grids that differ only over the macros (-355.4 ps with the old pair place, -291.1 ps with the moved pair and the same full stacks), so the slack column shows no gain of the grid. Sign-off has not measured this grid.
