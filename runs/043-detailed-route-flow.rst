043: detailed routing of the flow from run 042's global route
=============================================================

``make route`` at commit 34343a1 (``flow/route.tcl``, router's own bound, eight threads) on ``11_groute.odb`` of run 042, which still has 592 overflowing gcell edges. The router's lines (``route.log``):

==========  ==========  ============  ===========
iteration   violations  elapsed       memory
==========  ==========  ============  ===========
pin access  --          5 min 44 s    2.4 GB
0           126,674     34 min        47.5 GB
1           45,280      44 min        46.1 GB
2           44,321      35 min        43.4 GB
3           17,976      27 min        44.0 GB
4           13,524      14 min        44.0 GB
==========  ==========  ============  ===========

Peak 47.8 GB, the machine's whole memory, with the swap file in use. Run 038 (run 035's first route without repair) stood at 30,218 after iteration 2; this route falls faster after iteration 2 and is still falling. It was stopped at 70% of iteration 5 (15,928 violations counted so far in that pass) so that the session's work could be recorded, and no ``11_route.odb`` was written. Whether it reaches zero is not known.

Memory against threads: a probe with ``flow/route.tcl`` at four threads on run 035's first-route database (stopped after 20% of iteration 0) used 15.8 GB at 10% and 27.6 GB at 20% of iteration 0, against 16.5 and 28.4 GB at eight threads in run 038. The router's memory on this design does not come from its thread count, so fewer threads would not fit it into the machine; what it comes from is not found.
