Back end
========

The back end takes the placed database of the floorplan flow and carries it to the hand-off views. Scan chains are stitched first, on the placement. The clock tree follows, with timing repair at both corners. The design is then routed, filled, checked for violations that an ECO round must repair, and streamed. Every stage is one OpenROAD script that reads the database of the stage before and writes its own, and make runs a stage again only when the content of one of its inputs changes.

=============  ==================  ======================  ================================================
stage          script              database                also written
=============  ==================  ======================  ================================================
scan           flow/scan_stitch    ``9_stitch.odb``        ``scan_chains.txt``
clock tree     flow/cts            ``10_cts.odb``          ``cts.rpt``, ``cts_skew.rpt``
global route   flow/global_route   ``11_groute.odb``       ``global_route.rpt``, congestion reports
routing        flow/route          ``11_route.odb``        ``route.rpt``, DRC report
finish         flow/finish         ``12_finish.odb``       DEF, netlist
ECO            flow/eco            ``13_eco.odb``          ``eco.rpt``
ECO route      flow/eco_route      ``final.odb``           DEF, netlist
views          flow/views          --                      SPEF and Liberty per corner
abstract       flow/abstract       --                      ``final.lef``
constraints    flow/sdc            --                      ``final.func.sdc``, ``.mbist.sdc``, ``.shift.sdc``
pin order      scripts/pin_order   --                      ``final.pins.txt``
stream         flow/gds.py         --                      ``final.gds``
=============  ==================  ======================  ================================================

The files lie in ``build/barv``, and ``make`` builds the hand-off set of the ``final`` stem: GDS, abstract LEF, netlist, SPEF and Liberty at SS and FF, one SDC per mode and the pin order. The abstract covers M1 to M7 whole, keeps the M8 straps as drawn obstructions so that the level above cannot route across the mesh, and gives the 15 M9 straps of each supply as its VDD and VSS pins. Each SDC is ``constraints/barv.sdc`` read in its mode on the final database with the tree built, so its port delays count from the mean register arrival, and written back by ``write_sdc``. Its per-macro derate lines come out in a different order from one session to the next, so the SDCs are not compared byte for byte. The pin order lists every signal port with its direction, edge, layer and centre. It is committed as ``doc/pin_order.txt``, and sign-off's ``rebuilt`` check holds each build's table to it. The pins stage places every pin from the outline and the port list alone, so the table does not change with placement.

Scan chains
-----------

Every scan flop (SDFHx1) is on one of the 12 chains. Chain ``i`` starts at ``scan_in[i]`` and ends at ``scan_out[i]``, both on the east edge. The shift enable of every flop is ``scan_en``, buffered as a tree behind one buffer at the pin. The reset synchronizers keep their flops with asynchronous reset, which have no scan twin, so no chain passes through a synchronizer. The macros are not on the chains. Their collars bypass them in scan through the RTL.

The chains are cut from the placement. The scan flops are sorted by height and divided into 12 horizontal bands of equal count, so the lengths differ by at most one flop. The bands are given to the chains in the height order of their port pairs. Inside a band, the flops of the lower half are taken from the east edge westward, in nearest-neighbour order, and those of the upper half back toward the east edge. The chain end drives ``scan_out[i]`` through a buffer, in place of the constant that the RTL ties to the port.

Registers of a gated ``core_clk`` branch belong to ``core_clk``. The ``cfg_clk`` flops of a band form the last segment of its chain, behind a lockup latch (DLLx1, open while its clock is low) clocked by the last ``core_clk`` flop of the chain. The latch holds the bit for the half cycle in which the two trees may differ.

Once the clock tree stands, each chain is reordered inside its clock domains, because a scan link between two leaf nets needs hold buffers whenever the capturing clock is the later one. A chain keeps its flops, its lockup latch and its ends. Its flops are taken leaf by leaf, each next leaf being the nearest one whose registers arrive at most 2 ps later, and a new descent starts from the latest leaf left when there is none. Inside a leaf the flops go in nearest-neighbour order. A lockup latch is hung on the leaf net of the chain's new last ``core_clk`` flop and moved next to that flop; left where the stitch had put it, its branch reached a clock slew of 178.4 ps at TT (sign-off run 016). Buffers that only fed a scan input before the reorder are cut loose and removed at the start of the routing stage, before its timer sees them, and the new links are repaired for slew and capacitance.

