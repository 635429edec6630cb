second-3.0: the whole sign-off on the layout of the merged flow
===============================================================

After first-3.0, the flow gained the trunk's clearance round the grid's via pads (trunk-5) and the stage checks
of resume-1. The development build was run again from the clock tree stage with the flow of commit 4b4ceb4
(06:32 to 07:01 UTC), and the whole sign-off ran on that layout with an own output folder (07:15 to 07:35 UTC,
checkout at a22d088, whose later commits change records only). The final DEF is sha256 436b973c.

The sign-off's lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  placement    3 of 3 items passed, 83 s
    FAIL  antenna      1 of 2 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  grid         7 of 7 items passed, 258 s
    PASS  crossings    5 of 5 items passed, 284 s
    PASS  parasitics   3 of 3 items passed, 322 s
    OPEN  electrical   13 of 19 items passed, 322 s
    PASS  slack        39 of 39 items passed, 324 s
    PASS  corners      12 of 12 items passed, 326 s
    PASS  bench        16 of 16 items passed, 483 s
    PASS  coverage     3 of 3 items passed, 538 s
    PASS  exceptions   3 of 3 items passed, 654 s
    PASS  constrained  19 of 19 items passed, 654 s
    PASS  clocks       16 of 16 items passed, 655 s
    PASS  sdc          23 of 23 items passed, 655 s
    PASS  macros       11 of 11 items passed, 751 s
    PASS  power        4 of 4 items passed, 847 s
    PASS  routing      6 of 6 items passed, 944 s
    PASS  gatesim      24 of 24 items passed, 953 s
    PASS  lvs          11 of 11 items passed, 988 s
    PASS  ir           2 of 2 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 1141 s
    PASS  mutants      2 of 2 items passed, 1148 s
    PASS  rtl          7 of 7 items passed, 1183 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        2 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       8 of 17 items passed, 0 s
    SIGNOFF FAIL baobab_rake (not signed off): 26 passed; failed: antenna, goals; open: electrical, record;
    not applicable: frozen, rebuilt, levels, faults

The pending list of that checkout still held first-3.0's rows, and two of them no longer matched. This layout
breaks no antenna rule, so the antenna row, under which nothing failed, failed the check, and the die-area row
named the goal without its item (``die_area_um2/max``). Both rows were corrected after the run: the antenna
row is gone and the goal's row names the item. With the corrected list, ``--only antenna,goals`` and ``--only
placement,bench,goals`` (own output folders) give::

    PASS  antenna      1 of 1 items passed, 86 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail die_area_um2/max: 5.167e+06 (at most 4.674e+06) [open: the four-lane die of the RTL freeze ...]

so every check that fails on this layout is now on the pending list, and the whole run would read SIGNOFF OPEN.
That whole run was not repeated. The electrical and record checks were open under their rows::

    OPEN  electrical   13 of 19 items passed, 322 s
            fail slew/func/slow_1p08V_125C: 18 pins over; worst touchup_repeater_744896/A 0.9281 ns (at most 0.5)
    OPEN  record       8 of 17 items passed, 0 s
    FAIL  goals        2 of 4 items passed, 0 s
            fail die_area_um2/max: 5.167e+06 (at most 4.674e+06)

=========================================  ====================  ====================
figure                                     first-3.0             second-3.0
=========================================  ====================  ====================
setup, worst of every mode and corner      +0.473 ns             +0.395 ns
hold, worst                                +0.143 ns             +0.142 ns
pins over 0.5 ns at slow, worst            22, 1.070 ns          18, 0.928 ns
nets over the antenna ratio                5                     0
trunk wire off the rule (own check)        271.1 um              243.1 um
clock skew, sign-off                       0.283 ns              0.291 ns
port skew, sign-off                        0.084 ns              0.092 ns
clock pin slew at typical, sign-off        119.8 ps              121.4 ps
IR drop                                    0.09 %                0.09 %
power, full load                           125.9 mW              125.9 mW
placed cells, standard-cell area           129,927, 1,880,027    129,966, 1,880,976
coverage, lines and branches (own bench)   99.2 %, 97.6 %        98.7 %, 97.4 %
mutants, all and control (own bench)       83.3 %, 85.0 %        83.3 %, 85.0 %
=========================================  ====================  ====================

The coverage of second-3.0 counts the simulation-only bound assertions of the frozen RTL, which first-3.0's
sources did not yet hold, and two of their branches are never taken (bound-2). The own checks on this layout are
in trunk-5 (timing, trunk, skew, routed floorplan check). The power, reset, scan and spare checks were not run on
it, and neither were the kit's extra DRC rules.
