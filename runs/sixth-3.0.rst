sixth-3.0: the layout of fifth-3.0 with hold repaired after the last clock balance
===================================================================================

The RTL of commit 0bd74c8 (mend-2), laid out with the flow of commit e04a407: fifth-3.0's flow with one change
in the last touch-up pass. The synthesized netlist and every checkpoint up to the second touch-up pass are those
of fifth-3.0 (the first two passes gave DEF 4fc61db3 and 2b5a4938 again, run from fifth-3.0's ECO checkpoint in a
build folder of its own); the final DEF is edeb3d01. The whole sign-off ran on that layout from a clean checkout
of commit e04a407, with its own output folder, while the own checks, the reports and the hand-off views ran
beside it.

Cause and change
----------------

On fifth-3.0 the sign-off's worst hold was +0.102 ns at fast, from ``ant_sample[30]`` to
``u_sample_writer.sample_q[30]``, with ``sample_q[27]`` next at +0.105 ns, against +0.142 ns on the frozen RTL's
layout (second-3.0). The last pass's clock balance had put one delay buffer on exactly these two port registers,
the earliest of the group, after every hold repair of the flow. The last pass now repairs hold again after its
balance, to 0.12 ns on the layout tool's timer with the SRAM clock pins' extra 0.1 ns, as the ECO round does,
and routes the change incrementally with the rest of the pass. It put in 1,203 hold buffers; the routed design
has 131,849 cells in 1,897,920 um2 (fifth-3.0: 130,646 and 1,889,193 um2).

Sign-off
--------

The sign-off's lines (the lock check had nothing to compare, since the checkout lay outside the workspace)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  crossings    5 of 5 items passed, 521 s
    PASS  bench        16 of 16 items passed, 781 s
    PASS  grid         7 of 7 items passed, 824 s
    PASS  placement    3 of 3 items passed, 1224 s
    PASS  antenna      1 of 1 items passed, 1307 s
    PASS  electrical   19 of 19 items passed, 1568 s
    PASS  parasitics   3 of 3 items passed, 1573 s
    PASS  slack        39 of 39 items passed, 1574 s
    PASS  corners      12 of 12 items passed, 1575 s
    PASS  lvs          11 of 11 items passed, 2042 s
    PASS  coverage     3 of 3 items passed, 2232 s
    PASS  exceptions   3 of 3 items passed, 2280 s
    PASS  constrained  19 of 19 items passed, 2280 s
    PASS  clocks       16 of 16 items passed, 2280 s
    PASS  sdc          23 of 23 items passed, 2281 s
    PASS  power        4 of 4 items passed, 2344 s
    PASS  macros       11 of 11 items passed, 2579 s
    PASS  rtl          7 of 7 items passed, 2636 s
    PASS  drc          3 of 3 items passed, 2838 s
    PASS  routing      6 of 6 items passed, 2973 s
    PASS  gatesim      24 of 24 items passed, 3106 s
    PASS  ir           2 of 2 items passed, 3285 s
    PASS  mutants      2 of 2 items passed, 3565 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       8 of 17 items passed, 0 s
    SIGNOFF OPEN baobab_rake (not signed off): 27 passed; open: goals, record; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.434 ns and hold +0.148 ns at the worst corner (fifth-3.0: +0.434 ns and +0.102 ns), no pin over the
0.5 ns transition limit, clock skew 0.447 ns, port skew 0.307 ns, IR drop 0.12%, 126.7 mW at full load, 131,849
placed cells in 1,897,920 um2. The goals and the record stay open under their rows, as on every four-lane
layout. The RTL is fifth-3.0's, and so is the mutant check's reading: 90.0% over all modules and 85.0% in
control logic with every bench, and 80.0% and 85.0% by the design's own bench alone, survivors 5, 23 and 26
(all) and 93, 102 and 107 (control). Coverage reads 98.5% of lines and 97.2% of branches with every bench,
98.3% and 96.8% by the own bench alone.

The kit's extra DRC rules (``--only drc -D decks=extra``, own output folder) were not run to their end on this
layout. A first run, started beside the others at 07:16 UTC, was taken for stopped while it still ran (its log
had no verdict yet), and its output folder was removed under it; it was then ended. A second, started at 08:04
UTC on the same core as the first, had not ended when this record was written. They passed on fifth-3.0,
whose layout differs from this one by the last pass's 1,203 hold buffers and their wires.

Own checks
----------

