signoff-6: whole sign-off run with the final cases
===================================================

``signoff run signoff/baobab_rake.toml --record`` at commit a74a159, on the layout of signoff-5 (nothing of the
layout changed since; the reconfig, copies and longrun cases did). The report's lines::

    PASS  lock, design, size, structure, antenna, equiv, placement, bench, grid, crossings, parasitics
    PASS  electrical, slack, corners, coverage, macros, constrained, clocks, exceptions, sdc, routing
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
            all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    PASS  rtl, ir, lvs, drc
    OPEN  goals        0 of 1 items passed
            fail bench_soft_symbol_ksps: 1080.1 (at least 1440)
    SIGNOFF OPEN baobab_rake (not signed off): 28 passed; open: goals

    figures: setup_slack_ns=0.10066 hold_slack_ns=0.095754 power_mw=126.97 synth_cells=92232
             cell_area_um2=1.8721e+06 wire_length_um=7.6264e+06

runs/signoff.csv came out equal to signoff-5's. The one open item is the locked throughput goal, written for
four lanes, against the three lanes built (the specification, section Lanes). A clean checkout ran the CI
test (.ci/run, empty HOME, an empty build folder) in 12 min 8 s on six cores, beside this run, with every step
passing.
