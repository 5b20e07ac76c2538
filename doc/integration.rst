Arouca-BARV integration notes
=============================

Arouca-BARV is placed four times in the switch, once per shared-endpoint group. Each copy is a flat hard block with its host ports on the south edge, its lane ports on the north edge, and AXI4-Lite, clocks, resets and test on the east edge. The ports and registers are specified in the Arouca-BARV interface document. Figures from the layout come from the routed database of run 015, which is not signed off.

Ports and budgets
-----------------

The constraints give the logic outside the block a share of each port's cycle, counted from the mean clock arrival at the block's port registers, and the sign-off configuration states the same budgets. Every minimum delay is 0. The part left inside the block is the period less the outside budget and the 28 ps setup uncertainty, for example 943.4 - 470 - 28 = 445 ps at a host port.

=============  ==============================  =====  ========  ============  ============  ===========
interface      ports                           edge   clock     func, mbist   shift         output load
=============  ==============================  =====  ========  ============  ============  ===========
host ports     ``host_req_*``, ``host_cpl_*``  south  core_clk  470 ps        470 ps        4 fF
lane ports     ``lane_req_*``, ``lane_cpl_*``  north  core_clk  375 ps        375 ps        2 fF
AXI4-Lite      ``axi_*``                       east   cfg_clk   850 ps        850 ps        2 fF
scan data      ``scan_in``, ``scan_out``       east   core_clk  471.7 ps      5 ns          2 fF
BIST           ``mbist_start``,                east   core_clk  471.7 ps      5 ns          2 fF
               ``mbist_done``, ``mbist_fail``
mode select    ``mbist_mode``                  east   core_clk  held          5 ns          none
test controls  ``test_mode``, ``scan_en``      east   none      held          held          none
resets         ``core_rst_n``, ``cfg_rst_n``   east   own       943.4 ps max  943.4 ps max  none
=============  ==============================  =====  ========  ============  ============  ===========

Every input, the clocks included, is timed as driven by ``BUFx4_ASAP7_75t_L``. The specification gives the test pins no budget, so the switch's test access logic is given half of the ``core_clk`` cycle on either side of them. ``test_mode``, ``scan_en`` and ``mbist_mode`` are held by case analysis where the table says so and are not timed there, so they may change only while the block is idle. The resets are bounded to one ``core_clk`` period from the pin to their synchronizers and have no hold check. From the flow of run 020 on, each switching port meets one ``BUFx2_ASAP7_75t_L`` alone inside the block (the clock and scan ports are left to the tree and the scan stage), so an input presents one buffer's pin and an output is driven by one buffer. The routed database of run 015 predates that rule.

The south edge carries 1,824 pins and the north edge 912, on M5 and M7, and the east edge 154 on M4 and M6. The pins of one host or lane stay within its slice, in host and lane order from west to east. A host's pins take the part of its slice outside the column of its page-table pair (about 23 um of the 36.3 um slice), spread over all of it in bit order, the request buses nearest the host's page table and the completion buses at the far end. The clocks and resets sit within 4 um of mid-height on the east edge, and the other east pins between y = 59.12 and 123.28 um. Every pin is listed with its layer and coordinates in the pin order (``doc/pin_order.txt``).

The budgets assume that every port register is clocked within 5% of the period (47.2 ps) of the mean arrival. Sign-off run 016 on the routed database of run 015 meets neither this nor the setup and hold of the budgets (port registers up to 92.4 ps from the mean, setup -580.8 ps at SS), so the budgets are the ones the block is constrained to and not yet met.

Clocks
------

``core_clk`` runs at 943.4 ps (1.06 GHz) in the functional and ``mbist`` modes. ``cfg_clk`` must be ``core_clk`` divided by two in the switch's clock controller, rising with every second rising edge of ``core_clk``, and it reaches the block on its own port with that phase. The block has no synchronizer between the two. Its constraints give both ports a rising edge at time 0 and time the paths between them as ordinary single-cycle paths, and its clock tree brings the mean arrival of the ``cfg_clk`` tree to that of the ``core_clk`` tree. The two ports must therefore arrive with the same insertion delay. An offset between them at the boundary is not budgeted and comes out of the 28 ps setup and 8 ps hold uncertainty of those paths.