``make -k backend-checks reports layout-picture`` on the layout, in the layout's build folder::

    timing func slow transition: data 0.3968 ns at rebuffer6634/A (limit 0.5); clock 0.2316 ns at
      clkbuf_3_2__f__001287_/A (limit 0.25); setup +0.434 ns, hold +0.407 ns
    timing func fast: data 0.2698 ns; clock 0.1307 ns; setup +3.721 ns, hold +0.138 ns
    timing scan_shift slow: setup +1.973 ns; fast: setup +6.222 ns, hold +0.138 ns
    clock trunk: 100.00 % of the wire on Metal4 and Metal5 at double width (2.4 um elsewhere), limit 100 %
    core skew 0.480 ns at slow (limit 0.6)
    sram: every SRAM's 64 capture registers within 0.124 ns of its clock pin (gen_lane[0].u_cbuf), limit 0.15
    port registers: 167 within 0.180 ns of their mean 1.947 ns (slow), 0.107 ns (fast), limit 0.2
    spare flip-flops near port registers: 12 within 0.180 ns (slow), 0.107 ns (fast), limit 0.2
    routed: core 2763.84 x 1833.30 um, 131849 cells 1897920 um2, utilization 59.6 %
    power: standard cells 9.126 mW idle, 125.214 mW under full load, ratio 7.3 %, limit 15 %
    RESET X PASS; SCAN SHIFT PASS
    spares: farthest row site from each kind 126.7 to 140.5 um, limit 140; FAIL: a row site at (845.0, 742.8) um
      is 140.5 um from the nearest sg13g2_buf_8

The trunk and spare checks fail as on fifth-3.0, with the same figures (rows ``clock_trunk`` and
``spare_reach``): the pass changed neither the trunk nor the spares.

The deliverable reports (``build/reports``) were written: the timing report from commit e04a407 on this DEF,
the reset report with its 14 groups met, and the clock-trunk, power-ratio and spare-cell reports with the
figures above.

Hand-off views
--------------

``make handoff handoff-check`` with ``HANDOFF_LAYOUT`` on this layout, from a clean checkout of commit e04a407
(manifest: 20 files at e04a4073e158, clean checkout)::

    lef: ok   size 2784 x 1855.98 um is the die
    lef: ok   227 pins, the DEF's 227
    gds: top cell baobab_rake, 352 cells below it, bounding box 0 0 2784 1855.98 um
    supply netlist: 131858 instances, supply pins on VDD 131867, VSS 131858, 0 open
    netlist: ok   func fast: setup 3.737 ns (flow 3.737), tns 0.000 ns (flow 0.000), hold 0.148 ns (flow 0.148), ...
    read-back: PASS
    func.slow: 874 arcs compared, largest difference 0.0039 ns
    scan_shift.slow: 878 arcs compared, largest difference 0.0038 ns
    (typical 0.0026 ns and fast 0.0017 ns in both modes)
    views against sta: PASS

The black box of each view agrees with the netlist within 3.6 ps on every compared port group; the two resets are
shown and not compared, as on every build.

Figures against the frozen RTL's layout and fifth-3.0
-----------------------------------------------------

::

    ================================================  ==================  ==================  ==================
    figure                                            second-3.0          fifth-3.0           sixth-3.0
    ================================================  ==================  ==================  ==================
    whole sign-off                                    FAIL, 26 passed     OPEN, 27 passed     OPEN, 27 passed
    setup, func, slow corner                          +0.395 ns           +0.434 ns           +0.434 ns
    hold, worst                                       +0.142 ns           +0.102 ns           +0.148 ns
    pins over 0.5 ns at slow, worst                   18, 0.928 ns        0, 0.398 ns         0, 0.397 ns
    trunk wire off the rule (own check)               243.1 um (99.82%)   2.4 um (100.00%)    2.4 um (100.00%)
    an SRAM's capture registers about its clock pin   (0.138 ns on        0.125 ns            0.124 ns
                                                      first-3.0)
    port registers about their mean (own, slow)       0.109 ns            0.180 ns            0.180 ns
    clock skew, sign-off                              0.291 ns            0.446 ns            0.447 ns
    port skew, sign-off                               0.092 ns            0.307 ns            0.307 ns
    IR drop                                           0.09 %              0.12 %              0.12 %
    power, full load                                  125.9 mW            126.6 mW            126.7 mW
    placed cells, standard-cell area                  129,966, 1,880,976  130,646, 1,889,193  131,849, 1,897,920
    hand-off views against the independent timer      passed (third-3.0,  3.9 ps (views-6)    3.9 ps
                                                      8.4 ps)
    mutants by the own bench, all / control           83.3 %, 85.0 %      80.0 %, 85.0 %      80.0 %, 85.0 %
    ================================================  ==================  ==================  ==================

Hold is back above second-3.0's figure. The port registers' spread, the port skew and the clock skew stay where
fifth-3.0 left them, and behind second-3.0's, since the last pass's clock balance makes the same moves as on
fifth-3.0; the ways tried to win them back are in balance-1. The mutant figure
of the own bench comes from the mended RTL's draw, and only the locked bench's renewal can raise it.
