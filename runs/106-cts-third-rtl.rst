Clock tree on the placement that met the clock
==============================================

The placement of run 006 (117,698 cells after placement repair) met 943.4 ps with ideal clocks. Stitching put its 22,950 scan flops on 12 chains of 1,912 and 1,913 flops. The clock-tree stage then took 16 minutes::

    leaf balance: 483 of 2453 leaf nets delayed by 483 buffers
    core_clk registers 22779: before 402.8 to 462.9 mean 429.7, after 417.7 to 462.9 mean 436.4
    port registers 3849: 1 moved, largest offset from the mean 26.5 ps before, about 25.0 ps after
    scan reorder: links between leaf nets 22830 before, 3207 after, 12 buffers cut loose
    setup repair on 1162 violating endpoints

==============================  ============  ============
figure                          after tree    after repair
==============================  ============  ============
WNS SS (ps)                     -402.6        -79.5
TNS SS (ps)                     -31,501       -128.1
WNS FF (ps)                     -126.4        98.7
hold SS (ps)                    -75.4         10.7
hold FF (ps)                    -59.3         9.5
hold buffers                    --            6,894
==============================  ============  ============

The port registers lay within 36.8 ps of the mean arrival on estimated wires (``CHECK port_skew 36.8 47.2 PASS``).

Cause of the remaining miss
---------------------------

The worst endpoint is a chain output::

    scan_out[9] (output)                  888.38  971.06  -82.69 (VIOLATED)
    u_host6.output_completion[39]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1286.01 1303.71  -17.70 (VIOLATED)

The reorder had left the output buffer of each chain where the stitching put it, at the east end of the band, while the new last flop can lie anywhere in the band. The wire between them was driven by the flop itself. The reorder now moves the output buffer next to the new last flop, where repair can buffer the wire to the edge. This was not run again before the end of the session. The other misses, up to 17.7 ps, are on the host completion queues.

The design was not routed. The floorplan flow's own global route of this placement left 5,974 overflowing places around the tag tables of lanes 1 and 2, and the routing stage stops on overflow.
