058: thinner stacks over the tag tables
=======================================

After the capped stacks of record 052, the edges of zero capacity over the tag tables are the largest group of markers left on a light placement (39 of 100 on CI run 055's placement, record 056). The tag tables keep full stacks from M5 to M8 because their drop rose with thinner ones. These trials rebuild the grid on CI run 055's tree database with the tag tables' stacks capped at 8 and at 4 rows of cuts (``runs/058/make_trials.sh``; the core at 4 rows and the SRAMs at 2, as in the flow), then run the first global route (``runs/052/route_paths.tcl``, one thread) and the static-drop script of record 047 (not sign-off).

=============================================  ================  ================  ================
figure, CI run 055's tree database             tag tables full   8 rows            4 rows
                                               (grid C, flow)
=============================================  ================  ================  ================
first route: overflowing edges (M6)            115 (72)          83 (26)           57 (20)
first route: markers / at zero capacity        100 / 39          71 / 3            49 / 0
first route: SS WNS (ps) / TNS (ns)            -355.4 / -527.9   -273.0 / -347.5   -271.4 / -484.2
first route: hold SS / FF (ps)                 -49.2 / -88.5     -47.2 / -79.3     -27.7 / -47.9
static drop VDD / VSS (own analysis)           2.19 / 2.80%      2.19 / 3.73%      2.29 / 4.32%
=============================================  ================  ================  ================

The grid C column repeats the first route of record 056 on this database to the edge. Each step down in rows clears overflow over the tag tables and costs drop on VSS at them (lane 2's table is the worst node in both trials, 26.1 and 30.3 mV): 8 rows already exceed the 3% of the limits. A tag table has four VSS stacks against eight on VDD, so its VSS current has the fewest paths up to M8. Thinner stacks need more VSS stacks over the tag tables first, for example an M8 pair placed so that both of its straps cross them; neither trial is taken.
