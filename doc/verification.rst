Arouca-BARV verification
========================

The block is verified by one self-checking top-level testbench, ``barv_tb`` in ``tb/barv_tb.sv``, written from the interface document and the design review without reference to the RTL. It instantiates ``barv`` as ``dut`` by its ports only and never reaches into the design. A transaction-level reference model in ``tb/barv_ref_pkg.sv`` checks every lane request and every host completion as it happens. The same bench runs on the RTL and on the netlists.

Testbench
---------

The bench applies ``core_clk`` at the period given by ``+period_ns`` (943.4 ps) and ``cfg_clk`` at twice that period, rising with every second ``core_clk`` rising edge. Inputs change at the falling edge of ``core_clk`` and outputs are sampled at the rising edge. Both resets are driven asynchronously.

Each host port has a driver with a request queue and a random generator. The requester ID carries the host number in bits 15:13 and the host's request count in bits 12:0, and the tag is random, so every lane request and completion can be traced to the request that caused it. Completion ready is held high or driven at a random rate.

Each lane has an endpoint model. It takes lane requests at a set ready rate and answers each read after a random delay (2 to 6 cycles unless a run sets otherwise), choosing among the due answers at random, so completions of different tags return in any order within a lane. The read data is a fixed function of the device address and the lane. The status is 0, or 7 for pages marked as failing. A run can withhold the answers for a page, freeze a lane's answers, or reset the endpoint together with the block.

The AXI4-Lite master issues one write and one read at a time, and can have both in progress together. It can skew the write address and data channels and delay the response ready by up to two cycles, drives random ``axi_awprot`` and ``axi_arprot`` values, and drops a transfer that a cfg reset cuts short. Table contents are written only through the table windows.

Reference model
---------------

The model keeps a copy of every table entry that the bench has written. It zeroes the copy after power-on, after a completed BIST run and after a core reset that interrupts a run. On acceptance it computes the host check (window, valid, parity, permission, in the order of the status table), the device page and lane, and the lane check against the ownership entry.

A page under reassignment may meet more than one ownership entry. The model therefore numbers the entries of a page as classes (the entry written by the bench is class 0, and each reassignment adds one) and keeps the lane outcome under each class that the request may meet. An observed outcome fixes the classes that it fits, and the following order rules apply.

* At the lane output of a page, no request leaves under an older entry once a newer one is in use.
* No request meets a new entry while a read that could only have met the old one is still unanswered.
* Per host and page, a class order that never goes back must explain every outcome.

A request accepted before a reassignment's hold may meet either entry. The bench takes the hold as in place 32 cycles after the write response of ``REASSIGN_CTRL`` when the page is not held already, and the reassignment as complete once ``REASSIGN_STATUS.done`` is read. Any outcome seen under a new entry also proves that entry in place for later requests. Table writes are made only while no request uses the entry.

Each lane request is checked for its lane and its full content (device page, word, write data, byte enables, requester ID, a zero tag on a write). A read's tag must carry the current epoch, and its index must not be held by an outstanding or stale read. Requests of one host to one device page must leave in acceptance order, and requests of one host to one lane too, except that a request to a page that has been reassigned may be passed.

Each host completion must belong to an open request of that host that no reset has dropped. It must carry the requester ID and tag of the request and zero reserved bits. An error completion carries the expected status and zero data. A read completion carries the data and status that the endpoint returned, and completions of one host from one lane arrive in the order in which the block took them from the lane. Every request must end exactly once, with one completion for a read or a refused write, or one lane request for a forwarded write. A completion for a stale tag must be taken and discarded.

Cycle f of a reset is the ``core_clk`` cycle in which its pin falls, and the bench moves a reset pin only between rising edges. Requests may still be taken in cycles f and f+1, and every request still open in the middle of cycle f+2 counts as dropped. From cycle f+2 until the pin rises, ``host_req_ready`` and ``lane_cpl_ready`` must be low in a core reset, and ``axi_awready``, ``axi_wready`` and ``axi_arready`` in a cfg reset. The bench also checks that every valid output is held with its data unchanged until it is taken, and that no AXI4-Lite response appears without a transfer in progress.

