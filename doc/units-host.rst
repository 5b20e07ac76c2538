Host slices and clock control
=============================

Each of the eight host slices (``barv_host``) accepts its host's requests, reads the page table, checks the entry, and places the request in one of four output queues, one per lane. It also collects completions from the lanes through its completion arbiter (``barv_cpl_arbiter``) and returns them to the host. The clock control (``barv_clock_control``) runs on the always-on branch. It drives the twelve root-level clock gates and sequences the BIST runs and the table clearing. The clock gate and reset synchronizer wrappers complete the set.

Request pipeline
----------------

=====  ===========================  ===================================================================
stage  registers                    work in the cycle
=====  ===========================  ===================================================================
R0     input register, skid         the port writes the input register, or the skid register when
                                    the input register cannot move on
R1     input register               page-table read at address bits 19:12, window check
R2     check register               parity, valid, permission and window checks on the SRAM read data,
                                    lane select by device page bits 1:0, write to the output queue or
                                    to the error register
R3     output queue head            ``slot_valid`` and ``slot_data`` offered to the lane arbiter
=====  ===========================  ===================================================================

A request accepted in cycle n is at the head of its output queue in cycle n+3, so it can be granted in n+3 and appear on ``lane_req_valid`` in n+6. ``host_req_ready`` is a register. It is high when the skid register will be empty and neither ``block`` nor the reset is asserted, so a request accepted while the input register is held waits in the skid register and no request is lost. The skid register follows the port in every cycle in which it is empty, so its load enable is a register and does not wait on the R2 hold.

The checks follow the order of the status codes: window (1), invalid (2), parity (3) and permission (4). The parity tree, the other checks and the lane decode work side by side on the read data, and only the valid bits of the output queues and of the error register wait for the refusal. A refused request writes a completion with zero read data into the error register, from which the completion arbiter takes it in the next cycle. A host error completion therefore reaches ``host_cpl_valid`` five cycles after acceptance.

R2 holds its request when the output queue of the request's lane has two entries that wait for a grant, or the error register is occupied. The hold looks at the lane bits of the read data and at registered queue state only, not at the result of the checks or at a grant in the same cycle, because it gates the page-table enable at the end of the SRAM read cycle. While R2 holds, the page table is not enabled, so the macro keeps its read data for the held request.

Output queues
-------------

Each lane has a two-entry queue in every host. The lane arbiter's grant is registered in the host (``popped``), and the granted head leaves the queue at the next edge. While it waits there, the queue offers the entry behind it: ``slot_valid`` and ``slot_data`` come from the head, or from the second entry when ``popped`` is set, both registers of the slice. The grant thus ends at one flop per lane, where it used to reach the load enables of both entries, 232 flops, after crossing the die twice. A granted head holds no place: the queue counts as full only when both entries wait for a grant, so a host that one lane grants every cycle still writes a request a cycle into that queue. A free entry loads the record at R2 in every cycle, whichever lane the request selects, and only its valid bit decides whether it counts. The page-table read data therefore reaches no data enable of the 928 queue bits.

Completion path
---------------

Each lane offers its first two completion queue entries to all hosts. A lane sends, for each host, whether entry 0 and entry 1 are addressed to it and whether it has either of them, all from lane registers. The host thus compares no host field, and the completion arbiter (``barv_cpl_arbiter``) works on these bits directly.

The arbiter serves the lanes in two pairs, lanes 0 and 1 and lanes 2 and 3, and takes at most one completion from each pair a cycle, so a host takes up to two completions a cycle. Within a pair the priority alternates between the two lanes and moves to the other lane after every take from the pair. From the chosen lane the arbiter takes entry 0, or entry 1 when entry 0 is addressed to another host, so completions of one lane are taken in lane order. No take is made while the slice's gate is closed or the slice is in reset.

The takes return to the lanes in the same cycle. A pair's take depends only on that pair's lane bits and on the host's own registers (the priority bits, the room and the error register), so no lane's offer reaches the take of another lane. The lane bits pass through two gates to the takes.

The host's own error completion has priority. It is taken whenever there is room, and it takes the slot of one pair, named by a turn bit that alternates every cycle. A new error completion can follow only every second cycle, because R2 holds while the error register is full, so neither pair loses more than every second slot to it. When the room is for one completion only, the error completion takes it if present, and otherwise only the pair named by the turn bit may take.

