022: idle power by group on the routed netlist of run 015
=========================================================

``scripts/idle_ratio.tcl`` now prints the standard-cell power of both windows by the groups of ``report_power`` (clock network, sequential, combinational), the corner and parasitics it used, and the share of pins that take their activity from the simulation. It ran on the routed netlist of run 015 ahead of the ECO (``build/barv/12_finish.v``, ``12_finish.odb`` and ``12_finish.ss.spef``), with the inputs that ``make check-idle-ratio`` passes and the script of commit d7b898f with this change. The bench's ``idle`` and ``workload`` runs passed on the netlist under Verilator, and the whole check took 32 minutes::

    idle_ratio: idle activity from the simulation on 184499 of 532670 pins (34.6%), the rest propagated
    idle_ratio: idle window 903 to 3735 ns, standard cells 0.00248 W
    idle_ratio: workload activity from the simulation on 184499 of 532670 pins (34.6%), the rest propagated
    idle_ratio: workload window 2157 to 5933 ns, standard cells 0.1007 W
    idle_ratio: power at TT with the typical macro views, parasitics from /var/cache/barv-build/barv/12_finish.ss.spef
    idle_ratio: group            idle (mW)  workload (mW)  idle (%)
    idle_ratio: clock network       1.3715        34.1428      4.02
    idle_ratio: sequential          0.8524        38.3724      2.22
    idle_ratio: combinational       0.2557        28.2067      0.91
    idle_ratio: standard cells      2.4797       100.7220      2.46
    CHECK idle_ratio 2.46 15.0 PASS

The clock network takes 55% of the idle power (1.37 of 2.48 mW), about half of it switching power (0.70 mW). At idle only the tree above the twelve root-level gates and the always-on branch toggle, so that is where it is spent. Most of the idle sequential power (0.77 of 0.85 mW) is internal power, which a flop draws from a running clock, so it comes from the registers of the always-on branch. Combinational power at idle is mostly leakage (0.15 of 0.26 mW).

The bad input (``tests/cases/idle_gates_open``, every root-level gate enable tied high) was run on the same netlist and failed as it must::

    idle_ratio: clock network      34.1441        34.1428     100.0
    idle_ratio: sequential         33.6608        38.3829      87.7
    idle_ratio: combinational       0.3803        28.1078      1.35
    idle_ratio: standard cells     68.1852       100.6336     67.76
    CHECK idle_ratio 67.76 15.0 FAIL

The group column dropped trailing zeros in these two runs (100.0 for 100.00). The formatting was corrected afterwards and tried on these figures, and the check was not run again for it.

===========================  =======  ========  =================  =====================
group (mW)                   idle     workload  idle, gates open   workload, gates open
===========================  =======  ========  =================  =====================
clock network                1.37     34.14     34.14              34.14
sequential                   0.85     38.37     33.66              38.38
combinational                0.26     28.21     0.38               28.11
standard cells               2.48     100.72    68.19              100.63
idle against workload (%)    2.46               67.76
===========================  =======  ========  =================  =====================

The power is computed at TT with the macros' typical views and the SS extraction of the routed database, as the make target passes it. The kit has one set of extraction rules, so the SS and FF extractions carry the same RC and none is written for TT. A third of the pins take their activity from the simulation. The rest, the combinational cells that Verilator does not keep, get propagated activity. Macro power is left out of the ratio, as the specification counts standard cells only. The database is the dirty route of run 015 (267,468 router markers, 2,006 shorts), so wire loads near the shorts are not those of a finished route. The final figure waits for the final database after the ECO, which has not been built. The check was not run on the placement of run 020.
