extract-1: the core clock pin inside the die, and extraction at the sign-off's corners
====================================================================================

Two changes since signoff-7, each built from an empty build folder on a clean clone, to GDS and through the
project's own checks:

* rel2 (commit 9aa6859): ``clk_core`` was centred on the south edge, so its 2 um of Metal2 reached 1 um
  below the die and the GDS's bounding box grew past the outline (found by the hand-off's LEF and GDS
  read-back). The pin now starts at the edge. The clock tree that the tree builder drew from the moved pin
  differs, and with it everything after the pins stage.
* rel3 (commit 8ea8d12): rel2 with the via stacks over the trunk pins of route-6.
* rel4 (commit 36770a9): the flow's extraction, its ECO round and the own checks read every corner with the
  capacitance factor that sign-off applies to the kit's nominal rule set (1.12 slow, 0.88 fast).

rel2 showed why the last change was needed. The own timing report read 0.286 ns of setup slack at the slow
corner, and ``signoff run --only slack,electrical`` read 0.011 ns on the same layout. The sign-off's SPEF
carries the same numbers as the flow's with a capacitance unit of 1.12 pF at the slow corner::

    sign-off   *C_UNIT 1.12 PF
    flow       *C_UNIT 1 PF

So the ECO round repaired against slack that sign-off does not see, and only its 0.3 ns margin kept setup
met. With the factor in the flow, the ECO round starts from the slack that sign-off reads and repairs it::

    rel3  eco_in: setup 0.244 ns, tns 0.000 ns, hold 0.064 ns     eco: 1627 pins over 0.3 ns
    rel4  eco_in: setup -0.040 ns, tns -0.048 ns, hold 0.065 ns   eco: 3613 pins over 0.3 ns

===============================================  ==========  ==========  ==========
figure                                           rel2        rel3        rel4
===============================================  ==========  ==========  ==========
own setup, func, slow                            0.286 ns    0.309 ns    0.179 ns
sign-off setup (slack check)                     0.011 ns    not run     0.179 ns
own hold, fast                                   0.093 ns    0.100 ns    0.107 ns
sign-off hold (slack check)                      0.099 ns    not run     0.107 ns
own setup, scan_shift, slow                      0.963 ns    0.932 ns    0.680 ns
core skew, slow (registers and SRAM pins)        0.333 ns    0.374 ns    0.380 ns
port registers about their mean, slow            0.075 ns    0.092 ns    0.112 ns
clock insertion at the port registers, slow      2.084 ns    2.087 ns    2.153 ns
trunk wire on Metal4/Metal5 at double width      99.87 %     99.86 %     99.86 %
===============================================  ==========  ==========  ==========

The own timing report and sign-off now agree to the picosecond at both corners, where signoff-7 showed a gap
of 0.27 ns (paths-1). The tree drawn from the moved pin is 0.4 ns later at the port registers than in
signoff-7 (1.708 ns), which the integration notes give to the chip. The trunk share fell from 99.98% to
99.86% with the new tree, and the via stacks of route-6 did not bring it back; trunk-1 looks at the pieces.

Not run on rel2 to rel4: the whole sign-off (the release run follows on rel4's layout), and the sign-off's
slack check on rel3.
