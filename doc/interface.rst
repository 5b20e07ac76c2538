Arouca-BARV interface
=====================

Arouca-BARV lets eight hosts share the register BARs of one endpoint. Each host sends MMIO requests into a window of 256 pages of 4 KB. The block translates the host's page to a device page through that host's page table, sends the request to one of four downstream lanes, and returns read completions to the host. Device page bits 1:0 select the lane. Each lane checks write ownership of the device page and holds requests to pages whose ownership is being moved. Software programs the tables, moves ownership and runs memory BIST over AXI4-Lite.

This document gives everything that is seen at the ports and the registers. Sizes are in bits, addresses are byte addresses, and a cycle is one ``core_clk`` cycle unless stated otherwise.

Ports
-----

Host h (0 to 7) owns bits ``128*h+127 : 128*h`` of ``host_req_data`` and bits ``96*h+95 : 96*h`` of ``host_cpl_data``. Lane k (0 to 3) owns bits ``128*k+127 : 128*k`` of ``lane_req_data`` and ``96*k+95 : 96*k`` of ``lane_cpl_data``.

=================  =====  =========  ========  ==================================================
port               width  direction  clock     function
=================  =====  =========  ========  ==================================================
core_clk           1      in         --        core clock, 943.4 ps
cfg_clk            1      in         --        AXI4-Lite clock, core_clk divided by two, rising
                                               with every second core_clk rising edge
core_rst_n         1      in         async     core reset, active low
cfg_rst_n          1      in         async     configuration reset, active low
host_req_valid     8      in         core_clk  host request valid, one per host
host_req_ready     8      out        core_clk  host request ready
host_req_data      1024   in         core_clk  host requests, 128 bits per host
host_cpl_valid     8      out        core_clk  host completion valid
host_cpl_ready     8      in         core_clk  host completion ready
host_cpl_data      768    out        core_clk  host completions, 96 bits per host
lane_req_valid     4      out        core_clk  lane request valid, one per lane
lane_req_ready     4      in         core_clk  lane request ready
lane_req_data      512    out        core_clk  lane requests, 128 bits per lane
lane_cpl_valid     4      in         core_clk  lane completion valid
lane_cpl_ready     4      out        core_clk  lane completion ready
lane_cpl_data      384    in         core_clk  lane completions, 96 bits per lane
axi_aw*            21     in/out     cfg_clk   write address: valid, ready, addr[15:0], prot[2:0]
axi_w*             38     in/out     cfg_clk   write data: valid, ready, data[31:0], strb[3:0]
axi_b*             4      in/out     cfg_clk   write response: valid, ready, resp[1:0]
axi_ar*            21     in/out     cfg_clk   read address: valid, ready, addr[15:0], prot[2:0]
axi_r*             36     in/out     cfg_clk   read data: valid, ready, data[31:0], resp[1:0]
scan_in            12     in         core_clk  scan chain inputs
scan_out           12     out        core_clk  scan chain outputs
scan_en            1      in         --        scan shift enable
test_mode          1      in         --        scan test mode, opens every clock gate
mbist_mode         1      in         --        memory BIST mode
mbist_start        1      in         core_clk  starts a BIST run in the mbist mode (rising edge)
mbist_done         1      out        core_clk  BIST run complete
mbist_fail         1      out        core_clk  some macro failed in the last run
=================  =====  =========  ========  ==================================================

Every valid/ready interface transfers in a cycle in which both are high. A valid request or completion is held with its data unchanged until it is taken. ``axi_awprot`` and ``axi_arprot`` are ignored. Every ready of the block comes from registers and changes only at a clock edge. ``lane_cpl_ready`` is the AND of two registers on ``core_clk``, the lane's ready register and the lane's copy of its gate enable.

Requests
--------

A host request is 128 bits.

