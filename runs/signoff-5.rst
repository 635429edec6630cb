signoff-5: whole sign-off run after the row gap and the touch-up stage
=======================================================================

``signoff run signoff/baobab_rake.toml --record`` on the layout of commit cfdba4e: rows 2.5 um from the SRAMs
(after signoff-3's NW.b1 marker) and the touch-up stage (after signoff-4's last slow net, which it upsized
from sg13g2_buf_1 to sg13g2_buf_2). It wrote runs/signoff.csv. The report's lines::

    PASS  lock, design, size, structure, antenna, grid, equiv, crossings, placement, bench, macros
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners, coverage, clocks, constrained, exceptions, sdc, power, gatesim, routing, rtl, ir, lvs
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    OPEN  goals        0 of 1 items passed
            fail bench_soft_symbol_ksps: 1080.1 (at least 1440)
    SIGNOFF OPEN baobab_rake (not signed off): 27 passed; open: mutants, goals

    figures: setup_slack_ns=0.10066 hold_slack_ns=0.095754 power_mw=126.97 synth_cells=92232
             cell_area_um2=1.8721e+06 core_area_um2=4.852e+06 wire_length_um=7.6264e+06
    ir: 0.060 % on VDD, 0.056 % on VSS; coverage 98.19 % of lines, 95.84 % of branches;
    clocks: skew 0.292 ns, port registers 0.084 ns about their mean, clock pin slew 118.9 ps

The reconfig case changed while this run was going (commit 82a5e6d), so some mutant runs read the old case
and some the new one; its mutant figure is therefore not final. The signoff-4 run (commit 8c708f0 and the
rows of 27d1ad5, before the touch-up stage) had the same slack and left two slow pins on one net::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst gen_lane[2].u_lane.rebuffer14225/A 0.5741 ns
    SIGNOFF OPEN baobab_rake (not signed off): 26 passed; open: mutants, electrical, goals

The project's own figures on this layout (make backend-checks)::

    timing func slow: setup 0.373 ns, tns 0.000 ns, hold 0.374 ns, hold tns 0.000 ns
    timing func fast: setup 3.705 ns, tns 0.000 ns, hold 0.092 ns, hold tns 0.000 ns
    timing scan_shift slow: setup 2.626 ns, tns 0.000 ns, hold 0.374 ns, hold tns 0.000 ns
    timing scan_shift fast: setup 6.331 ns, tns 0.000 ns, hold 0.092 ns, hold tns 0.000 ns
    clock trunk: 99.98 % of the wire on Metal4 and Metal5 at double width (20.0 um elsewhere), limit 100 %
    core skew 0.277 ns over 12254 sinks (slow), 0.174 ns (fast), limit 0.6
    sram gen_lane[2].u_cbuf.u_macro: 64 capture registers within 0.119 ns of its clock pin, limit 0.15
      (the worst of the eight SRAMs at the slow corner; 0.042 ns at most at the fast corner)
    port registers: 117 within 0.101 ns of their mean 1.708 ns (slow), 0.035 ns (fast), limit 0.2
    start: core 2696.64 x 1799.28 um (1.4987:1), utilization 52.9 %; routed: utilization 58.6 %
    power: standard cells 5.287 mW idle, 129.265 mW under full load, ratio 4.1 %, limit 15 %
    RESET X PASS: sym_valid, hreadyout and hresp known in all 400 samples from the end of the minimum reset
    SCAN SHIFT PASS

Everything but the trunk share passes; the 20 um of trunk wire off Metal4 and Metal5 are pin stubs.
