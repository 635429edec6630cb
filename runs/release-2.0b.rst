release-2.0b: release 2.0 signed off again on the renewed testbench
===================================================================

The renewed lock carries the frame-wrap case in the testbench's zeroweak run and a cell setting of 194,000
(commit 46dc1d9, three lanes, the release 2.0 RTL and layout scripts). That commit was cloned into an empty
folder with an empty build folder, and ``make signoff`` ran through in one piece, from 04:15:47 to 05:28:55 UTC
(73 minutes): synthesis, the layout to GDS, the project's own checks, the reports and the whole sign-off. The
final DEF is the one of release 2.0 (sha256 35325ffd), so every layout figure of release-2.0 stands.

The sign-off's lines, without the lock check's line. The lock check was not applicable, because the clone
lies outside the workspace that holds the locked files::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  bench        16 of 16 items passed, 343 s
    PASS  crossings    5 of 5 items passed, 380 s
    PASS  grid         7 of 7 items passed, 390 s
    PASS  antenna      1 of 1 items passed, 404 s
    PASS  placement    3 of 3 items passed, 435 s
    PASS  macros       11 of 11 items passed, 681 s
    PASS  coverage     3 of 3 items passed, 727 s
    PASS  electrical   19 of 19 items passed, 782 s
    PASS  parasitics   3 of 3 items passed, 786 s
    PASS  slack        39 of 39 items passed, 787 s
    PASS  corners      12 of 12 items passed, 788 s
    PASS  exceptions   3 of 3 items passed, 1147 s
    PASS  constrained  19 of 19 items passed, 1147 s
    PASS  clocks       16 of 16 items passed, 1147 s
    PASS  sdc          23 of 23 items passed, 1148 s
    PASS  power        4 of 4 items passed, 1207 s
    PASS  gatesim      24 of 24 items passed, 1221 s
    PASS  routing      6 of 6 items passed, 1227 s
    PASS  drc          3 of 3 items passed, 1451 s
    PASS  mutants      2 of 2 items passed, 1476 s
    PASS  lvs          11 of 11 items passed, 1504 s
    PASS  ir           2 of 2 items passed, 1617 s
    PASS  rtl          7 of 7 items passed, 1621 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS baobab_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The bench now runs the frame-wrap case in its zeroweak run (wrap-2). Coverage reads 99.2% of lines and 97.6% of
branches, and the mutant check 90.0% of all mutants and 90.0% of the control logic, both by the design's own
bench alone. The survivors are 6, 92 and 107 (mutants-4 gives their reasons). The RTL match still rests on
20,000 random cycles for 506 of 36,026 compare points.

Every own check passes but the trunk share, and ``make signoff`` exited with make's error from that check alone::

    timing func slow: data 0.3989 ns (margin 101.1 ps); clock 0.2427 ns (margin 7.3 ps); setup +0.392 ns, hold +0.325 ns
    timing func fast: hold +0.132 ns
    clock trunk: 100.00 % of the wire on Metal4 and Metal5 at double width (1.3 um elsewhere), limit 100 %
    core skew 0.420 ns at slow, 0.258 ns at fast (limit 0.6)
    port registers: 166 within 0.065 ns of their mean 1.971 ns, limit 0.2
    spare flip-flops near port registers: 9 within 0.188 ns (slow), 0.159 ns (fast), limit 0.2
    power: standard cells 7.371 mW idle, 114.114 mW under full load, ratio 6.5 %, limit 15 %
    RESET X PASS; SCAN SHIFT PASS; SPARES PASS (farthest row site 122.6 to 135.1 um, limit 140)
    222 switching ports meet only buffers, delay cells or inverters; 0 meet logic

The clock pin limit again
-------------------------

The open row ``clock_pin_transition`` says that the sign-off's electrical check holds clock pins to the design's
0.5 ns and not to the constraints' 0.25 ns clock-path limit. It was tried again with the sign-off of this
machine (1.6d) on this layout: a scratch copy of the commit with the clock-path limit of the set-up script
lowered to 0.20 ns, below the layout's worst clock pin of 0.2427 ns, and ``--only electrical`` with its own
``--out``. The check passed all 19 items, and each slew item still reads against 0.5 ns::

    PASS  electrical   19 of 19 items passed, 169 s
    slew/func/slow_1p08V_125C: 0 pins over; worst load_slew36913/A 0.3989 ns (at most 0.5)

The row stays, and the own timing report still stands in for it.

Extra DRC rules
---------------

The kit's extra rules ran to their end on this GDS, in the same clone, from 05:34 to 06:35 UTC, with ``signoff
run signoff/baobab_rake.toml --only drc -D decks=extra`` and an own ``--out``::

    PASS  drc          3 of 3 items passed, 3701 s
            ran 862 KLayout rules; 0 shapes of the database are missing from the GDS; 0 cells differ
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

No rule of the 862 gave a marker. The macros' own layouts are black boxes to the deck, and density was not
checked, because the block carries no metal fill.