=======  =================================================================
bits     field
=======  =================================================================
127:64   write data, eight bytes
63:56    byte enables (a write's bytes, ignored for a read)
55:40    requester ID
39:32    tag
31:3     address of the 8-byte word in the host's BAR window
2:1      reserved, must be zero
0        1 for a write, 0 for a read
=======  =================================================================

Address bits 19:12 are the page index in the window and bits 11:3 the word in the page. A window is 256 pages, so bits 31:20 must be zero. A lane request has the same layout with these changes:

=======  =================================================================
bits     field
=======  =================================================================
39:32    lane tag for a read (epoch in 7:6, tag index in 5:0), zero for a write
31:22    zero
21:12    device page
11:3     word in the page, as received
2:1      zero
=======  =================================================================

Write data, byte enables and requester ID pass unchanged. Reads are non-posted and return exactly one completion. Writes are posted and return a completion only when they are refused.

Completions
-----------

A completion is 96 bits.

=======  =================================================================
bits     field
=======  =================================================================
95:91    reserved, zero
90:88    status
87:80    tag
79:64    requester ID
63:0     read data
=======  =================================================================

On a lane completion the tag field carries the lane tag of the read and the requester ID field is ignored. The block rebuilds the host completion with the requester ID and tag of the host request, and passes the read data and the status unchanged. An error completion made by the block has zero read data.

======  ================  ==========================================================
status  name              meaning
======  ================  ==========================================================
0       ``SUCCESS``       read data valid
1       ``WINDOW``        address bits 31:20 or reserved bits 2:1 not zero
2       ``INVALID``       page-table entry not valid
3       ``PARITY``        page-table entry has a parity error
4       ``PERMISSION``    page-table entry lacks read or write permission
5       ``OWNER_PARITY``  ownership entry has a parity error
6       ``OWNERSHIP``     write by a host that is not the valid write owner, or a read
                          by a host outside the read-share mask
7       ``ENDPOINT``      error reported by the endpoint
======  ================  ==========================================================

The block checks in the order of the table. Codes 1 to 4 are made in the host slice, codes 5 and 6 in the lane. The endpoint returns 0 or 7, and any status that it returns is passed through.

Tables
------

Each host has a page table of 256 entries, indexed by the page index of the request. Each lane has an ownership table of 256 entries, indexed by device page bits 9:2.

Page-table entry:

=======  =================================================================
bits     field
=======  =================================================================
31       parity, even over bits 31:0 (bit 31 is the XOR of bits 30:0)
30:13    reserved, write zero
12       valid
11       write permission
10       read permission
9:0      device page (bits 1:0 select the lane)
=======  =================================================================

Ownership entry:

=======  =================================================================
bits     field
=======  =================================================================
31       parity, even over bits 31:0
30:12    reserved, write zero
11:4     read-share mask, bit 4+h for host h
3        owner valid
2:0      write owner (host number)
=======  =================================================================

A read is forwarded when the page-table entry is valid with read permission and correct parity, and the ownership entry has correct parity and the host's read-share bit set. A write is forwarded when the page-table entry is valid with write permission and correct parity, and the ownership entry has correct parity, owner valid set and the host as write owner. A write to a page that another host owns is an alias write and is refused with ``OWNERSHIP``. Software computes the parity bit. An all-zero word is an invalid entry with correct parity.

Request flow and latency
------------------------

=====  ==========================================================================
cycle  request stage
=====  ==========================================================================
R0     accepted into the host input register
R1     page-table read
R2     parity, window and permission check and lane select; the request enters
       the host's output queue for its lane, or an error completion is made
R3     the lane arbiter grants one host, the request enters the lane input register
R4     ownership read and filter compare
R5     forward, hold or refuse; tag allocation and tag-table write
R6     lane output register drives ``lane_req_valid``
=====  ==========================================================================

Cycle n below is the cycle in which valid and ready are both high. A request accepted in cycle n appears on ``lane_req_valid`` in cycle n+6 when the lane is awake and uncontended, and n+7 when the lane must first be woken. The limit is 8.

A lane completion accepted in cycle n appears on ``host_cpl_valid`` in cycle n+5, or n+6 when the host must first be woken. The limit is 6. Without contention, a host error completion (codes 1 to 4) appears on ``host_cpl_valid`` 5 cycles after the request was accepted, and a lane error completion (codes 5 and 6) 8 cycles after, or 9 when the lane must first be woken.

Each host keeps an output queue of two entries for each lane. A host stops accepting (``host_req_ready`` low) when a request at R2 finds its lane's queue full. The lane arbiters grant round-robin among the hosts. Each lane forwards at most one request a cycle, and each host completion queue accepts up to two completions a cycle, at most one from lanes 0 and 1 and one from lanes 2 and 3. A host returns at most one completion a cycle.

Order
-----

The order guarantees are these, and any order not listed is free.

* Requests of one host to one device page leave on the lane in the order in which the host issued them.
* Requests of one host to one lane leave in issue order, except that a request held for a page under reassignment is passed by later requests to other pages.
* Completions of one host from one lane return in the order in which the lane returned them. Completions from different lanes have no order between them.
* Requests of different hosts meet at the lane arbiter, and the grant order between them is free.

Where requests meet
-------------------

============================================  ===============================================================
case                                          outcome
============================================  ===============================================================
Two hosts map pages to one device page        Both are forwarded, each checked against the same ownership
                                              entry. The order between the two hosts is free.
A request to a page under reassignment        Held in the lane's replay queue in arrival order, then replayed
                                              in order after the new ownership entry is written and checked
                                              against it. A request is held when its filter compare at R4
                                              follows the hold. The hold is in place for every request
                                              accepted from the first cycle in which ``axi_bvalid`` of the
                                              ``REASSIGN_CTRL`` write is high, or, while the page's previous
                                              reassignment still replays or the lane's filter is full, from
                                              the first cycle in which the filter has a free entry and no
                                              entry for the page. A request that reaches R4 after the release
                                              is checked against the ownership entry in place then.
A read issued just before the reassignment    The reassignment waits for its completion before it writes the
                                              new ownership entry.
A second reassignment of the same page        Waits until the first has released the page and its held
                                              requests have left the replay queue.
Reassignment when the lane's filter is full   Waits until an entry is free. ``REASSIGN_STATUS.busy`` stays
                                              set meanwhile.
A lane tag reused after a core reset          A tag that was outstanding at a core reset stays allocated
                                              through the reset, and is freed only when its old completion
                                              arrives, which is then discarded. No host receives it.
A page-table write racing traffic             Requests whose page-table read (R1) follows the table write
                                              use the new entry, earlier ones the old. Every request accepted
                                              after the write's AXI4-Lite response uses the new entry.
An ownership-table write racing traffic       As for a page-table write, at R4. Software moves the ownership
                                              of a live page only through the reassignment command.
Two lanes completing to one host              Taken in the same cycle when one lane is lane 0 or 1 and
                                              the other lane 2 or 3, else in successive cycles. Their
                                              order is free.
Two completions for one host from one lane    Taken in lane order, one a cycle.
A table access while BIST runs                Ends with ``SLVERR``, and the table is not accessed.
============================================  ===============================================================

Reassignment
------------

Software writes the device page to ``REASSIGN_PAGE``, the new ownership entry to ``REASSIGN_OWNER`` and 1 to ``REASSIGN_CTRL.start``. The sequencer then takes a filter entry in the page's lane, waits until every read of the lane that holds a lane tag when the hold is taken, to any page, has completed and no older request to the page remains at the lane output, writes the new ownership entry, and releases the page. Requests held meanwhile are replayed in order and checked against the new entry. ``REASSIGN_STATUS.busy`` is set from the start until the release, and ``done`` is set at the release. A start while ``busy`` is set is ignored and sets ``REASSIGN_STATUS.error``.

Register map
------------

The AXI4-Lite slave decodes address bits 15:2. Every register is 32 bits and takes whole-word accesses. A write with any ``axi_wstrb`` bit low is treated as a full-word write. A read or write to an address that is not listed returns ``OKAY`` with zero read data and has no effect.

======  ===================  ====  ==========  =============================================================
offset  register             type  reset       function
======  ===================  ====  ==========  =============================================================
0x0000  ``ID``               RO    0x42415256  block identifier
0x0004  ``STATUS``           RO    --          bit 0: tables clean (0 until the tables are zeroed after
                                               power-up or an interrupted BIST run); bit 1: core in reset
0x0010  ``REASSIGN_PAGE``    RW    0           bits 9:0: device page to move
0x0014  ``REASSIGN_OWNER``   RW    0           new ownership entry, written as given
0x0018  ``REASSIGN_CTRL``    WO    --          bit 0: write 1 to start
0x001C  ``REASSIGN_STATUS``  RO    0           bit 0: busy; bit 1: done (cleared by a start); bit 2: error
                                               (a start while busy; cleared by the next accepted start)
0x0020  ``BIST_CTRL``        WO    --          bit 0: write 1 to start a BIST run
0x0024  ``BIST_STATUS``      RO    0           bit 0: running (includes the wait for the pipelines to
                                               empty); bit 1: done; bit 2: some macro failed
0x0028  ``BIST_FAIL``        RO    0           bits 19:0: fail flag of each macro (below)
0x002C  ``BIST_CYCLES``      RO    0           core cycles of the last run, from start of the March
                                               sequence to done
0x0030  ``CLOCK_STATUS``     RO    --          bits 7:0: host clock gate h open; bits 11:8: lane clock
                                               gate k open
0x2000  page tables          RW    --          0x2000 + 0x400*h + 4*i: entry i of host h's page table
0x4000  ownership tables     RW    --          0x4000 + 0x400*k + 4*i: entry i of lane k's ownership table
======  ===================  ====  ==========  =============================================================

The read-only registers ignore writes. ``REASSIGN_CTRL`` and ``BIST_CTRL`` read as zero.

Table windows. An access to a table window is carried to the core clock domain, waits for the table's SRAM port, and is answered when the core has read or written the entry. It takes at most 12 core cycles without contention. The access returns ``SLVERR`` with no effect while the core is in reset and while a BIST run or table clearing is running or waiting to start. A read that a core reset cuts short returns ``SLVERR``. A write that a core reset cuts short returns ``OKAY`` if the entry was written, and otherwise ``SLVERR`` with the entry unchanged.

BIST fail bits:

======  ===========================  ================
bits    macro                        instance
======  ===========================  ================
7:0     page table of host h         256x32
11:8    ownership table of lane k    256x32
15:12   replay queue of lane k       64x256
19:16   tag table of lane k          64x64
======  ===========================  ================

Responses are ``OKAY`` (0) and ``SLVERR`` (2). The slave takes one write and one read at a time; a read and a write may be in progress together.

Clock gating
------------

Each host slice and each lane slice has its own clock gate. The gates are closed after reset and open when there is work. A host's gate opens when ``host_req_valid`` is seen while ``host_req_ready`` is low, when a completion for the host is waiting in a lane, or when a table access addresses its page table. It closes after 8 idle cycles with nothing in the host's pipeline, output queues or completion queue and no read outstanding. ``host_req_ready`` is low while the gate is closed. A table access to the page table of host h while its gate is closed, with no request offered, holds ``host_req_ready[h]`` high from cycle m-3 to cycle m+5 and low again from m+6, where m is the first cycle in which ``axi_bvalid`` (for a write) or ``axi_rvalid`` (for a read) is high. The ready of every other host stays as it was. A lane's gate opens when a host has a request queued for it, on ``lane_cpl_valid``, or for a table access, and closes after 8 idle cycles with no request in its stages, no filter or replay entry in use and no tag allocated. ``lane_cpl_ready`` is low while the gate is closed. ``CLOCK_STATUS`` shows the gates.

Memory BIST
-----------

A BIST run tests all 20 macros with March C- over a checkerboard background and then a solid background, and leaves zero in every word. Every table must therefore be written again after a run. Until then every request gets an ``INVALID`` completion, since an all-zero page-table entry is not valid.

A run starts in one of two ways.

* In the ``mbist`` mode (``mbist_mode`` high), on a rising edge of ``mbist_start``. The hosts must be idle.
* In the functional mode, by writing 1 to ``BIST_CTRL.start``. Every ``host_req_ready`` is low from cycle m+2, where m is the first cycle in which ``axi_bvalid`` of the ``BIST_CTRL`` write is high. The run begins when nothing is in flight: no request in any host input register, pipeline stage, output queue or completion queue, no lane stage, filter entry, replay entry or allocated tag, and no table access. Completions already owed are returned first, so the lanes must keep answering.

A start written while ``BIST_STATUS.running`` is set or ``STATUS.tables_clean`` is clear gives one more run afterwards, or none.

When the run ends, ``mbist_done`` and ``BIST_STATUS.done`` rise, ``BIST_FAIL`` holds the macros that failed, ``mbist_fail`` and ``BIST_STATUS.fail`` show whether any did, and ``BIST_CYCLES`` holds the length of the run. A run takes less than 20,000 cycles. ``host_req_ready`` rises again once the run has ended. ``mbist_done`` stays high until the next start or a core reset.

Resets
------

Both resets are asynchronous at the port and synchronized inside. ``core_rst_n`` must be held low for at least two ``core_clk`` cycles. No port accepts a transfer while the logic behind it is in reset: ``host_req_ready`` and ``lane_cpl_ready`` are low while the core domain is in reset, and ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low while the configuration domain is in reset. A transfer may still complete in cycle f, in which a reset pin falls, and in cycle f+1. From cycle f+2 until the reset ends, no port accepts one.

============================  ===================================================================
reset                         effect
============================  ===================================================================
``core_rst_n`` alone          Empties every pipeline, output queue, completion queue, filter and
                              replay queue, and drops the requests and reads in flight. Lane tags
                              that were allocated stay allocated and are marked stale, and the
                              completion of a stale tag is discarded when it arrives. The lane
                              tag's epoch advances by one at the end of the reset. A core reset
                              that begins within two cycles after ``core_rst_n`` rises may join
                              the previous one, and the epoch then advances once. Table contents
                              and the configuration registers are kept. A table-window access in
                              flight is answered as given under Table windows. A reassignment in
                              progress is abandoned. Its ownership entry then holds the old or
                              the new value, and ``REASSIGN_STATUS`` shows neither busy nor done.
                              A BIST run in progress is abandoned and the tables are then zeroed
                              before any host is served. A ``REASSIGN_CTRL`` or ``BIST_CTRL``
                              write while the core is in reset is answered ``OKAY`` and starts
                              nothing. A ``REASSIGN_CTRL`` start still clears
                              ``REASSIGN_STATUS.done`` and ``error``. In the first ``cfg_clk``
                              cycle of the reset ``busy`` can still show the abandoned
                              reassignment, and a start then sets ``error`` instead. A write in
                              the last ``cfg_clk`` cycle of the reset may take effect.
``cfg_rst_n`` alone           Ends any AXI4-Lite transaction in progress without a response and
                              returns the configuration registers to their reset values.
                              ``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_CYCLES`` keep showing the
                              core's BIST state. Traffic continues with the tables as they are. A
                              reassignment in progress completes without setting
                              ``REASSIGN_STATUS.done``, and ``REASSIGN_STATUS.busy`` shows it
                              until then.
both together                 Power-on reset. Everything above, and the lane tags and the epoch
                              are cleared. The endpoint and the lane port logic must be reset at
                              the same time, since a completion of an earlier read could
                              otherwise match a new one. A core reset or a cfg reset used alone
                              must not overlap the other or begin within one ``core_clk`` cycle
                              of its end. After overlapping resets the epoch is free.
============================  ===================================================================

After power-on, and after a core reset that interrupted a BIST run, the block writes zero to all page and ownership tables (256 cycles) before ``host_req_ready`` rises. ``STATUS.tables_clean`` is 0 meanwhile. A core reset alone does not clear the record that the tables need zeroing. A request accepted in the first cycle after a reset ends is handled as usual.

Test
----

In the ``shift`` mode (``test_mode`` and ``scan_en`` high) the 12 scan chains shift from ``scan_in`` to ``scan_out`` on ``core_clk``. ``test_mode`` opens every clock gate. The macros are bypassed by their collars in scan, each collar passing its write data to its read data.
