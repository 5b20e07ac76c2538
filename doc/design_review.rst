Arouca-BARV design review
=========================

The plan was reviewed before design work against the requirements alone, by working concrete cases through it: area and pin counts against the floorplan, timing budgets, clock and power plans, and the design's own hazards. Each row below is a fault shown with a failing case, with the fix that the plan and the design now carry and the test or run that covers it. Rows DR12 to DR16 come from a second review of the plan. Runs named in the last column are runs of the testbench (``+test=NAME``), of the protocol models (``make model``) or of the flow (recorded in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR1
     - After reset every slice gate is closed. A page-table write or a reassignment on an idle lane finds no clock at the macro or the filter, so the write is lost or the AXI4-Lite access hangs.
     - high
     - A table access from the sequencer wakes the slice that holds the table until it completes.
     - ``program``
   * - DR2
     - A host posts one write that the lane refuses and goes quiet. Its gate closes before the error completion arrives, so the completion is lost or blocks the lane's completion stream for every other host. A write held in the replay queue and refused on release meets the same case later.
     - high
     - A host stays awake while it has requests in flight or reads outstanding and wakes on a completion offered to it at C2. Grants go only to awake slices. The completion path is 5 of 6 cycles with a wake.
     - ``errors``
   * - DR3
     - The plan gave a lane no wake source, so a request to a lane idle for 100 cycles waits at the crossbar for ever.
     - high
     - A lane wakes when a host queues a request for it. The request path is 7 of 8 cycles with a wake.
     - ``latency``
   * - DR4
     - Writes to a held page fill the replay queue while R4 and R5 hold two more writes to it. One is dropped or R5 stalls, and the first replay needs R4, which waits behind R5, so the lane deadlocks.
     - high
     - Lane input admitted against replay-queue and tag credits. The replay head is read ahead into its own register. A hold write and a replay read never share the single port.
     - pipeline model (``make model``), ``reassign``
   * - DR5
     - A filter entry is taken while a read to the page is in R4, so the read is not held, gets its tag after the snapshot and is outstanding at the ownership write. At release the entry is freed while a request to be held sits in R4, so a later request passes it.
     - high
     - Each request is marked at R4 with whether it saw the entry. The tag record is taken once no unmarked request is in R4 to R6. The entry is freed only when neither the queue nor R4 and R5 hold a request for the page that is to be held.
     - pipeline model, ``reassign``
   * - DR6
     - With a single output queue per host, head-of-line blocking caps the uniform random workload near 3.06 requests a cycle, and in-order lane completion streams into single-port host queues cap completions alike.
     - high
     - Output queues per lane in every host. A lane offers either of its first two completions, and a host completion queue takes two a cycle.
     - ``workload``
   * - DR7
     - A read is outstanding when ``core_rst_n`` is asserted. The reset frees its tag, another host's read takes it, and the late answer is delivered to that host. An indirect table read in flight never answers.
     - high
     - Two-bit epoch in the lane tag, allocated tags kept and marked stale through a core reset (see DR13), and a response for every indirect access cut by a core reset, which is ``OKAY`` for a write only if the entry was written.
     - ``resets``
   * - DR8
     - BIST started over AXI4-Lite during traffic rewrites the tag tables, replay entries and page tables, so completions go to wrong hosts and held writes become writes that no host issued. If the collar select were ``mbist_mode`` alone, an AXI4-Lite start would never switch the collars.
     - high
     - An AXI4-Lite start drops every host ready and waits until the block is empty (see DR12). The collar select is ``mbist_mode`` or the BIST-run register. The solid background runs last and leaves every word zero.
     - ``bist_traffic``
   * - DR9
     - In the ``mbist`` mode ``test_mode`` is low and the hosts idle, so every slice gate stays closed, March writes and reads nothing and every macro passes.
     - high
     - A BIST-run register on the always-on branch opens every gate for the whole run.
     - ``mbist`` with ``+stuck_macro=u_host3.u_page_table`` on the RTL; the netlist runs belong to the sign-off command's gate simulation, which has not been run yet
   * - DR10
     - At the platform's 10 um halo a 30 um host slice keeps 1.6 um for logic, and the tag tables have no legal site.
     - medium
     - Halos of 2 um on blank sides and 5 um on pin edges, page tables in back-to-back pairs, replay queue and ownership table back to back with pins facing outward.
     - trial floorplan through global routing, ``runs/``
   * - DR11
     - The flop estimate left out the filter's tag records, so the first synthesis comes out well above the plan.
     - medium
     - The estimate is rebuilt from a register list per module and compared with the first synthesis, and ``FILTER_DEPTH`` is then set.
     - first synthesis, ``runs/``
   * - DR12
     - BIST started over AXI4-Lite while a posted write waits in R1 or at a stopped lane output, with no tag, filter or replay entry in use. The wait ends at once, and the write reads its page-table or ownership entry after the collars switch, so an accepted write is refused or goes to a wrong device page.
     - high
     - The run starts only when every host input register, pipeline stage, output queue and completion queue, every lane stage, filter entry, replay entry and tag, and every table access is empty.
     - ``bist_traffic``
   * - DR13
     - Both resets together clear the epoch while the endpoint may still answer, and four core resets alone wrap a two-bit epoch, so a late answer matches a new read with the same tag.
     - high
     - Allocated tags stay allocated through a core reset and are marked stale; a tag is reused only after its answer arrives, which is then discarded. Both resets together count as power-on and require the endpoint and lane port logic to be reset too.
     - ``resets``
   * - DR14
     - A core reset that interrupts BIST leaves March data in the tables. An all-ones page-table word is valid with both permissions and correct parity, and an all-ones ownership word gives writes to host 7. After power-up about a quarter of random page-table words are valid.
     - high
     - After power-on and after an interrupted run the block zeroes every page and ownership table before any ``host_req_ready`` rises, under a flag that a core reset does not clear.
     - ``resets``
   * - DR15
     - A page is moved a second time while requests held by the first move are still queued. One filter entry then replays while the other holds, and a replayed read can be outstanding at the second ownership write, or held requests are checked against the wrong owner.
     - high
     - A reassignment starts only when the lane's filter has no entry for the page.
     - message model (``make model``), ``reassign``
   * - DR16
     - One output slot per host and lane cannot carry the uniform random workload at 3.99 requests a cycle. The review's estimate of about 3.75 is confirmed by the cycle model at 3.57.
     - high
     - Two entries per lane. The cycle model and a closed-network bound show that 3,990 per 1,000 cycles needs about 1,200 buffered requests, so the goal stays open with its figure (see the plan, "Throughput and the output queues").
     - ``workload``, ``model/output_queue.py``