The two completions written into the queue are the error completion and the other pair's entry when the error is taken, and otherwise the lower pair's entry and the upper pair's entry. Completions from different lanes have no order between them, so this choice of write ports is free.

The completions taken in a cycle, up to two, are first held in a stage of two registers with a count, so that the crossbar from the lane offers ends at registers that load in every cycle and not at the queue's write enables (the crossbar from the west lanes to the east hosts missed the clock in one cycle at placement, run 009). The completion queue is an output register, which drives ``host_cpl_valid`` and ``host_cpl_data``, and four entries behind it. Every staged completion is written into the four entries, and one that finds them empty while the output register is free goes to the output register in the same cycle. The room is held in two registers, worked out from the next entry count plus the completions taken in the cycle, which reach the entries one cycle later (room for two while the sum is two or less, for one at three, none at four), so the arbiter sees it from flops and ``host_cpl_ready`` reaches only the output register, the pointers and the count. The fourth entry makes up for the room that the stage holds back: with three entries the workload run fell from 3,710 to 3,619 completions per 1,000 cycles. A lane completion taken in cycle n is on ``host_cpl_valid`` in n+2.

Each host returns one completion a cycle and receives about half a completion a cycle under the sustained workload, in bursts of up to two. Four entries in all keep the lanes from waiting on a host at that rate. Each further entry costs 96 flops in every host.

Table access
------------

A page-table access from the sequencer takes the SRAM port in the cycle in which ``tbl_req`` is first seen, unless R2 is holding a request, and R1 waits for that cycle. The read data is captured at the end of the following cycle, and ``tbl_ack`` and ``tbl_rdata`` come from registers in the cycle after that, two cycles after the request was first seen when the slice is awake. ``tbl_ack`` has no reset, so a write made just before the slice registers a core reset is still acknowledged. The slice ignores ``tbl_req`` during the acknowledge cycle, because the sequencer drops the request only after it.

Busy
----

``busy`` is registered. It covers the input, skid and check registers, the output queues, the error register, the completion queue, a table access in progress and a request accepted in the current cycle. It also covers reads outstanding, a count of reads popped by the lane arbiters less the completions taken from the lanes. A refused write also returns a completion, so the count stops at zero rather than wrapping. The count only keeps the gate open while answers are expected, since a completion waiting in a lane wakes the host in any case.

Clock gating
------------

The clock control keeps an idle count for each slice and closes the gate after eight consecutive cycles with no wake source. Every enable is a register. Every gate is open while a BIST run or table clearing is running, and from the second edge after the core reset asserts until the reset ends. ``test_mode`` opens the gates through the gates' test enables.

==============  ===================================================================================
slice           wake sources
==============  ===================================================================================
host h          ``host_req_valid`` (through a wake flop), a completion for host h among the first two
                entries of any lane completion queue, ``busy``, a page-table access
lane k          a request for lane k at the head of any host's output queue,
                ``lane_cpl_valid`` (through a wake flop), ``busy``, an ownership-table access
==============  ===================================================================================

A host's ready register is frozen while its gate is closed, so it must be low before the gate closes. The clock control raises the host's sleep signal, which the top ORs into the host's ``block``, for the last three idle cycles before the gate closes. A request accepted before the host saw the signal makes the host busy and keeps the gate open. A host with its gate closed wakes in three cycles: the wake flop, the gate enable, and the ready register. These cycles come before acceptance and do not count against the latency limit.

A lane is woken by a request at the head of an output queue. The gate enable follows one cycle later, so waking a lane adds one cycle to the request path, which gives n+7 against the specification's limit of 8. Waking from the lane bits at R2 would save that cycle, but it would run the page-table read data across the die to the clock control in the SRAM read cycle.

The lane arbiter grants only to hosts whose gates are open, and a host takes a completion only while its own gate is open. The top also masks each lane's credit with the lane's gate enable, because the credit register is frozen while the gate is closed. No transfer across the crossbars is therefore made into a slice that will not see the clock edge.

BIST and table clearing
-----------------------

=========  ==================================================================================
state      behaviour
=========  ==================================================================================
idle       starts clearing when the tables need it, otherwise a pending ``mbist`` mode start,
           otherwise a pending start from ``BIST_CTRL``
