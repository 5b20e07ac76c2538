041: SRAM clock hang buffers beside their feeding tree buffer
==============================================================

Tree stage of the flow at commit 34343a1 (``make cts``, eight threads, about 13 minutes) on the placement of run 035. Each macro clock pin's BUFx4 now stands beside the tree buffer that feeds it instead of beside the pin, so that the long wire to the macro hangs on the hang buffer and the tree net sees one buffer input, and a clock gate's own output is never a feed. The choice of feed (50 ps ahead of the subtree mean, corrected twice) is unchanged.

Mean register clock arrival per branch at SS on the tree's wire estimate, in ps (``report_branches`` of the global-route stage, run by a trial script on each tree database; latest tag per pin, with the SDC's derates):

=====================  ===============  ===============
branch                 run 035          run 041
=====================  ===============  ===============
host gates 0 to 7      445.1 to 461.6   445.1 to 459.5
lane gate 0            464.4            460.1
lane gate 1            517.5            459.9
lane gate 2            481.4            460.8
lane gate 3            462.2            458.7
always-on core_clk     450.2            450.2
cfg_clk                455.8            455.8
=====================  ===============  ===============

The tree stage's own figures (``cts.rpt``):

======================================  =====================  ====================
figure                                  run 035                run 041
======================================  =====================  ====================
mean core_clk arrival at SS (SDC)       429.0 ps               421.4 ps
macro pin latest against its target     +78.8 ps               +53.7 ps
SS WNS / TNS after tree, before repair  -326.8 ps / -481.7 ns  -211.0 ps / -54.5 ns
setup endpoints to repair               1,912                  1,521
SS WNS / TNS after repair               -1.8 / -4.5 ps         -1.8 / -10.9 ps
hold after repair (SS / FF)             +16.8 / +9.6 ps        +11.5 / +9.1 ps
hold buffers                            6,369                  7,557
======================================  =====================  ====================

The twelve gated branches now lie within 16 ps of each other on the estimate, and the setup TNS before repair falls by a factor of nine. Hold repair inserts 1,188 more buffers than on run 035's tree; where they go was not examined. Whether the branches stay together on global-route wires is run 042's question.
