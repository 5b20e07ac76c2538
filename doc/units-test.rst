Configuration block and memory test
===================================

The configuration block (``barv_cfg``) is the AXI4-Lite slave on ``cfg_clk``. It holds the registers of the Arouca-BARV interface (section Register map) and carries table-window accesses and reassignment commands to the sequencer over a four-phase handshake. Memory test uses four March controllers (``barv_mbist_controller``) on the always-on branch of ``core_clk`` and one collar (``barv_mbist_collar``) in each of the 20 SRAM wrappers. The controllers also zero the page and ownership tables when the clock control asks for clearing.

AXI4-Lite slave
---------------

The write side accepts the address and the data independently and holds each in its own register, so a master may present them in either order. In the cycle after both are held the write is decoded. A register write takes effect at the end of that cycle and ``bvalid`` rises in the next, which is cycle n+2 when n is the cycle of the later handshake. A table write or a reassignment command first passes through the sequencer. The read side holds one address and answers a register read in cycle n+2, with ``rdata`` and ``rresp`` from registers. The two sides are independent, so a read and a write can be in progress together.

``awready``, ``wready`` and ``arready`` are registers. Each is low during the cfg reset and while its side holds an address or data, and rises in the cycle after the response handshake. The write strobes and address bits 1:0 are ignored, since every access is a whole word.

Registers
---------

======  ===================  ===============================================================
offset  register             implementation
======  ===================  ===============================================================
0x0000  ``ID``               constant 0x42415256
0x0004  ``STATUS``           ``tables_clean`` and ``core_in_reset``, the sequencer's registered
                             core reset, read as they stand
0x0010  ``REASSIGN_PAGE``    10-bit register, drives ``seq_page`` directly
0x0014  ``REASSIGN_OWNER``   32-bit register, sent as ``seq_wdata`` with a command
0x0018  ``REASSIGN_CTRL``    a write with bit 0 set starts a reassignment, reads zero
0x001C  ``REASSIGN_STATUS``  busy from the start to the end of the sequencer's
                             ``reassign_busy``, done and error flags
0x0020  ``BIST_CTRL``        a write with bit 0 set flips ``bist_start_toggle``, reads zero
0x0024  ``BIST_STATUS``      ``bist_running``, ``bist_done`` and ``bist_fail_any``
0x0028  ``BIST_FAIL``        the 20 collar fail flags
0x002C  ``BIST_CYCLES``      the clock control's cycle count
0x0030  ``CLOCK_STATUS``     the twelve gate enables
======  ===================  ===============================================================

Core-domain status is read without synchronizers, because ``core_clk`` and ``cfg_clk`` are synchronous. A read of an address that is not listed returns zero with ``OKAY``, and a write to it has no effect. Addresses 0x2000 to 0x3FFF select a page table (host in bits 12:10) and 0x4000 to 0x4FFF an ownership table (lane in bits 11:10), with the entry index in bits 9:2. Addresses 0x5000 and up are not listed.

Sequencer handshake
-------------------

The read and write sides share one request channel to the sequencer. When both want it, the side that did not have it last is granted. A grant raises ``seq_req`` together with ``seq_op``, ``seq_table`` and ``seq_index`` from registers, and these stay unchanged until ``seq_req`` falls. ``seq_wdata`` is the held write data for a table write and ``REASSIGN_OWNER`` for a command, ``seq_page`` is ``REASSIGN_PAGE`` for a command, and both are zero otherwise. The channel drops ``seq_req`` at the first ``cfg_clk`` edge that sees ``seq_ack`` and takes ``seq_rdata`` and ``seq_err`` there. It raises no new request until it has seen ``seq_ack`` low.

A table access that finds the channel free raises ``seq_req`` in cycle n+2, as a register access would answer. The response is valid from the first ``cfg_clk`` edge that sees ``seq_ack``, one or two core cycles after ``seq_ack`` rises. The configuration block therefore adds two core cycles before the request and at most two after the acknowledge, and the rest of the specification's 12 core cycles for a table access belongs to the sequencer and the slice.

