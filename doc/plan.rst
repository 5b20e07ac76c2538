Arouca-BARV plan
================

Arouca-BARV is the MMIO BAR virtualizer of one shared-endpoint group of the I/O-sharing switch. Eight hosts send 128-bit MMIO requests into the block, each host's page table translates the request's page to a device page, and an 8-to-4 crossbar carries it to one of four downstream lanes. Each lane checks write ownership and the filter of pages under reassignment, then forwards the request, holds it in the lane's replay queue, or answers it with an error completion. Read completions return through the lane's tag table and a 4-to-8 crossbar. The block is one flat ASAP7 level, ``barv``, at 943.4 ps (1.06 GHz) at the SS corner.

The ports, formats, registers and ordering rules are specified in the Arouca-BARV interface document. This plan gives the internal structure, the sizes and margins, and the reasons behind them. The floorplan, clock tree and power grid are in the physical plan.

Units
-----

===========================  ======  ==========================================================================
module                       copies  function
===========================  ======  ==========================================================================
``barv_host``                8       input register, page-table lookup, checks, lane select, two-entry output
                                     queue per lane, local error completions, completion queue
``barv_cpl_arbiter``         8       one host's side of the 4-to-8 crossbar, up to two completions a cycle
``barv_req_arbiter``         4       one lane's side of the 8-to-4 crossbar, round-robin, lane input register
``barv_lane``                4       ownership check, filter compare, forward, hold or refuse, tags, completion
                                     rebuild and the lane completion queue
``barv_filter``              4       ``FILTER_DEPTH`` pages under reassignment, each with a tag record
``barv_replay``              4       in-order hold and replay over the 64x256 queue
``barv_sequencer``           1       reassignment steps and indirect table accesses
``barv_cfg``                 1       AXI4-Lite slave and registers on ``cfg_clk``
``barv_clock_control``       1       gate enables, wake and sleep, BIST and table-clearing sequencing
``barv_mbist_controller``    4       March C- for one floorplan region, and table clearing
``barv_mbist_collar``        20      BIST input mux, scan bypass, comparator and sticky fail flag
``barv_sram_256x32``         12      page and ownership tables
``barv_sram_64x256``         4       replay queues
``barv_regfile_64x64``       4       tag tables, one read and one write port
``barv_clock_gate``          12      root-level gates, one per host and lane slice
``barv_reset_sync``          3      core, configuration and power-on resets
===========================  ======  ==========================================================================

Clock domains follow the slices. A host's logic, page table and completion arbiter run on its gate, and a lane's logic, three macros and request arbiter on the lane's gate. The sequencer, clock control, BIST controllers and reset synchronizers run on the always-on branch of ``core_clk``, and the configuration block on ``cfg_clk``.

Throughput and the output queues
--------------------------------

The sustained workload has all eight hosts offering a read every cycle to lanes drawn uniformly at random. A host stops at R2 when the output queue of the request's lane is full, so the hosts offer twice what the four lanes can take and spend about half of their cycles stopped. A lane idles in a cycle when no host holds a request for it.

The cycle model in ``model/output_queue.py`` gives lane requests per 1,000 cycles by queue depth, with round-robin lane arbiters and a queue entry freed by a grant refilled in the next cycle at the earliest (``python3 model/output_queue.py``, 60,000 cycles, seed 1):

=====  ==============  ======================
depth  req_per_kcycle  closed-network bound
=====  ==============  ======================
1      3,566           3,797
2      3,777           3,868
3      3,848           3,902
4      3,884           3,923
8      3,936           3,958
=====  ==============  ======================

The last column is the bound that queueing theory gives for the same buffering. With the hosts stopped most of the time, the block holds a fixed number N of requests (queues and R0 to R2 of all hosts), and each lane takes a share drawn at random. Four equal servers with N customers routed at random have the product-form solution in which every split of N over the four queues is equally likely, so a lane is empty with probability 3/(N+3) and the block forwards 4N/(N+3) requests a cycle. The specification's goal of 3,990 per 1,000 cycles needs N of about 1,200, or 150 buffered requests per host. That is out of reach at any area near the planned size, so the goal stays open in the pending list with its figure.

The design takes a depth of two per lane. One entry caps the workload near 3,570 where the plan expected 3,990, and each further entry costs 32 x 116 flops (about 3,700) for about 70 more requests per 1,000 cycles. Each host takes up to two completions a cycle, one from lanes 0 and 1 and one from lanes 2 and 3, and returns one, against an average of half a completion a cycle per host, so ``cpl_per_kcycle`` follows ``req_per_kcycle``. The pairing keeps the take decision for one lane free of the other lanes' offers. Without it, the take of each lane depended on whether earlier lanes offered the host a completion, and that loop crossed the die twice and missed placement timing by 132 ps (run 005). A lane whose first two completions go to one host now drains them one a cycle, so its completion queue fills sooner, and the workload dropped from 3,777 to 3,710 requests per 1,000 cycles.

Latency
-------

The request path takes six cycles from acceptance to ``lane_req_valid`` (R0 to R6), and seven when the lane must first be woken, against a limit of eight. The completion path takes five cycles from the lane's handshake to ``host_cpl_valid`` (C0 lane input register, C1 tag-table read, C2 lane completion queue, C3 host grant into the host completion stage, C4 host completion queue, whose head drives the port), and six when the host must first be woken, against a limit of six. The stage at C3 was added after run 009, where the crossbar from a west lane's offer to an east host's completion queue missed placement timing by 84 ps in one cycle; it leaves no spare cycle on the woken path.

Reassignment
------------

