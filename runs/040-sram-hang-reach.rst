040: SRAM clock hangs held to 30 um of the macro pin
=====================================================

Tree stage of the flow (``make cts``, eight threads) on the placement of run 035, with one change to the macro clock hangs: a macro clock pin might hang only on a net driven by a tree buffer within 30 um of the pin (about the median span of a leaf net, 28.6 um on run 035's first route), or on the nearest such net where none was that close. The cause it answered: on run 035's tree the hang buffers of two lane 1 macros stood beside the macros at x = 136.6 um and were fed from the output of ``u_lane_gate1.u_icg`` (ICGx2) at x = 78.9 um, so the gate drove two wires of about 60 um besides its subtree (net ``lane_clk[1]``, four pins, 76 um half-perimeter). Lane 2's level-0 net fed four hangs up to 50 um away in the same way. Read from the database of run 035's first global route (guides and pin positions).

The stage was stopped in its scan reorder, after the hang report, because the macros lost their lead (``cts.rpt``, arrival and target at SS in ps)::

    sram u_lane1.u_tag_table.u_macro/wclk          arrival  533.9 target  403.6 from clknet_leaf_196_lane_clk\[1\]
    sram u_lane2.u_ownership_table.u_macro/clk     arrival  529.5 target  402.8 from clknet_leaf_46_lane_clk\[2\]
    sram u_lane2.u_tag_table.u_macro/wclk          arrival  556.8 target  402.8 from clknet_leaf_242_lane_clk\[2\]

Within 30 um of the lane macros there are only leaf nets, which arrive late, so the pins switched up to 154 ps after their target (run 035: at most 78.8 ps after). Not taken. The mean core_clk arrival at SS fell from 429.0 to 421.4 ps, as in run 041.
