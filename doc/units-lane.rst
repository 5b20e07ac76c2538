Lane slices and sequencer
=========================

Each of the four lane slices takes one request a cycle from its request arbiter (``barv_req_arbiter``), checks it against the ownership table and the filter of pages under reassignment, and forwards, holds or refuses it (``barv_lane``). The filter (``barv_filter``) and the replay queue control (``barv_replay``) sit inside the lane. The lane also turns endpoint completions back into host completions through its tag table. The sequencer (``barv_sequencer``) runs on the always-on branch and carries table accesses and reassignments from the configuration block to the slices.

Request pipeline
----------------

=====  ==============================  ======================================================================
stage  register                        work in the cycle
=====  ==============================  ======================================================================
R3     grant                           round-robin grant over the hosts' output queue heads, data mux into
                                       the lane input register, or into the waiting register behind it
R4     lane input register             ownership-table read and filter compare, or the same for the replay
                                       head when it takes the slot
R5     R5 register                     forward, hold or refuse on the ownership entry, tag and tag-table
                                       write, hold write to the replay queue, error completion
R6     lane output register            drives ``lane_req_valid`` and ``lane_req_data``
=====  ==============================  ======================================================================

A request granted in cycle n is in the lane input register in n+1 and on ``lane_req_valid`` in n+3, which gives the specification's six cycles from acceptance. A refused request writes its error completion into the lane completion queue at the end of R5, so it is offered to the hosts in the cycle in which a forwarded request would reach the lane port.

The lane output register has a second entry behind it. R5 stalls while that entry is full, so ``lane_req_ready`` reaches only the two output entries and never the stalls. R5 also stalls while an error completion would find no room, and, for a request that may be held, in a cycle in which the replay queue reads its head. Every stall is a function of registers, so the ownership entry read in R4 feeds only the valid bits of the output entries and of the completion queue, and the counts. The compare and the ownership read are repeated in every cycle in which the request waits in the lane input register, and the result of the cycle in which it moves on is taken into R5.

An ownership-table access from the sequencer takes the SRAM port in the first cycle in which ``tbl_req`` is seen, and the lane input register waits for that cycle. If R5 is waiting at the time, its ownership entry is copied into a register first and used until the request leaves R5. ``tbl_ack`` follows one cycle later with ``tbl_rdata`` taken from the SRAM output, and the lane ignores ``tbl_req`` in the acknowledge cycle.

Filter
------

The filter holds ``FILTER_DEPTH`` entries, each with its device page bits 9:2, a state and a count of held requests still to be replayed.

========  ========================================================================================
state     meaning
========  ========================================================================================
free      not in use
hold      taken for a reassignment, waiting until no request to the page that passed the compare
          before the hold is left in R5 or the lane output
drain     tag record taken, ``drained`` set once the record is empty
released  the new ownership entry is written, held requests are replayed
========  ========================================================================================

``hold_req`` is answered one cycle later with ``hold_ack`` and the entry number, or with ``hold_refused`` when the page already has an entry, the filter is full, or another entry is in hold or drain. The sequencer moves one page at a time, so only one entry can wait for its drain, and a single 64-bit tag record serves the whole filter. It is loaded with the tags in use at the start of the cycle in which it is taken, less those freed in that cycle, and loses each tag as its completion returns or it is given back. ``drained`` is registered.

The requests to the page that are in R5 or in either output entry when the hold is taken are marked as older, and a request that moves from the lane input register into R5 in that cycle is marked as well. The record is taken when no marked request is left. Requests that reach R5 later have been compared with the entry. ``release_req`` moves the entry to released and is answered with ``release_ack`` one cycle later. A released entry is freed when its count is zero, the lane input register holds no request to its page, and R5 holds no request marked with it.

At R5 a request that hit an entry is held when the entry was not yet released at the compare, or when the entry's count is not zero. The count rises with each hold write and falls when a replayed request leaves R5, so it covers the queue, the head register and a replay in the lane input slot or in R5. A replayed request is never held again. It is forwarded or refused on the ownership entry read at its own R4.

Replay queue
------------