In the ``shift`` mode both ports run at 10 ns (100 MHz) with their rising edges together, because chains 5 and 6 pass from ``core_clk`` flops to ``cfg_clk`` flops.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each enters a two-flop synchronizer on ``core_clk``, and every other flop takes its reset on a clock edge, so both clocks must run while a reset is asserted. ``core_rst_n`` must stay low for at least two ``core_clk`` cycles, because a slice whose clock gate was closed registers the reset only after the clock control has opened the gate. The testbench holds a reset low for 4 to 12 ``core_clk`` cycles. Either reset may be asserted alone, with the effects given in the interface document, and no port accepts a transfer while the logic behind it is in reset. A core reset or a cfg reset used alone must not overlap the other or begin within one ``core_clk`` cycle of its end.

Asserting both together is the block's power-on reset. A third synchronizer detects it while both pins are low at once, so any overlap of the two, however short, is a power-on reset. It clears the lane tags and their epoch, so the endpoint and the lane port logic must be reset at the same time. Otherwise an endpoint completion of an earlier read could match a new one. After overlapping resets the epoch is free. After a power-on reset the block zeroes its page and ownership tables for 256 cycles before it accepts requests, and software must then program them.

Supplies
--------

The supply pins are the block's M9 straps. In the abstract of run 015 there are 15 straps of each net, 1.6 um wide at a pitch of 20 um, running north to south from y = 2.151 to 183.609 um. The VSS straps start at x = 3.36 um and the VDD straps at x = 6.56 um. The level above must connect every strap. Signals and clocks inside the block stay on M7 and below. The abstract covers M1 to M7 over the whole block and keeps the M8 straps as obstructions.

The specification limits the static drop to 3% per rail, and the drops of the levels add. The physical plan keeps 1.5% per rail for the block (its uniform estimate of 0.9% and 0.6% for uneven load) and leaves 1.5% (10.5 mV at 0.7 V) to the switch's grid from its bumps to the block's M9 straps. Sign-off measures the block's drop with its M9 straps as ideal supplies, at the specification's macro powers and the standard-cell power of the workload, and judges it against the block's share of 1.5% per rail. With the current grid, sign-off's ir group reads 1.16% on VDD (8.15 mV, lane 1's tag table) and 1.23% on VSS (8.6 mV, lane 2's tag table) at 171.2 mW of workload power, on the routed trial database of run 079, whose route is unfinished. The figure is to be read again on the signed-off database.

Memory BIST
-----------

Each of the 20 macros has a collar with one mux on its inputs and a comparator with a sticky fail flag on its read data. Four March controllers on the always-on branch of ``core_clk`` serve the floorplan regions (hosts 0 to 3, hosts 4 to 7, lanes 0 and 1, lanes 2 and 3). Each runs March C- over a checkerboard and then a solid background and tests the macros of one shape in parallel.

A run starts in one of two ways.

* In the functional mode, software writes 1 to bit 0 of ``BIST_CTRL`` with ``mbist_mode`` low. The block drops every ``host_req_ready`` at once and starts the March sequence only when no request is in any host or lane stage or queue, no filter entry, replay entry or tag is in use, and no table access or reassignment is in progress. Reads already forwarded must be answered first, so the lanes must keep answering and the hosts must keep taking completions, or the run waits. ``mbist_done`` falls when the write takes effect.
* In the ``mbist`` mode, ``mbist_mode`` is high with ``test_mode`` and ``scan_en`` low, and a rising edge of ``mbist_start`` starts the March sequence at once, with no wait. ``mbist_start`` does nothing while ``mbist_mode`` is low.

While ``mbist_mode`` is high every collar takes its macro inputs from its controller, between runs as well, and no host request or table access reaches a macro. The block must therefore be quiet before ``mbist_mode`` rises and stay so until it falls. The hosts must be stopped, every forwarded read answered and every completion taken, and any reassignment and table access finished. ``CLOCK_STATUS`` reads zero once every slice has stayed idle for 8 cycles, which shows that the block is quiet. ``mbist_start`` is sampled on ``core_clk`` without a synchronizer, so it must meet the budget above, and the testbench raises it 10 cycles after ``mbist_mode``. The ``mbist`` constraints time the BIST paths at 943.4 ps.