Runs
----

Each run is one entry of ``bench.plusargs`` in ``design.json``, or of the extra bench of the sign-off configuration, and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the reason after the state of the ports and the open requests. A watchdog ends a run after 120,000 cycles. Review rows are those of the design review document, and M1 to M4 and D1 to D6 are the directed cases of the protocol model document.

=====================  =======================================================================  ==============
run                    stimulus and checks                                                      covers
=====================  =======================================================================  ==============
``workload``           All eight hosts offer a read every cycle to eight pages each, spread     DR6, DR16
                       evenly over the four lanes, and the endpoint answers every lane. Lane
                       requests and host completions are counted over 4,000 cycles after a
                       1,000-cycle warm-up.
``latency``            Single reads from every host after 25 idle cycles with every gate        DR3
                       closed, as ``CLOCK_STATUS`` shows, then reads to lanes kept awake, and
                       a read to a lane left idle for 100 cycles while another lane is busy.
                       The worst latencies must stay within 8 and 6 cycles, and requests
                       within n+7.
``timing``             The uncontended cycle counts of the interface document, with every       --
                       lane kept awake by a withheld read: requests at n+6, completions at
                       n+5, host error completions at n+5 and lane error completions at n+8.
                       The counts must also hold when reads of hosts 0 and 2, answered in
                       successive cycles, meet refused reads of hosts 1 and 3 in the
                       completion queue of lane 3, at sixteen offsets between the pairs,
                       since every completion goes to its own host.
``mbist``              A run in the ``mbist`` mode started by ``mbist_start`` with every host   DR9
                       idle. No output moves, table accesses get ``SLVERR``, the run ends
                       within 20,000 cycles with no fail bit, and the tables read zero. A
                       request then gets ``INVALID`` until the tables are written again.
                       ``mbist_start`` outside the mode does nothing, a second run started
                       over AXI4-Lite clears ``mbist_done`` until it ends, and a core reset
                       clears it.
``mbist`` with         The same with one macro of each shape stuck: the page table of host 3,   DR9
``stuck_macro``        the replay queue of lane 3, the tag table of lane 1 and the ownership
                       table of lane 2. The bench derives the expected ``BIST_FAIL`` bits from
                       the plusarg (bits 3, 15, 17 and 10), and they must hold exactly these
                       after both runs, with ``mbist_fail`` and ``BIST_STATUS.fail`` set.
                       ``BIST_FAIL`` is read throughout the second run. A bit must be clear
                       until its shape's first read (operation cycle 0 for 256x32, 5,120 for
                       64x256 and 6,400 for 64x64, counted back from the end of the run) and
                       set from the end of that shape's M0, within 24 cycles either way.
                       The run refuses a stuck set that includes host 0's page table or lane
                       0's ownership or tag table, which carry its own traffic.
``mbist`` with         The same with the page table of host 6, the replay queue of lane 1 and   DR9
a second               the tag table of lane 3 stuck (bits 6, 13 and 19), so that each of the
``stuck_macro`` set    four controllers, that of hosts 4 to 7 among them, has shown a failing
                       macro. This run is listed in the sign-off configuration as an extra
                       bench (below).
``bist_traffic``       BIST started over AXI4-Lite while a posted write and a read wait at a    DR8, DR12
                       lane whose ``lane_req_ready`` is low. The run waits, a table access
                       meanwhile gets ``SLVERR``, and the requests leave with the original
                       tables before the March sequence starts. Then BIST started under
                       traffic from every host with a page held by a reassignment and a host
                       not taking completions. No request may be accepted after the start,
                       the run waits for every owed completion, and requests after the run
                       get ``INVALID`` until the tables are written again.
