028: SLVT offered to setup repair
=================================

The tree stage of runs 025 and 027 could only resize LVT cells and ended at -63.8 and -90.7 ps at SS. The specification allows up to 28% SLVT cells. This trial loads the SLVT views in every stage after synthesis, keeps them on the don't-use list, and lifts that only around ``repair_timing -setup``, so that slew, load and hold repair and the clock tree stay on LVT. Synthesis still maps to LVT alone. It ran at four threads from a clean build folder, with the flow of commit 45a5b45 otherwise unchanged, up to the tree.

The repair added its Vt swap move, and the tree stage closed setup within 2.1 ps::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
    [INFO RSZ-0051] Resized 292 instances: 88 up, 0 up match, 0 down, 204 VT
    after repair ss wns_ps -2.1 tns_ps -5.1 hold_ps 17.6
    after repair ff wns_ps 157.3 tns_ps 0.0 hold_ps 9.9

===============================  ===================  ===================
figure                           run 027 (LVT only)   run 028 (with SLVT)
===============================  ===================  ===================
placement WNS / TNS              -53.3 ps / -3.01 ns  -17.2 ps / -0.54 ns
tree stage WNS / TNS, SS         -90.7 ps / -14.3 ns  -2.1 ps / -0.005 ns
hold after the tree, SS / FF     +12.6 / +8.9 ps      +17.6 / +9.9 ps
SLVT cells after the tree        0                    191 of 140,414
===============================  ===================  ===================

The change is taken (run 029). The SLVT share is measured on each final netlist by the project's own check against the 28% limit. Leakage of the swapped cells was not measured here.