A run takes 7,686 cycles from the ``mbist_start`` edge to ``mbist_done`` in the testbench, on the RTL of commit d22a8db (figure ``mbist_cycles``), against the limit of 20,000. The lane regions set that length with 7,680 operation cycles (5,120 for the 256x32, 1,280 for the 64x256 and 1,280 for the 64x64 macros, one shape after the other), and the other six cycles are sequencing and registers. A run started over AXI4-Lite adds the write and the wait for the block to empty. ``BIST_CYCLES`` counts from the start of the March sequence to done.

When the run ends, ``mbist_done`` and ``BIST_STATUS.done`` rise, and ``mbist_fail`` shows whether any macro failed. ``mbist_done`` stays high until the next start or a core reset.

======  ================  ============================================================
offset  register          bits
======  ================  ============================================================
0x0020  ``BIST_CTRL``     bit 0 starts a run when written with 1, reads 0
0x0024  ``BIST_STATUS``   bit 0 running (through the wait and the run), bit 1 done,
                          bit 2 some macro failed
0x0028  ``BIST_FAIL``     bits 19:0 fail flag of each macro (below), 1 for fail and 0
                          for pass
0x002C  ``BIST_CYCLES``   bits 15:0 core cycles of the last run
0x0030  ``CLOCK_STATUS``  bit h set while the gate of host h is open, bit 8+k for lane
                          k
======  ================  ============================================================

The fail flag of a macro is cleared at the start of the March sequence and throughout a core reset, set at its first mismatch, and held until the next run. ``BIST_FAIL`` is read once ``BIST_STATUS.done`` is 1, since during a run it shows only what has failed so far.

======  ====================  =================================  =================  =============
bits    macros                instance                           kit macro          controller
======  ====================  =================================  =================  =============
0 to 3  page table of host    ``u_host<h>.u_page_table``         fakeram7_256x32    hosts 0 to 3
        h, bit h
4 to 7  page table of host    ``u_host<h>.u_page_table``         fakeram7_256x32    hosts 4 to 7
        h, bit h
8, 9    ownership table of    ``u_lane<k>.u_ownership_table``    fakeram7_256x32    lanes 0 and 1
        lane k, bit 8+k
10, 11  ownership table of    ``u_lane<k>.u_ownership_table``    fakeram7_256x32    lanes 2 and 3
        lane k, bit 8+k
12, 13  replay queue of lane  ``u_lane<k>.u_replay_queue``       fakeram7_64x256    lanes 0 and 1
        k, bit 12+k
14, 15  replay queue of lane  ``u_lane<k>.u_replay_queue``       fakeram7_64x256    lanes 2 and 3
        k, bit 12+k
16, 17  tag table of lane k,  ``u_lane<k>.u_tag_table``          fakeregfile_64x64  lanes 0 and 1
        bit 16+k
18, 19  tag table of lane k,  ``u_lane<k>.u_tag_table``          fakeregfile_64x64  lanes 2 and 3
        bit 16+k
======  ====================  =================================  =================  =============

Each macro of the table stands in its wrapper as ``u_macro``, for example ``u_host3.u_page_table.u_macro``.

A run leaves zero in every word of all 20 macros, because the solid background comes last. An all-zero page-table or ownership entry is invalid with correct parity, so every request gets an ``INVALID`` completion until software has written the tables again. ``host_req_ready`` rises again once the run has ended, in the ``mbist`` mode as well, so there the hosts must stay idle until ``mbist_mode`` has fallen. A core reset during a run abandons it, clears the fail flags and ``mbist_done``, and the block then zeroes the page and ownership tables (256 cycles) before it serves the hosts.

Scan
----

Full scan uses 12 chains of SDFHx1 flops, stitched by placement from the east edge and reordered on the clock tree. In the ``shift`` mode the ports are set as follows.

================  =====  ======================================================================
port              shift  effect
================  =====  ======================================================================
``test_mode``     1      opens every clock gate through its test enable, and makes each collar
                         pass its write data to its read data in place of the macro