SDFHx1 has only an inverted output, so every flop inverts the shifted bit. ``scan_chains.txt`` lists each chain with its length and the parity of its output, then every flop in shift order with the number of inversions from ``scan_in`` to its stored bit, modulo 2. The stitching stage writes it and the clock-tree stage writes it again after the reorder. A bit shifted into a chain of length L appears at ``scan_out`` after L clocks, inverted when L is odd.

Clock tree
----------

The ``core_clk`` root feeds the 12 root-level gates (one per host slice and one per lane slice) and the always-on registers. Before the tree is built, each gate is placed at the centre of the registers and macros that it clocks, so the builder grows a balanced subtree below it and one trunk reaches it from the root. The builder then moves the gates itself, towards its own trunk (host 7's by 66 um on CI run 065's placement), and drives them in groups of at most four within 20 um, since with its default of 93.6 um one leaf buffer drove three lane gates across 135 um of unbuffered wire (record 061). Held at the centre of their registers, the gates made every branch later on route wires (run 071). The tree uses BUFx4, BUFx8 and BUFx12 with a BUFx12 root. Its wires are estimated on M5 and routed on M4 to M7.

The builder leaves 60 to 100 ps between the earliest and the latest register of ``core_clk``. Every leaf net whose registers arrive more than 12 ps ahead of the clock's mean therefore gets a chain of BUFx4 in front of its registers, one buffer for each 18 ps of lead. The port budgets count from the mean arrival, and the port registers must lie within 47.2 ps of it (the larger of 5% of 943.4 ps and 30 ps), so the remaining spread must stay inside that.

A register on a path from or to a data port (host, lane, AXI4-Lite, scan and BIST ports) that still lies more than 25 ps from its clock's mean is then moved to the leaf net of its own gate's subtree whose registers arrive nearest the mean, and among equals to the nearest one. A leaf takes moved registers only up to the largest load that the builder gave any leaf, since a leaf that took 70 registers was late again on routed wires. The gate stays the same, so gating does not change.

The SRAM clock pins are taken off their nets before the tree is built, since the builder would give the macros a tree of their own. Afterwards each pin gets a BUFx4 of its own, fed from the net of its own subtree that makes the pin switch about 50 ps ahead of the subtree's mean register arrival. The choice is measured and corrected twice with estimated wires. The early clock adds that time to the page-table read cycle and removes most hold buffers on the macro inputs. The buffer stands beside the tree buffer that feeds it, so that its long wire to the macro hangs on the buffer itself and the tree net sees one buffer input, and a gate's own output is never a feed. With the buffer beside the pin, the wires to two lane 1 macros about 60 um away hung on the output of the lane's gate, and every lane 1 register arrived about 60 ps after the other branches on the estimate and 125 ps after the hosts on global-route wires (runs 039, 041). Bounding the wire to 30 um instead left macros up to 150 ps behind their target (run 040).

``cfg_clk`` has its own tree of a few hundred registers, which arrives 200 to 400 ps before ``core_clk``. Paths between the clocks are single-cycle, so the ``cfg_clk`` root is delayed by BUFx4 buffers until its mean arrival at SS is within 10 ps of that of ``core_clk``. The first buffer measures the step, and each later round adds four fifths of the remaining gap.

Once the tree stands, the SDC is read again with ``clock_tree_built`` set, which moves the port budgets to the mean register arrival. Setup and then hold are repaired at SS and FF together, hold with a margin of 10 ps in two passes (one pass stops short on input paths), and the new cells are legalized. Setup repair works on every violating endpoint, and ``cts.rpt`` gives their count ahead of it. One pass on 17,000 endpoints once ran for an hour without a result (run 103), so the count tells whether a long repair is coming. The placement stage repairs setup the same way on placement wires, with ideal clocks, and writes ``place_repair.rpt``.

Repair in every stage works on the paths of all three modes at once. The case analysis that the SDC puts on ``test_mode``, ``scan_en`` and ``mbist_mode`` is taken off after each read, so the BIST inputs of the macros and the shift paths between flops are repaired along with the functional ones. Sign-off times each mode with its constants. The cells that the platform bars (``dont_use_cells`` in flow/settings.tcl) stay barred in every repair. SLVT cells are offered to setup repair alone (``repair_only_cells``).

Routing
-------

