045: placement with the M8 pairs clear of M6 and one tie per load
=================================================================

The test command (``bash .ci/run``) on a clean clone of commit 1a510e2, eight threads: synthesis, floorplan, macros, pins, taps, the power grid with each M8 pair moved clear of the other rail's M6 straps, scan flop swap and placement with a tie cell beside every constant load. It passed all five steps (function checks, flow, early sign-off, floorplan check and its bad input).

The power-grid stage put via stacks under all 20 M8 straps (on run 044's database, 9 of 20 had none). The placement stage inserted its ties::

    [INFO RSZ-0042] Inserted 266 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 149 tie TIELOx1_ASAP7_75t_L instances.

=============================  ========================  ========================
figure                         run 035 (commit 6922cd3)  run 045 (commit 1a510e2)
=============================  ========================  ========================
cells after placement          125,847                   126,680
setup at SS after placement    -79.0 ps, TNS -0.32 ns    -33.9 ps, TNS -0.98 ns
bins over 85% / densest        0 / 82%                   0 / 84%
host 5 column, y = 30 / 40 um  82 / 82%                  79 / 80%
=============================  ========================  ========================

The grid's new M6 pads change the placer's routability estimate, so the placement differs from run 035 beyond the ties; its global route and the drop have not been run. Placement slack depends on the thread count (record 033), so the two placements are compared at eight threads only.