``scan_en``       1      selects the scan input of every scan flop
``mbist_mode``    0      keeps the collars on their functional inputs
``mbist_start``   0      no BIST run
``core_rst_n``    1      resets deasserted
``cfg_rst_n``     1      resets deasserted
``core_clk``      10 ns  shift clock, 100 MHz
``cfg_clk``       10 ns  same waveform as ``core_clk``, for the ends of chains 5 and 6
``scan_in``       data   bit i enters chain i
``scan_out``      data   bit i leaves chain i
================  =====  ======================================================================

The ``shift`` constraints hold ``test_mode`` and ``scan_en`` at 1. The capture cycle (``scan_en`` low with ``test_mode`` high) is not a sign-off mode of its own.

The chains below are those of the routed netlist of run 015, read from the chain description that the clock-tree stage writes (``build/barv/scan_chains.txt``), which lists every flop with its position from ``scan_in`` and its parity. The 25,282 scan flops make chains of 2,106 and 2,107 flops, 0.05% apart. A shift simulation through every chain passes on that netlist.

SDFHx1 has only an inverted output, so each flop inverts the data on its way along the chain. A bit shifted in at ``scan_in[i]`` leaves at ``scan_out[i]`` after as many ``core_clk`` cycles as the chain has flops, inverted when the output parity is 1. Loading or unloading a chain of 2,107 flops takes 21.07 us at 100 MHz.

=====  ===============  ================  =====  ==========================  ===========================  =============
chain  input            output            flops  clocks, in chain order      lockup latch                 output parity
=====  ===============  ================  =====  ==========================  ===========================  =============
0      ``scan_in[0]``   ``scan_out[0]``   2,107  core_clk 2,107              none                         1 (inverted)
1      ``scan_in[1]``   ``scan_out[1]``   2,107  core_clk 2,107              none                         1 (inverted)
2      ``scan_in[2]``   ``scan_out[2]``   2,107  core_clk 2,107              none                         1 (inverted)
3      ``scan_in[3]``   ``scan_out[3]``   2,107  core_clk 2,107              none                         1 (inverted)
4      ``scan_in[4]``   ``scan_out[4]``   2,107  core_clk 2,107              none                         1 (inverted)
5      ``scan_in[5]``   ``scan_out[5]``   2,107  core_clk 2,020, then        ``scan_lockup_5`` after      1 (inverted)
                                                 cfg_clk 87                  flop 2,020
6      ``scan_in[6]``   ``scan_out[6]``   2,107  core_clk 2,015, then        ``scan_lockup_6`` after      1 (inverted)
                                                 cfg_clk 92                  flop 2,015
7      ``scan_in[7]``   ``scan_out[7]``   2,106  core_clk 2,106              none                         0 (true)
8      ``scan_in[8]``   ``scan_out[8]``   2,107  core_clk 2,107              none                         1 (inverted)
9      ``scan_in[9]``   ``scan_out[9]``   2,107  core_clk 2,107              none                         1 (inverted)
10     ``scan_in[10]``  ``scan_out[10]``  2,106  core_clk 2,106              none                         0 (true)
11     ``scan_in[11]``  ``scan_out[11]``  2,107  core_clk 2,107              none                         1 (inverted)
=====  ===============  ================  =====  ==========================  ===========================  =============

Chains 5 and 6 carry the 179 ``cfg_clk`` flops behind their ``core_clk`` flops. At the change each has a lockup latch, inserted as ``DLLx1_ASAP7_75t_L`` and sized to ``DLLx2_ASAP7_75t_L`` in the routed netlist. The latch is clocked by the clock of the ``core_clk`` flop ahead of it and is open while that clock is low, so it holds the bit through the high phase in which the two trees may differ. A latch does not invert and is not counted in the chain length.

Scan does not cover the following.

* The 20 macros, which the collars bypass and memory BIST tests.
* The functional address, enable and write-enable inputs of each macro, which only the macro loads, and the macro read data ahead of the collar's bypass mux.
* The reset synchronizers, six ``DFFASRHQNx1`` flops of the core, configuration and power-on synchronizers, which have no scan twin and stay out of the chains.
* The enables of the 12 clock gates, which ``test_mode`` overrides through the gates' test enables.