Signals route on M2 to M7, and clocks on M4 to M7, where the resistance per micron is less than half of M2's. Held to M5 to M7, the clocks had M6 alone for their horizontal wires and more than doubled its overflow (run 027). The global-route stage first removes the buffers that the scan reorder cut loose, and takes the tree's non-default rules off every net, because the router otherwise drops them one net at a time and runs all its congestion iterations again after each. Global routing uses the per-layer capacity reductions of the physical plan, the same ones that the placement stage judges congestion with, 10 congestion iterations, and resistance-aware layer assignment, which puts long critical nets on the upper layers (M6 has a quarter of M2's resistance per micron; run 037). After the first route it reports the mean SS clock arrival of the ungated registers (sequencer, clock control, awake copies and BIST controllers) and of the gated ones. The tree stage balances them on estimated wires, and the ungated registers spread over the die, so on run 099's first route they arrived 43.6 ps late; two buffers off their delay chain took TNS at SS from -422.2 to -327.2 ns and hold at SS from -62.4 to -25.0 ps (runs 112 and 113, record 069). Made in the stage over the global-route estimate, those edits left nets marked invalid that no estimate clears, and the next repair stopped (EST-0104), so the stage does not make them yet. On the global-route parasitics it then repairs slew and load (10% margin), setup, and hold (10 ps margin), each followed by legalization and an incremental route of the moved nets. ``global_route.rpt`` records the slack at both corners before and after the repair and the number of congested places, and detailed routing is started only from a route without any. An incremental route takes the router's defaults unless it is given its own: fifty congestion iterations and an error where overflow is left. Left so, it ran for over an hour and a half after repair_design on run 025 and was stopped. Each incremental route of the stage, and the one of the ECO stage, now gets ten iterations and leave to end with overflow, and finishes in minutes (run 036). The repairs themselves run on one thread and are the stage's cost: on run 035's tree, about 55 minutes for repair_design, 28 for setup repair and over 79 for hold repair, which was stopped unfinished (run 036). On run 041's tree, whose lane branches no longer run late, the whole stage took 1 h 36 min and ended at -95.6 ps at SS and -3.5 ps hold at FF (run 042). On the tree of commit c1f8bde it took 1 h 33 min and ended at -87.0 ps at SS and -3.7 ps hold at FF, with 41 overflowing edges (run 070, record 062). ``global_route.rpt`` also gives the mean, earliest and latest register clock arrival at SS of each tree branch (each root-level gate, and the clock ports for the ungated registers) after the first route and after repair, and hold repair prints its passes.

The routing stage reads ``11_groute.odb`` with its guides. The kit's LEF gives no antenna rules and no diode cell, so the antenna check finds nothing. It still runs, and a violation stops the stage because there is no diode to repair it with. Detailed routing runs on fourteen threads to the router's own bound. On run 085's global route it ended with no violation after ten iterations in 3 h 16 min, at a peak of 47.8 GB, the whole memory of the design machine, with a swap file beside it (run 090, record 068); the memory does not follow the thread count (record 043). ``route.rpt`` records the count of entries in the router's report, which holds at most 10,000 entries of each violation type, and the router's own lines in the log give the violation count of each iteration and the wire length per layer.

Every stage from placement on estimates wires with the kit's layer resistance and with a capacitance fitted to the extraction of run 090's routed database, since the kit's figures read the extracted wire capacitance 12 to 40% low on M4, M6 and M7, where the long nets lie, and the global-route stage read -149.1 ps where extraction gave -284.1 ps at SS. With the fitted values the same global route reads -267.2 ps (runs 091 and 094, record 068). The placement estimate, which the placement and tree stages repair on, follows Steiner lengths, while the global route is longer: on run 085's global route, signal nets of 20 um and more carried 1.24 times the capacitance that the placement estimate gave them, and clock nets 1.35 times, so placement read -147.4 ps where the route read -267.0 ps at SS (run 098, record 069). The placement estimate therefore takes the extracted signal capacitance per routed micron times 1.24, and the clock estimate M5's resistance with M5's fitted capacitance times 1.35.

Finish and ECO
--------------

Filler cells (FILLER and FILLERxp5) of every flavour that the flow uses fill every row; with the LVT fillers alone the stage stopped at the first SLVT cell of setup repair (DPL-0050, run 044). The stage fails unless the standard cells then cover the row area exactly. Before the database and netlist are written, every port's net takes the port's name again: ``buffer_ports`` leaves the port on a new net and gives the port's name to the net on the buffer's far side, and the netlist writer, which names a port's net after the port, then wrote two nets of one name and drove the buffered inputs from inside, so that no gate-level check could read it (run 044). The ECO route stage does the same before it writes ``final``. The netlist leaves out fill and taps.

The ECO stage reads the finished database with its extracted SPEF at both corners and measures setup and hold. A database without violations is written on unchanged as ``13_eco.odb``. Otherwise the fillers are removed, the clock tree is balanced again for the port registers (physical plan, "Clocking and constraints"), setup is repaired by cell size and threshold voltage, and hold is repaired. A hold endpoint that the repair leaves, with at least 30 ps of setup slack, then gets a BUFx2 of its own in front of its data pin, placed at the register. The unchanged cells are locked while the new and resized ones are legalized, and every net with a pin on a changed cell loses its wire and is routed again globally.

Setup repair keeps every net, because a net that repair builds or rewires has no extracted parasitics and none can be estimated beside the SPEF. With the SPEF alone every buffering move failed for want of a wire model (EST-0027, run 092), and with a placement estimate read under the SPEF, buffering stopped the tool on the guides of the routed database (RSZ-0074, run 100, record 069). The hold buffers' new nets are timed without wire.

The ECO route stage routes the nets without wires in a session of its own, then fills and connects the supplies, names the port nets and writes ``final``. A database that the ECO stage did not edit has no such nets and is written on as it is. Run in the timer's session with both corners' parasitics, the route held 36.7 GB and about 28 GB of swap and was stopped (run 092).

Views and stream
----------------

Each view session loads one corner, because with both loaded the fast view took the slow clock-to-output. The kit has one set of extraction rules, so the SS and FF SPEF carry the same RC. The Liberty model is written with an ideal input drive, since the model would otherwise count the SDC's input driver into every arc.

The GDS is streamed by KLayout with the platform's layer map, with every LEF given by absolute path (the platform's technology file names its LEF relative to the DEF, and a stream from another folder loses its vias). Standard cells stay instances of the kit's layouts. The fakeram and fakeregfile macros have no layout in the kit and stay empty cells, and any other cell without a layout stops the stream.

