066: kept awake copies through the tree and global route, and a clock balance for the ECO stage
===============================================================================================

Run 081 is ``make cts`` and then ``make global-route`` with ``FLOW_BUILD=build/t080`` at commit 3650343, eight threads, on run 080's placement (the synthesis script that keeps the awake-copy flops apart). The inputs of run 080's stages had the same content as the commit's, so make began at scan stitching.

Run 082 is a probe of the router's allocator, and run 083 a probe of the ECO stage's new clock balance on run 078's global-route database; both ran outside make. Run 084 is the global-route stage again with its hold repair bounded.

Tree
----

Stitch and tree took 36 minutes (``make cts``, 10:02 to 10:38 by the machine's clock, with run 082 on the machine for part of it)::

    leaf balance: 362 of 3201 leaf nets delayed by 363 buffers
    port registers 3852: 175 moved, largest offset from the mean 32.0 ps before, about 24.7 ps after
    after tree ss wns_ps -195.6 tns_ps -82791.6 hold_ps -95.2
    after repair ss wns_ps 0.4 tns_ps 0.0 hold_ps 21.8
    after repair ff wns_ps 156.1 tns_ps 0.0 hold_ps 9.0

Setup is met after the tree on estimated wires (+0.4 ps at SS, against -9.3 ps in run 078), and hold too (+21.8 ps SS, +9.0 ps FF). The project's port-skew check on this tree with placement-estimated wires (``BARV_CHECK_ODB=build/t080/10_cts.odb``) reads 39.3 ps at SS (``u_host0.skid_request[82]``), within the 47.2 ps limit.

The tree stage's move of port registers has no bound on the load of the leaf that receives them: on this tree one leaf of host 0 drives 70 registers and one of host 7 drives 40, against at most 20 from the tree builder's clusters (trial route of run 079: a leaf of 62 registers of host 1 put ``u_host1.skid_request[125]`` 60.9 ps from the mean, with a 102 ps slew at its pins). This is left in the tree stage for now, since a change there redoes the tree and every stage after it; the ECO stage's clock balance (below) moves the late registers of such a leaf.

Global route
------------

The stage started at 10:38. Its first route took 30 minutes:

=============================================  ==========================  ==========================
figure                                         run 078                     run 081
=============================================  ==========================  ==========================
first route: overflowing edges                 54 (M6 22)                  46 (M6 19, M2 7, M7 6)
first route: SS WNS / TNS                      -347.3 ps / -422.3 ns       -359.4 ps / -661.5 ns
first route: FF setup, hold SS / FF            +65.0, -10.1 / -22.1 ps     -78.4, -40.8 / -32.4 ps
after repair_design: buffers, edges            1,437, 77                   1,564, 49
setup repair, start                            -252.7 ps, 5,980 endpoints  -304.8 ps, 5,291 endpoints
setup repair, end (repair's own count)         -108.2 ps, 1,603 endpoints  -188.3 ps, 899 endpoints
=============================================  ==========================  ==========================

The awake copies no longer start the worst paths: the first route's worst 60 endpoints start at ``u_host7.lane_queue[0].head_valid`` and end in host 5's lane queue, through a BUFx24 that drives 55 loads (103.5 fF) and an AOI21 whose input wire takes 389 to 422 ps, a net that repair_design buffers. Setup repair ended at -188.3 ps on the registers of the hosts' gate enables, ``u_clock_control.host_gate[N].enable``. On the tree's estimated wires their worst path starts at the sequencer (``u_sequencer.access_state``), crosses nine logic cells and seven buffers to the clock control, and meets by 19.8 ps (``runs/066/gate_enable_path.tcl``). The stage was stopped before it wrote its paths after repair, so the path on global-route wires was not read. It belongs with the sequencer-to-configuration paths that the closure plan's register stage would cut, which is not made.

Hold repair then began at -40.8 ps, with 1,368 endpoints short of its 10 ps margin. By pass 20 it stood at -22.092 ps on ``u_clock_control.host_request_seen[0]``, whose hold path on the tree's estimated wires runs from the input port ``host_req_valid[0]`` through its port buffer (+15.1 ps there), and from pass 260 to pass 900 neither the worst slack nor the total of the negative slacks (-57.389 ps) moved while the count of inserted buffers rose to 607::

       20 |       0 |      47 |            0 |    +0.0% | -22.092 | -839.028 | u_clock_control.host_request_seen[0]$_DFF_P_/D
      900 |       0 |     607 |            0 |    +0.2% | -22.092 |  -57.389 | u_clock_control.host_request_seen[0]$_DFF_P_/D

The stage was stopped there, at 13:46 (3 h 7 min), on the reading that the repair had stalled, so it wrote no database; its log and report are kept in the build cache. The reading was wrong. In this version of OpenROAD the repair visits the endpoints short of the margin once per round, worst first, counts each visit as a pass, and checks its pass bound only between rounds (its source, ``RepairHold::repairHoldPass``, as read in the public repository). Pass 900 lay in the first round of 1,368 visits, and the later visits served other endpoints of the round; a repair that lifts an endpoint between 0 and 10 ps moves neither total. In run 078 the same picture (-1.177 ps from pass 100 to pass 570) ended with its round of 576 endpoints.

Commit 9b694e6 gives both hold repairs after the tree, this stage's and the ECO stage's, ``-max_passes 200``, which ends each after its first round; what a round leaves goes to the ECO stage's repair on extracted wires. Its comment in ``flow/global_route.tcl`` still says that the repair inserts buffers that change no slack once its worst endpoint stops improving, which the counts do not show; it is left as run 084 ran it, so that run 084's database stays current for make, and is to be corrected with the next change to that script. Run 084 is the stage again at that commit, on the same tree, started at 13:47.

A probe on the first route of run 081's tree (``runs/066/hold_probe.tcl``: the first route, then the bounded hold repair) reproduces the worst endpoint: -31.8 ps before the repair, -22.097 ps from pass 10 on. Its repair, bounded at 60 passes, was still running at pass 400 (TNS -52.390 ps from pass 270 on) when the probe's one-hour time-out ended it, which agrees with a bound that is checked only between rounds.

A second probe (``runs/066/hold_leftover_probe.tcl``) tried the remedy that sign-off's notes give for endpoints that hold repair leaves: a buffer of its own in front of each such data pin (``insert_buffer -load_pins``, BUFx2), on the same first route without a hold repair. The first call stopped the tool with signal 8 inside ``insert_buffer`` (``dpl::Opendp::pointOffMacro``, from ``Resizer::insertBufferPostProcess``); the session had run no legalization before it. Whether a location or a prior ``detailed_placement`` avoids that was not tried, so the ECO stage has no such step, and ``host_request_seen[0]`` stays a known hold risk for it.

Port registers on routed wires
------------------------------

The trial route of run 079 failed the project's port-skew check at 86.7 ps. The clock arrivals of run 078's global-route database, read per leaf net (``runs/066/leaf_arrivals.tcl``), show where routed wires move the tree apart. The registers behind host 1's clock gate arrive 27.5 ps after the clock's mean on average, and its leaves in the middle band (x 155 to 182 um) 55 to 59 ps after it, since their upper nets already arrive 20 ps late. Lane 1's leaves at x 138 to 145 um, y 135 to 154 um arrive 76 to 79 ps late: ``clkbuf_5_28_0_lane_clk[1]`` drives 58 fF, and the slow slew at the leaf buffers' inputs makes each leaf buffer take 60 ps instead of the usual 38 ps. The earliest leaves (host 0's at the west edge) are 29 to 30 ps early. On these wires 195 port registers lie more than 30 ps from core_clk's mean at SS, the worst 79.3 ps (``u_lane1.u_filter.pending[3][6]``).

The tree stage balances on estimated wires, and a change there redoes the tree, the global route and every stage after it. The ECO stage already edits the routed database on extracted wires and routes what it touched, so the balance goes there (``flow/port_clock.tcl``, sourced by ``flow/eco.tcl``, ahead of its timing repair):

1. A clock gate's branch whose registers' mean lies more than 12 ps from the clock's mean moves as a whole: a late branch loses buffers of the delay chain that feeds only its gate, while that brings it nearer, and an early one gains buffers of the chain's kind ahead of its gate.
2. Port registers still more than 30 ps from the mean, with the branch moves counted, move in groups of one leaf net and one side of at most 16: an early group behind balance buffers (one per 18 ps), a late group onto a new buffer that taps an upper net of its own gated subtree, the one whose driver's arrival plus an estimated 38 ps and 0.12 ps per um of wire lies nearest the mean, with at most three taps on one upper net.

Run 083 tried it on run 078's global-route database (``runs/066/port_clock_probe.tcl``): the pass, legalization, an incremental route of the changed nets, and the same reading on global-route wires:

=============================================  ==================  ==================
figure (global-route wires, SS)                before              after
=============================================  ==================  ==================
port registers more than 30 ps from the mean   195 of 3,853        5
worst port register                            79.3 ps             36.5 ps
branch moves                                                       host 1: +27.5 ps,
                                                                   one chain buffer
                                                                   removed
port registers moved, buffers added                                61, 13
SS WNS / TNS                                   -106.6 ps / -49.5   -88.6 ps / -41.5
                                               ns                  ns
hold SS / FF                                   +17.2 / +7.3 ps     -2.8 / -24.3 ps
=============================================  ==================  ==================

A first version without the branch step and with no bound on a group or on the taps of one upper net moved all 195 registers onto 30 new buffers and still left 175 over 30 ps, the worst 53.0 ps: 53 registers went onto one tap, and twenty taps on ``clknet_3_0_0_host_clk[1]`` slowed everything below that net. The hold misses that the branch move opens (host 1's registers launch 26 ps earlier) are left to the stage's hold repair, which follows. The figures are on global-route wires; the stage itself works on extracted wires, and its effect is known only when the views are extracted again after it.

The same commit makes the ECO stage route on the flow's layers and capacity reductions (``set_routing_layers`` and the adjustments were missing, so its routes took the router's defaults), and makes it find a touched net by its pins' names, so that a net whose pins changed at the same count, as when a chain buffer is removed, loses its wire too.

Allocator probe
---------------

Run 082 ran ``flow/route.tcl`` at eight threads, bounded at iteration 0, on run 079's first-route database with ``LD_PRELOAD`` of the system's jemalloc, while run 081's tree stage shared the machine. At 10% of iteration 0 it held 16.0 GB, against 16.7 GB in run 079 with the C library's allocator, and it was stopped there. Pin access took 1 h 16 min of CPU (9.5 minutes) against 1 h 55 min (14.5 minutes) in run 079. The memory is the router's own data, as record 048 found with the C library's arenas limited, and the flow keeps the default allocator.

Synthesis
---------

The global-route stage warns that 35 nets of the awake copies (for example ``lane_awake_copy[1].arbiter_host_awake_q[0]``) have one pin. Such a copy flop is mapped with an inverted output (``DFFHQNx1``), and the wire that the RTL names, which carries the keep, is the output of an inverter that nothing reads; the readers take the flop's QN directly. Each copy drives its own readers (in the synthesized netlist the QN of copy 0's bit 1 reaches two cells and that of copy 1's bit 1 one), so the copies are apart as intended, and those inverters are dead cells that the keep holds.