``reassign``           Eight hosts write 16 times each to a held page, filling the replay       DR4, DR5,
                       queue behind a partly stalled output, then the release: every            DR15,
                       permitted write leaves once and in order, the rest are refused, and the  M1 to M4,
                       queue drains within 600 cycles. Sixteen reassignments of one page under  D1 to D6
                       live reads and writes. Two reassignments in a row (owner 0, 1, then 2),
                       the second started while held requests wait behind a stalled output and
                       replayed reads are outstanding. A reassignment while another page's
                       request stalls the lane output. Twelve moves of different pages in a
                       row on lane 2 and then on lane 3, each held by a withheld read and
                       released with the lane output stopped, while a read to the page that
                       differs only in index bit 1 must complete within 40 cycles. A move on
                       lane 3 with two writes to another page in the output register and the
                       spare entry must finish within 100 cycles, and so must one made after
                       the first of three such writes has left in a single cycle of
                       ``lane_req_ready``. A move with two older writes to the moved page
                       there must stay busy until both leave. Then
                       each directed case at every offset of a 16 to 20-cycle window around
                       the hold, the ownership write or the release. Last, on each lane,
                       every filter entry in use. The first move is held while 52 writes
                       queue behind it, seven more moves follow, and each of the eight is
                       released with the lane output stopped, so that earlier replays still
                       wait. No held write may leave or be refused before its release.
                       While the seventh page (index bit 1 clear) is held, a read to the
                       page that differs only in index bit 1 must leave within 40 cycles,
                       and a ninth move must stay busy while the filter is full.
``errors``             Every status code from two host slices, directed and in random order     DR2
                       with completion and lane back-pressure. A refused write followed by
                       1,000 quiet cycles on that host while another host reads on the same
                       lane, the same with the write held across a reassignment and refused
                       on release, and a reassignment to an entry with a parity error.
``program``            From reset with every gate closed, a page-table and an ownership entry   DR1
                       are written and read back, a read checks its device address, and a page
                       on an idle lane is reassigned. The register map, unlisted addresses,
                       read-only registers, partial strobes, a read and a write together with
                       skewed channels, table accesses within 12 cycles, a start while busy,
                       and requests accepted just after a table write's response. A page-table
                       write and read of every host from a closed gate, in which that host's
                       ``host_req_ready`` alone must be high from m-3 to m+5, where m is the
                       first cycle of the response.
``resets``             Power-on with requests offered from the start, which wait for the        DR7, DR13,
                       zeroing and get ``INVALID``. A cfg reset in mid-traffic that cuts a      DR14
                       table read short, with an AXI4-Lite read in the first cycle after it,
                       and a cfg reset during a reassignment. Both resets together in
                       mid-traffic with the endpoint reset as well. A core reset in
                       mid-traffic with reads outstanding on every lane and late answers, one
                       offered in the first cycle after the reset, and requests offered in
                       that cycle. An indirect read that spans a core reset, four core resets
                       in a row with one read unanswered, and a core reset during BIST.
                       ``core_rst_n`` falling between two edges while reads flow, after
                       which no ready or valid output may move before the next edge.
                       Hosts with closed gates that offer a read in the cycle before
                       ``core_rst_n`` falls between two edges in cycle f: host 2 alone,
                       all eight, and host 5 while a read of host 0 wakes lane 1 at the
                       same edge. Every ``host_req_ready`` and ``lane_cpl_ready`` must be
                       low from cycle f+2 to the cycle in which the pin rises, and each
                       read must be taken after the reset and answered.
                       Page-table and ownership-table writes with a core reset starting at
                       every cycle from the write's handshake to its response: ``SLVERR``
                       must leave the entry as it was and ``OKAY`` must mean it was written.
``idle``               All hosts idle with the clocks running for 3,000 cycles after a short    --
                       burst. ``CLOCK_STATUS`` must show every gate closed and no output may
                       move. Then eight core resets with nothing in flight, of varied length,
                       with ``CLOCK_STATUS`` read throughout. Every slice is idle from the
                       same cycle, so the four lane gates must always read alike, and so
                       must the eight host gates.
``stress``             Round-robin grants first: every host writes to its own page on lane 0,   --
                       then on lane 1 and on lane 3. Once a host has been granted, no other
                       host may take the lane twice before its next grant while it has writes
                       left. Then thirty rounds of random reads and writes from every host
                       over shared, owned, aliased, read-only and invalid pages, with random
                       back-pressure on every port, failing endpoint answers, hosts that stop
                       taking completions, skewed AXI4-Lite channels, and a reassignment of a
                       random page to a random entry in every round.
