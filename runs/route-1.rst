route-1: global route at the stock adjustments
==============================================

The first global route took the layer adjustments that the closing notes give for speed on large IHP blocks
(0.65 on Metal2, 0.5 on Metal3, 0.15 above). The block did not fit::

    [WARNING GRT-9016] 10239 gcell edges exceed the adjusted capacity by 22164 tracks, and 5 have more wires
    than free tracks; the tightest area is near (864.0, 1195.2) um.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_8_9__f_clk_core
    global_route: setup -2.942 ns, tns -32.351 ns, hold -0.220 ns

The router dropped the trunk rule from 181 clock nets, and the detours cost 3 ns of setup against the placed
estimate. The congestion report placed the crowded gcells at x = 600 to 1000 um, where the lane channels open
into the middle column, and the repaired route still left an overflow of 54,110. The run was stopped there.

Fix: the adjustments were lowered to 0.3 on Metal2, 0.2 on Metal3 and 0.1 on Metal4 and Metal5 (route-2).
The clock tree of this run was also superseded (cts-4).

Not checked: detailed routing, which never started.