The replay queue is the 64x256 macro ``u_replay_queue`` with one port, holding the lane input record and its filter entry number. A hold write comes from R5. The head is read into the head register only in a cycle that begins with the register empty and no read on its way, and the slot is freed by that read. A hold write waits for a cycle without a read. When the head's entry is released, the head takes the R4 slot and the lane input register waits. Replays therefore come at most every third cycle.

Admission and credits
---------------------

``admit`` is a register. It is computed from registers one cycle ahead and counts a grant that the current ``admit`` may still make, so that every request admitted finds a queue slot and, if it is a read, a tag at R5.

=============  ================================================================================
resource       ``admit`` is high only while
=============  ================================================================================
queue slots    free slots > requests in the lane input register, the waiting register and R5
               that are not replays + ``admit``
tags           free tags > reads in the lane input register, the waiting register and R5
               + ``admit`` + a read in the head register
=============  ================================================================================

A replayed read takes the R4 slot only while free tags > reads in the lane input register, the waiting register and R5, plus one while the waiting register is empty, since a grant may then be made in the same cycle. The free-tag count takes a freed tag one cycle late, for the reason given under tags.

Admission also pauses once a new request has been held behind the replays of a released page, and resumes when no released page has requests left to replay. Each such request needs a hold write and a replay read of the single port, so under steady traffic to the page the queue would never empty and the page would never leave the filter. The pause lasts at most the replay of the queue.

Tags
----

The lane tag is the epoch in bits 7:6 and the tag index in bits 5:0. A next-tag register names a free tag and moves on to another free tag in every cycle, taken or not, so that the choice waits on no decision of R5. It is kept as a number and as a one-hot vector, and the lowest other free tag is found in eight groups of eight, so the search needs no decoder and stays a shallow tree. Every read that leaves R5 unheld takes it and writes the tag table (host one-hot, requester ID, host tag). A refused read gives its tag back in the next cycle, so no refused read holds a tag when it has left R5.