A cfg reset withdraws a request that the sequencer may already have taken. The sequencer finishes that access and raises ``seq_ack`` for it later, and that acknowledge must not answer the next request. Because a table access can wait for its SRAM port for as long as the slice's pipeline is held, no fixed wait covers it. After a cfg reset the channel therefore runs one handshake of its own before any other, a read of entry 0 of host 0's page table whose answer is dropped. When that handshake has ended the sequencer is idle, whether it answered the withdrawn request or the new one. The handshake is left out when a core reset lasts to the end of the cfg reset or starts before the handshake, because a core reset idles the sequencer.

Error responses
---------------

=====================================================  ==============================================
condition                                              response
=====================================================  ==============================================
table access while ``core_in_reset`` is high           ``SLVERR`` at once, no request to the sequencer
table access while ``table_block`` is high             ``SLVERR`` at once, no request to the sequencer
either of these rises while the access waits for the   ``SLVERR`` at once
channel
``core_in_reset`` rises while a table read's           ``SLVERR``, ``seq_req`` falls
``seq_req`` is high
``core_in_reset`` rises while a table write's          ``seq_req`` falls, and once the channel is
``seq_req`` is high                                    idle the response is ``OKAY`` if
                                                       ``seq_written`` is set and ``SLVERR`` if not
the sequencer answers with ``seq_err``                 ``SLVERR``
=====================================================  ==============================================

A table read that ends with ``SLVERR`` returns zero data.

A table write that a core reset cuts short may already be in the table, because the slice writes the entry cycles before its acknowledge reaches the channel. The write side therefore waits until the channel is idle again, at least two ``cfg_clk`` cycles after the abort, when the sequencer's record holds every write that the slices made for the request. A write answered with ``SLVERR`` is not made later, since the reset has cleared the request in the sequencer and in the slice.

Reassignment
------------

A write of 1 to ``REASSIGN_CTRL`` while ``REASSIGN_STATUS.busy`` is clear clears done and error and sends operation 2 with ``REASSIGN_PAGE`` and ``REASSIGN_OWNER``. The write response follows the sequencer's acknowledge and is always ``OKAY``. Busy stays set until the channel has released the command and ``reassign_busy`` is low, and done is then set. A start while busy is set only sets error. A command that the sequencer answers with ``seq_err``, or that a core reset drops, sets neither done nor error, and busy clears.

Resets
------

A cfg reset returns every register and both sides to their reset values, drops ``seq_req``, and ends any transaction without a response. ``bist_start_toggle`` keeps its value through a cfg reset alone, so the clock control sees no change, and is cleared only in a cycle in which both the cfg reset and ``core_in_reset`` are high. A core reset alone leaves the registers as they are, and a pending table access ends as given under Error responses.

Memory collar
-------------

Every wrapper instantiates ``u_collar`` and the kit macro ``u_macro``. The collar places one 2-to-1 mux on each macro input, which selects the BIST bus while the bus's select bit is high, and one 2-to-1 mux on the read data, which passes the functional write data in place of the macro's read data while ``test_mode`` is high. The comparator and the fail flag load the macro's read data and add nothing else to the functional path.

The bus has seven control bits above the address. It is 15 bits wide for the 256x32 macros and 13 bits for the 64x256 and 64x64 macros.

============  =======  =======  ===================================================================
field         256x32   64-word  function
============  =======  =======  ===================================================================
address       7:0      5:0      word under test, for both ports of the register file
select        8        6        macro inputs from the bus (``mbist_mode``, BIST run or clearing)
read          9        7        read the word, and take the expected pattern for the comparison
write         10       8        write the pattern
checkerboard  11       9        pattern base with the even bits set (0x5555...), else zero
invert        12       10       pattern is the inverse of the base
compare       13       11       compare the read data returned in this cycle with the expected
                                pattern, and set the fail flag on a difference
clear         14       12       clear the fail flag
============  =======  =======  ===================================================================