Checks
------

Each check prints one line, ``CHECK name value limit PASS|FAIL``, and exits non-zero on a failure. ``make checks`` runs them all, and ``make check-faults`` runs each on a bad input from ``tests/cases``, where it must fail.

===============  ===================================================  ======  ===========================
check            measures                                             limit   bad input
===============  ===================================================  ======  ===========================
chains           spread of the traced chain lengths, in %             5       chains_unbalanced
scan_shift_sim   bits that leave a chain wrong in a shift simulation  0       scan_shift_wrong
xcheck           cycles with an unknown control output after reset    0       xcheck_unreset
idle_ratio       standard-cell power, idle over workload, in %        15      idle_gates_open
slvt_share       SLVT cells over all cells, in %                      28      slvt_heavy
utilization      cells, taps and macros over the core, in %           65      utilization_full
port_skew        port register offset from the mean arrival, in ps    47.2    port_skew_late
===============  ===================================================  ======  ===========================

The utilization limit is ``max_utilization`` of flow/settings.tcl. ``chains`` traces the final netlist from each ``scan_in`` through buffers, inverters, scan flops and lockup latches to its ``scan_out``, and fails on a chain that branches, loops or ends elsewhere, and on a scan flop that no chain reaches. ``scan_shift_sim`` builds the final netlist under Verilator with cell models that Yosys makes from the kit's Liberty, its own clock-gate model and stub macros. It shifts a pseudo-random stream through all chains with ``test_mode`` and ``scan_en`` high and compares each ``scan_out`` with the stream delayed by the chain length of ``scan_chains.txt`` and inverted by its parity. ``xcheck`` runs the RTL in Icarus with ``tb/models`` for 400 cycles after reset, with idle inputs and one AXI4-Lite read, and counts the cycles in which any of ``host_req_ready``, ``host_cpl_valid``, ``lane_req_valid``, ``lane_cpl_ready``, the AXI4-Lite ready and valid outputs, ``mbist_done`` or ``mbist_fail`` is unknown.

``idle_ratio`` runs the bench (``+test=idle`` and ``+test=workload``) on the final netlist under Verilator and records the SAIF activity of the window that each run reports (``idle_start_ns`` to ``idle_end_ns``, ``workload_start_ns`` to ``workload_end_ns``). Verilator counts toggles from the start of the window but gives the whole run as the duration, so the check sets the duration to the window. Verilator keeps instances of the registers only, so the combinational pins get activity propagated from them, and the check prints how many pins the simulation covered. OpenROAD then gives the power at TT with the extracted SPEF, and the sequential, combinational and clock groups make up the standard-cell power. ``port_skew`` takes every register on a path from or to a port of each interface (host, lane, AXI4-Lite and test) and measures its clock latency, midway between early and late arrival, against the mean of all registers of its clock, at SS and FF with the extracted SPEF.
