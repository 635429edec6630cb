trunk-5: the trunk kept clear of the grid's via pads
=====================================================

Release 2.0 left 1.3 um of clock trunk wire off the rule in eight pieces (release-2.0). Six of them were the
router's tapers at Metal5 wire ends beside the grid, and one (0.63 um) was the taper at a scan clock gate's CLK
pin. The four-lane layout is to remove the first at its cause before clock routing, and this run tried it.

Cause
-----

Each Metal5 piece of release 2.0 ends at a Via4 that lies beside a via stack of the grid, where a TopMetal1
strap meets a Metal1 rail. The stack's Metal5 pad is 0.62 um tall and about 4.6 um long, centred on the rail's
track. The trunk wire two tracks from the rail (0.84 um) reaches 0.2 um towards it, so it stands 0.33 um from the
pad, inside the rule's 0.42 um, and the router narrows the wire end. For example, at ``clknet_5_24__f_clk_core``
on the release 2.0 layout::

    trunk piece   Metal5 taper (2488.32, 1089.48) to (2488.43, 1089.48), 0.11 um
    grid pad      Metal5 from (2483.68, 1088.33) to (2488.28, 1088.95), stack of via1 to via5 at (2485.98, 1088.64)

All six pieces have the same form, at x 2488.32, 2337.12, 1429.92 and 220.32 um.

Fix
---

``flow/trunk_clearance.tcl`` puts a Metal5 routing obstruction 0.185 um round each of the grid's Metal5 via pads
before detailed routing, and takes them out in the last touch-up pass, before the trunk tapers are widened and the
views are written. A minimum-width signal two tracks from the rail then stands 0.25 um from the obstruction, above
the 0.24 um that the spacing table asks of a wide shape, so signals keep the tracks that they had, while a trunk
wire there would stand 0.15 um from it and the router takes the next track. The trunk's via stacks now judge a
Metal5 top by the trunk wire's width as well as by the via's pad, so that no stack leaves its wire beside a pad.
On the four-lane die the route stage put 13,703 obstructions, and removed all of them in the last pass::

    trunk clearance: 13703 Metal5 via pads of the grid kept clear by 0.185 um
    trunk clearance: 13703 obstructions removed

The clock gate's pin was not changed. Its CLK pin (x 5.585 to 5.89 um in the cell) lies 22.5 nm off the
nearest Metal4 track at every legal place, because the cells' sites and the Metal4 tracks share the 0.48 um grid,
and a via pad centred on that track overhangs the pin by 25 nm, so the stack takes the pin's middle, off the
track. No placement puts it under a track.

Results
-------

Both layouts are the four-lane RTL with the same placement and clock tree, routed from the clock tree stage
onward, the first without the obstructions (first-3.0, commit 232f2e5) and the second with them (branch of that
commit, built in a copy of the build folder from stage 11 on, three CPUs)::

    first-3.0       clock trunk: 99.79 % of the wire on Metal4 and Metal5 at double width (271.1 um elsewhere)
    with clearance  clock trunk: 99.82 % of the wire on Metal4 and Metal5 at double width (243.1 um elsewhere)

===========================================================  =================  =================
figure                                                       first-3.0          with clearance
===========================================================  =================  =================
trunk wire off the rule                                      271.1 um, 53       243.1 um, 54
Metal5 wire ends beside a grid pad (0.11 um pieces)          2                  0
scan clock gate CLK taper (0.63 and 0.21 um)                 1                  1
router violations before the taper fix                       9                  0
trunk tapers kept by the taper fix                           46 nets            50 nets
===========================================================  =================  =================

The wire ends beside the grid are gone. Almost all of what remains lies in long tapers of 5 to 30 um on nine
trunk nets between x 850 and 970 um, y 700 and 1,300 um, beside the west column between the two lane channels.
That is the band where global routing left 21 congested cells on the first pass and where the touch-up placed
its repeaters (first-3.0), so it is a matter of the floorplan's congestion there and not of the trunk rule. The
share therefore stays in the open list with the new layout's figure.

The flow of commit 4b4ceb4, which carries the clearance and the stage checks of resume-1, was then run in the
development build from stage 11 onward (06:32 to 07:01 UTC). Its final DEF equals the branch build's byte for
byte (sha256 436b973c), so the stage checks leave the layout as it was. Its own checks::

    timing func slow: data 0.9281 ns at touchup_repeater_744896/A (margin -428.1 ps); clock 0.2279 ns (margin
      22.1 ps); setup +0.395 ns, hold +0.324 ns
    clock trunk: 99.82 % of the wire on Metal4 and Metal5 at double width (243.1 um elsewhere), limit 100 %
    core skew 0.313 ns at slow, 0.136 ns at fast; port registers within 0.109 ns (slow) and 0.056 ns (fast)
    spare flip-flops near port registers within 0.123 ns (slow), 0.050 ns (fast); floorplan check 0 failed

Not checked on the layout with the clearance: the sign-off, the power, reset, scan and spare checks, and the
effect of the obstructions on routing time.