A single-port macro gets ``ce_in`` for a read or a write. The register file gets ``ren_in`` for a read and ``wen_in`` for a write, with both addresses from the bus. The fail flag is sticky. The controller raises clear in the cycle after ``march_go`` and throughout a core reset, so every flag is zero after reset and at the start of a run, and holds until the next run.

March controller
----------------

Each controller runs March C- over one background and then again over the next. The checkerboard background comes first and the solid background last, so the final elements leave zero in every word.

=======  ==========  ==========  ===============
element  order       operations  cycles per word
=======  ==========  ==========  ===============
M0       ascending   w0          1
M1       ascending   r0, w1      2
M2       ascending   r1, w0      2
M3       descending  r0, w1      2
M4       descending  r1, w0      2
M5       ascending   r0          1
=======  ==========  ==========  ===============

Value 0 is the background and 1 its inverse. The controller sets invert to the value XOR (checkerboard AND address bit 0), so neighbouring words hold opposite patterns on the checkerboard background. One operation is issued every cycle. A read's data returns in the next cycle, where it is compared while the following write is issued.

Macros of one shape are tested in parallel from one bus. A lane region tests its shapes one after the other (256x32, 64x256, 64x64) with one address counter.

======  =====================================  ================================
region  macros                                 operation cycles
======  =====================================  ================================
0, 1    page tables of four hosts, 256x32      20 x 256 = 5,120
2, 3    ownership tables of two lanes, 256x32  20 x 256 = 5,120
        replay queues of two lanes, 64x256     20 x 64 = 1,280
        tag tables of two lanes, 64x64         20 x 64 = 1,280
======  =====================================  ================================

The lane regions set the length of a run at 7,680 operation cycles. Three more cycles pass between ``march_go`` and ``done``: the cycle that loads the sequence state, the bus register, and the comparison of the last read. ``done`` is therefore high 7,683 cycles after the ``march_go`` cycle in a lane region and 5,123 in a host region. The specification's limit is 20,000.

``done`` is a register. It falls in the cycle after ``march_go`` or ``clear_go``, rises when the run ends, and stays high until the next go or a core reset.

Each controller registers the core reset once in a flop of its own and resets its sequencing state and the bus control bits from it. The address and pattern fields of the bus carry no reset, since the select bit keeps them away from the macros until a run loads them.

Table clearing
--------------

``clear_go`` starts a single ascending pass that writes zero to every word of the region's 256x32 macros, one word a cycle, so the page and ownership tables are cleared in 256 cycles and ``done`` rises 259 cycles after ``clear_go``. The clearing raises the select bit of the 256x32 buses only, so the replay queues and tag tables stay with their lanes. Nothing is read and the fail flags are not changed.

Macro models
------------

The testbench uses the project's own behavioural models in ``tb/models``, with the kit's module and pin names. The kit's 64x256 model is an empty shell, its 64x64 model carries the pins of a single-port macro, and its 256x32 model ORs the write data into the word, so none of them is used.

=====================  ==================================================================
model                  behaviour
=====================  ==================================================================
``fakeram7_256x32``    on a rising ``clk`` with ``ce_in`` high, ``rd_out`` is loaded with
``fakeram7_64x256``    the addressed word, and with ``we_in`` high the word is replaced
                       by ``wd_in``. A write cycle returns the old word.
``fakeregfile_64x64``  ``wclk`` with ``wen_in`` writes the bits of ``wdata_in`` selected
                       by ``wmask_in``. ``rclk`` with ``ren_in`` loads ``rdata_out``, and
                       a read of the word being written returns the old word.
=====================  ==================================================================

Read data holds while the enable is low. The models start with unknown contents and make no other use of unknown values. The plusarg ``+stuck_macro=TEXT`` holds read bit 5 at 1 in every model whose hierarchical path contains TEXT (for example ``+stuck_macro=u_host3.u_page_table``), and the model prints a line naming itself. Both Verilator and Icarus Verilog accept the models.