The allocated and stale bits, the epoch, the free-tag count and the completion stages C0 and C1 are reset by the power-on reset only. The lane registers both resets in flops of its own and resets only control state from them (see the host slices' notes on resets). During a core reset every allocated tag becomes stale, except the tags of reads still in the lane output entries, which never reached the endpoint and are freed. The epoch advances at the first clock edge after the core reset ends.

==================================================  ============================================
completion tag                                      outcome
==================================================  ============================================
allocated, not stale, epoch equal to the lane's     delivered, tag freed
allocated, stale                                    discarded, tag freed
allocated, not stale, other epoch                   discarded
not allocated                                       discarded
==================================================  ============================================

Completion path
---------------

=====  =========================  ================================================================
stage  register                   work in the cycle
=====  =========================  ================================================================
C0     lane input register        tag-table read, tag checks against the allocated and stale bits
C1     C1 register                completion rebuilt from the tag-table word, written to the queue
C2     offered entries            ``cq_host``, ``cq_any`` and ``cq_data`` to the eight hosts
=====  =========================  ================================================================

The lane completion queue holds six entries: the two offered entries, which are the registered outputs, and a backlog of four. Each entry carries its host one-hot, taken from the tag table. The lane exports, from registers, the host of each offered entry (``cq_host``, zero for an empty entry) and for each host whether it has either entry (``cq_any``), so a host compares nothing. A host takes at most one entry of a lane a cycle, but entry 0 and entry 1 can be popped together by two different hosts.

``cq_pop`` arrives late across the completion crossbar, and it meets only a final select. The candidates for the two offered entries are prepared for each of the four pop cases (none, entry 0, entry 1, both) from registers and the new entries: the entry itself, the other offered entry, or the first or second entry behind. The occupancy is a thermometer code, which the new entries shift up and the pops shift down without an adder, and the backlog's read pointer is a register worked out with it. New entries are written into the backlog even when they go straight on to an offered entry. A pop of entry 1 alone leaves entry 0 in place.

The refusal at R5 comes late as well, from the ownership parity. The occupancy, the read pointer and the host bits are therefore prepared from registers for each of the four pop cases and both outcomes of R5, and the pops and the refusal meet only in one final select among these eight values. The error entry's data is written as if R5 refused, so the refusal reaches no data select.

``lane_cpl_ready`` is a register masked by the lane's own copy of its gate enable, which a core reset clears. It is set while the queue, C0, C1, this cycle's ``lane_cpl_ready`` and error room, less this cycle's pops, leave room for two more entries. The error room for R5 is set while they leave room for one, so an error completion never waits behind the endpoint.

Request arbiter
---------------

The arbiter grants one host a cycle among those with ``slot_valid`` and ``host_awake``, while ``admit`` is high and the waiting register is empty. The grant is round-robin from the host after the last one granted, kept as a registered mask, and lane k starts its rotation at host 2k. The granted record goes to the lane input register when that is empty or taken by R4 in the same cycle, and otherwise to the waiting register, which refills the lane input register when R4 takes it.

The grant therefore waits on no decision of the lane. The cycle is the host's output queue registers, the wire to the lane slice, a masked lowest-bit search and the grant's return to one register per lane in the host, and the one-hot data mux into the lane input register. Uncontended requests pass the waiting register by, so the latency is unchanged. The waiting register loads the data mux in every cycle in which it is empty, so its load enable is a register.

Sequencer
---------

The sequencer takes a request from the configuration block when ``cfg_req`` is high, ``cfg_ack`` is low and no table access is in progress. A request while ``table_block`` is high is answered at once with ``cfg_err``. This includes a reassignment, whose ownership write would otherwise be lost in the clearing or the BIST run.

=========  ===================================================================================
request    steps
=========  ===================================================================================
read       ``host_tbl_req`` (table 0 to 7) or ``lane_tbl_req`` (table 8 to 11) until the
           acknowledge, then ``cfg_ack`` with the read data until ``cfg_req`` falls
write      as a read, with ``tbl_we``
move       ``cfg_ack`` at once and ``reassign_busy`` set, then ``hold_req`` until ``hold_ack``
           (after ``hold_refused`` the request is dropped for one cycle and raised again), wait for
           ``drained`` of the entry, ownership write through the lane table port,
           ``release_req`` until ``release_ack``, ``reassign_busy`` cleared
=========  ===================================================================================

A table number from 12 to 15 is answered without error and without access. A move while another is running is answered with ``cfg_err``. Table accesses and the ownership write of a move share the lane table port, and a table access that arrives during a move's drain is served at once. ``host_wake`` follows ``host_tbl_req``, and ``lane_wake`` follows ``lane_tbl_req`` and stays high for the lane of a move from the start to the release, because the hold, the drain and the release all need the lane's clock. ``busy`` covers a table access and a move.

The sequencer registers the core reset in ``unit_reset`` and gives that register to the configuration block as ``in_reset``, which the block reads as ``core_in_reset``. A slice acknowledges every table write that it has made, also when a core reset follows at once. The sequencer keeps a record of the current request's write, ``written``, which has no reset. It is set by the acknowledge of a table write, not by that of a move's ownership write, and cleared when the next ``cfg_req`` rises. It leaves as ``cfg_written``, from which the configuration block answers a table write that a core reset cut short. The owner of the lane table port, a table access or a move, is kept through a core reset, so that an acknowledge arriving after the reset is still told apart.

Busy
----

The lane's ``busy`` is registered and covers the lane input register, R5, both output entries, any filter entry, the replay queue, head register and read, any allocated tag (stale ones too), C0, C1, the completion queue and a table access.

Size
----

A trial synthesis of one lane (Yosys, ASAP7 LVT at SS, flops mapped to one master, unplaced) gave the counts below. Each filter entry costs about 19 flops and 150 cells per lane, because the tag record is shared.

============  =======  ======
FILTER_DEPTH  flops    cells
============  =======  ======
8             1,651    8,114
16            1,804    9,319
32            2,109    11,703
============  =======  ======

The request arbiter came to 127 flops and 803 cells and the sequencer to 191 flops and 1,045 cells. With ideal wires and buffering by OpenROAD at SS, the worst path of the lane had 155 ps of slack (a held count of the filter). The R5 path from the ownership macro had 234 ps and the path from ``cq_pop`` 481 ps after a 100 ps input delay. These figures rest on the typical-only SRAM model and are estimates.