wait       every ``host_req_ready`` low and table accesses refused, until the hosts, the lanes
           and the sequencer are idle for two consecutive cycles
run        ``march_go`` in the first cycle, gates open and collars selected, ``BIST_CYCLES``
           counting, until every controller has reported done
clear      ``clear_go`` in the first cycle, gates open and collars selected, until every
           controller has reported done
=========  ==================================================================================

A start from ``BIST_CTRL`` is seen as a change of the configuration block's toggle. A rising edge of ``mbist_start`` while ``mbist_mode`` is high starts a run at once, without the wait. A ``BIST_CTRL`` start that arrives during the wait, a run or a clearing is taken afterwards, but a second one returns the toggle to its old value and cancels it. An ``mbist_start`` edge in that time is kept and taken afterwards. While either domain is in reset the clock control follows the toggle without taking a change as a start, so a start pending at a reset or written during a core reset is dropped.

The wait needs two quiet cycles because a host may still accept a request in the first cycle of the wait, and its busy flag rises one cycle later. Each controller's done is taken on its rising edge, so a level held from the previous run is not counted.

The flag that asks for clearing is set by the power-on reset and at the start of a run, and is cleared when a run or a clearing completes. A core reset leaves it as it is and returns the sequence to idle, so a run interrupted by the reset is followed by clearing. ``STATUS.tables_clean`` is the inverse of the flag. ``host_req_ready`` stays low while the flag is set or the sequence is busy.

``mbist_done`` and ``BIST_STATUS.done`` rise at the end of a run and stay high until the next start or a core reset. ``mbist_fail`` takes the OR of the 20 fail flags at the same time.

Resets and wrappers
-------------------

Each reset synchronizer is two flops on the always-on branch of ``core_clk``. Its active-high output asserts as soon as the pin falls, between clock edges, and is released at the second clock edge after the pin rises. The power-on reset synchronizer sees ``core_rst_n | cfg_rst_n``, so it is asserted only while both port resets are low. The configuration reset is synchronized on ``core_clk`` as well. Because ``cfg_clk`` rises with every second ``core_clk`` edge, its release reaches the configuration block as an ordinary single-cycle path. The clock control registers the configuration reset once more before its start logic.

The core reset does not go to the flops directly. Every host slice, lane slice, request arbiter, the sequencer and each March controller registers it once in a flop of its own (``slice_reset`` or ``unit_reset``, kept through synthesis), and only control state is reset from that flop: valid bits, pointers, counters and state machines. Queue data, pipeline records and read data carry no reset. The lanes register the power-on reset in the same way. The top registers the core reset once more in ``control_reset``, which resets the clock control and the local copies of the gate enables and is ORed into every host's ``block``. The synchronizer thus drives about twenty registers instead of every flop of the block.

No other logic takes the synchronizer's output, because its assert falls anywhere in the cycle and would change a ready, a valid or a table write enable before the next edge. ``lane_req_valid`` and the lane output's pop are masked by the lane's ``slice_reset``, and ``lane_cpl_ready`` by the lane's own copy of its gate enable, which ``control_reset`` clears. The write enables of the page tables and ownership tables take the reset only from ``slice_reset``, so a table write made in the cycle in which the reset asserts completes and is acknowledged, and the sequencer keeps a record of it for the write response.

A slice's control state is therefore cleared at the second ``core_clk`` edge after the synchronizer asserts. The clock control opens every gate at the second edge as well, so a slice whose gate was closed registers the reset at the third edge and clears its state at the fourth. ``core_rst_n`` must stay low for two cycles so that the synchronizer is still asserted at the third edge. A host whose gate opens for a request or a table access at the first edge after the synchronizer asserts loads its ready register at the second edge, while the clock control's ``block`` is still low, and registers the reset at that same edge. ``control_reset`` in its ``block`` keeps that ready low, so every ``host_req_ready`` is low from the second edge until the reset ends. Every slice leaves the reset one edge after the synchronizer is released. ``lane_cpl_ready`` can rise at the second edge after the release, and ``host_req_ready`` at the third when no clearing follows, because ``block`` follows ``control_reset`` through one more register.

Each clock gate wraps one ``ICGx2_ASAP7_75t_L``, with the enable on ``ENA`` and ``test_mode`` on ``SE``. The testbench uses a behavioural model of that cell, a latch that is open while the clock is low.