A reassignment takes a filter entry in the page's lane, after which every request to the page is held in the replay queue in arrival order. Each request is marked at R4 with whether it saw the entry. The entry's tag record is taken once no unmarked request to the page remains in R4 to R6, so a read that passed the compare just before the hold is still waited for. The sequencer waits until every recorded tag has returned and no older request to the page remains at the lane output, writes the new ownership entry and releases the page. Held requests are then replayed in order and checked against the new owner. The entry is freed only when neither the queue nor R4 and R5 hold a request for the page that is to be held.

A second reassignment of a page starts only when the lane's filter has no entry for that page. Otherwise one entry would replay while another holds, and a request replayed after the second tag record was taken would be outstanding at the second ownership write. The rules were model-checked in Murphi before the lane was written (see the protocol models).

The protocol models found four places where the rules as first written let a write through without ownership or let a request pass an older one, and the lane carries the fixes below.

* The released state of a filter entry is taken at the R4 compare and registered with the mark, not read again at R5. A write that R5 holds for a cycle while the read-ahead has the queue port could otherwise see a release that its ownership read did not.
* The replay head register counts as part of the queue, and R5 also holds a request while R4 carries a replay of the same page, so a new request cannot pass a replay that has just left the queue.
* A replayed read enters R4 only under the same tag credit as the lane input, since a replay does not pass through R3.
* The ownership read and filter compare are repeated in every cycle that R4 waits, and the result is taken from the cycle in which the request moves to R5.

The replay queue has one port, so a hold write and a replay read never share a cycle, and replays win. The head is read ahead into its own register. The lane input is admitted against credits, and stalls while free queue entries are no more than the requests past the lane input that may need one, and likewise for free tags, so a full queue never drops a request or deadlocks and R5 never waits for a tag.

Tags, resets and stale completions
----------------------------------

A lane has 64 tags, one per tag-table word. The lane tag carries a two-bit epoch above the six-bit index. A core reset alone leaves every allocated tag allocated and marks it stale, and the epoch advances at the end of the reset. A tag is reused only after its completion has arrived, and a completion of a stale tag, or of a tag whose epoch differs, is discarded. Keeping the allocated bits through the reset closes two cases that the epoch alone leaves open: four core resets in a row bring a two-bit epoch back to its old value, and a power-on reset clears the epoch while the endpoint may still answer. The allocated and stale bits and the epoch are cleared only by the power-on reset (both resets asserted together), which the integration requires to coincide with a reset of the endpoint and the lane port logic.

Tables after power-up and BIST
------------------------------

A BIST run ends with zero in every word, which is an invalid entry with correct parity. After power-up the tables hold whatever the SRAM powered up with, and after a BIST run that a core reset interrupted they hold March data, in which an all-ones word is a valid page-table entry with read and write permission and correct parity. The block therefore zeroes every page and ownership table (256 cycles, through the BIST controllers) after the power-on reset and after a core reset that interrupted a run, and holds every ``host_req_ready`` low until it is done. The flag that asks for the clearing is set by the power-on reset and by the start of a BIST run, is cleared when a run or a clearing completes, and survives a core reset.

A BIST run started over AXI4-Lite drops every ``host_req_ready`` and starts only when every host input register, pipeline stage, output queue and completion queue, every lane stage, filter entry, replay entry and tag, and every table access is empty. Waiting for tags alone would let a posted write, which never holds a tag, read its tables after the collars have switched to BIST.

Size
----

The plan's first estimate was about 18,000 flops and 30,000 other cells. Rebuilt from a register list per module before the first synthesis, it came to about 28,900 flops at ``FILTER_DEPTH`` 16: per host three 128-bit pipeline registers (384), two entries of 116 bits per lane (928), a completion queue of eight entries (768) and control (about 100); per lane the lane input and R4 to R6 registers (about 500), the completion path and queue (about 620), tag state (about 130), and 76 bits per filter entry for the page and its 64-bit tag record (1,216). The lane as built keeps one tag record per lane instead of one per entry, because only one reassignment waits for its drain at a time, so a filter entry costs about 20 flops.

The synthesis of the complete RTL at commit 6257dad, after the timing changes that followed runs 001 and 002, is compared with the estimate below, by module. Cells are Yosys's generic cells before mapping. The flop estimate of the filter is taken at depth 8.

==========================  ======  ==============  ============  ============
module                      copies  flops estimate  flops each    cells each
==========================  ======  ==============  ============  ============
``barv_host``               8       2,180           1,780         3,363
``barv_cpl_arbiter``        8       0               3             1,703
``barv_req_arbiter``        4       127             248           2,251
``barv_lane``               4       1,250           1,387         8,386
``barv_filter`` (depth 8)   4       608             214           1,479
``barv_replay``             4       30              145           245
``barv_sequencer``          1       150             192           1,424
``barv_cfg``                1       250             179           1,055
``barv_clock_control``      1       100             121           722
``barv_mbist_controller``   4       50              36 to 43      217 to 234
``barv_mbist_collar``       20      20              3             144 to 1,038
==========================  ======  ==============  ============  ============

``FILTER_DEPTH`` moves the mapped ASAP7 count as follows, measured at the RTL of run 001.

============  ==========  ============  ================
depth         flops       cells         cell area (um2)
============  ==========  ============  ================
8             22,025      109,302       15,281
16            23,013      114,799       16,011
32            23,857      122,094       17,016
============  ==========  ============  ================

Depth 8, the stop nearest 50,000 cells, is the design's setting. The count still misses 50,000 by more than a factor of two, so the planned size is corrected to about 110,000 cells rather than padded or cut. Most of the difference is in the wide datapaths: each lane's request arbiter is an 8-to-1 multiplexer of 116-bit records, each host's completion arbiter selects two of up to nine 96-bit completions, and the mapped netlist has about 4.8 cells per flop, where the plan assumed 1.7. Flops are mapped to ``DFFHQNx1``, which has only an inverted output, which adds about 7,800 inverters.