=====================  =======================================================================  ==============

DR10 and DR11 concern the floorplan and the cell count and are covered by the flow runs.

Mutation testing of the RTL of commit 19760a8 with the bench above (``signoff run --only mutants``) catches all 30 mutants of the draw, with two more proved equivalent and replaced, and all 20 of the control-logic draw. The ``program`` run catches the host gate 5 enable held at 1, because the clocked slice drops ``host_req_ready[5]`` one cycle early after a table access. Three mutants are caught only by the full-filter case of the ``reassign`` run. Two of them act in filter entry 6 alone, which is taken only while entries 0 to 5 hold released pages whose replays still wait in the queue.

=================================================  ==========================================================
mutant                                             failure in the full-filter case
=================================================  ==========================================================
lane 2 filter entry 6, queued flag stuck at 0      Entry 6 is freed while the write to the seventh page still
                                                   waits in the queue, so the ninth move finishes instead of
                                                   waiting (``REASSIGN_STATUS`` reads done).
``u_sequencer.move_page[1]`` held at 1 in the      Entry 6 holds the seventh page with index bit 1 set, so
write data of lane 3's filter page store           the write to the seventh page passes the hold and is
                                                   refused under the old owner (status 6).
lane 0 ``r5_replay`` held at 1 after an R3 take    Every request at R5 of lane 0 is taken as a replay and
(``barv_lane.v``, ``if (inject)``)                 none is held, so the first write of the first move is
                                                   refused under the old owner during the hold (status 6).
=================================================  ==========================================================

The ``mbist`` run also catches a solid-pattern flag held at 1 in BIST controller 3, a survivor of an earlier draw, which the current draw proves equivalent in its only drawn form.

Figures
-------

=============================  ========  ================================================================
figure                         run       meaning
=============================  ========  ================================================================
``req_per_kcycle``             workload  lane requests per 1,000 cycles in the counted window
``cpl_per_kcycle``             workload  host completions per 1,000 cycles in the counted window
``workload_start_ns``,         workload  the counted window, for the power analysis
``workload_end_ns``
``req_latency_cycles``         latency   worst cycles from acceptance to ``lane_req_valid``
``cpl_latency_cycles``         latency   worst cycles from the lane completion handshake to
                                         ``host_cpl_valid``
``awake_req_latency_cycles``   timing    as ``req_latency_cycles``, with the lane awake
``awake_cpl_latency_cycles``   timing    as ``cpl_latency_cycles``, with the lane awake
``host_error_latency_cycles``  timing    worst cycles from acceptance to a host error completion
``lane_error_latency_cycles``  timing    worst cycles from acceptance to a lane error completion
``mbist_cycles``               mbist     cycles from the ``mbist_start`` edge to ``mbist_done``
``idle_start_ns``,             idle      the idle window, for the idle power analysis
``idle_end_ns``
``cycles``                     every     ``core_clk`` cycles of the run
=============================  ========  ================================================================

Running the bench
-----------------

The bench is built with Verilator (``--binary --timing``) from ``tb/barv_ref_pkg.sv``, ``tb/barv_tb.sv``, the RTL and the macro models in ``tb/models``, and it runs once for each entry of ``bench.plusargs``. A run takes ``+seed=N`` to vary its random stimulus (default 1). The macro models take ``+stuck_macro=TEXT``, a comma-separated list, and hold read bit 5 at 1 in every macro whose instance path contains one of the texts. The twelve runs take about 3 s of processor time together on the RTL.

``design.json`` holds the twelve runs that the sign-off command allows a bench, so the second ``stuck_macro`` run stands in ``signoff/barv.toml`` as an extra bench of the same top. The coverage and mutant checks run it, while the bench and gate-level checks and a release do not. ``signoff run signoff/barv.toml --only coverage`` is therefore the narrowest run that includes it.
