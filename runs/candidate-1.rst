candidate-1: the first release build of release 2.0, from a fresh clone
=====================================================================

Commit edf8663 was cloned into an empty folder with an empty build folder, and ``make signoff`` built
synthesis, the layout to GDS, the project's own checks, the reports and the whole sign-off (23:37 to 00:53 UTC).
Its final DEF equals the development build's of the same commit (sha256 6b16aaef). The hand-off views were
built from a copy of this layout with ``make handoff`` and checked with ``make handoff-check`` (both pass), and
the kit's extra DRC rules were started on its GDS.

The sign-off's lines, without the lock check's line. The lock check was not applicable, because the clone
lies outside the workspace that holds the locked files, so it compared nothing::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  placement    3 of 3 items passed, 280 s
    PASS  grid         7 of 7 items passed, 316 s
    PASS  crossings    5 of 5 items passed, 340 s
    PASS  antenna      1 of 1 items passed, 349 s
    PASS  bench        16 of 16 items passed, 487 s
    PASS  parasitics   3 of 3 items passed, 490 s
    PASS  electrical   19 of 19 items passed, 495 s
    PASS  slack        39 of 39 items passed, 498 s
    PASS  corners      12 of 12 items passed, 498 s
    PASS  coverage     3 of 3 items passed, 582 s
    PASS  macros       11 of 11 items passed, 662 s
    PASS  exceptions   3 of 3 items passed, 717 s
    PASS  constrained  19 of 19 items passed, 717 s
    FAIL  clocks       14 of 16 items passed, 717 s
            fail slew/func/typ_1p20V_25C: 161.93 ps (at most 150), spare_106_sdfrbp_1_0/CLK; 1 of 11411 pins over
            fail slew/scan_shift/typ_1p20V_25C: 161.93 ps (at most 150), spare_106_sdfrbp_1_0/CLK; 1 of 11411 pins over
    PASS  sdc          23 of 23 items passed, 717 s
    PASS  routing      6 of 6 items passed, 914 s
    PASS  power        4 of 4 items passed, 1010 s
    PASS  gatesim      24 of 24 items passed, 1024 s
    PASS  rtl          7 of 7 items passed, 1143 s
    PASS  mutants      2 of 2 items passed, 1179 s
    PASS  lvs          11 of 11 items passed, 1233 s
    PASS  ir           2 of 2 items passed, 1319 s
    PASS  drc          3 of 3 items passed, 1402 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL baobab_rake (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults

The one failure is a spare flip-flop's clock pin. The clock balance (closure-1, step c5) had moved
``spare_106_sdfrbp_1_0`` up from its own leaf to the trunk net ``clknet_5_25__f_clk_core``, which met the own
check's 0.2 ns bar for spares near port registers (0.063 ns) but left the pin at the end of a long trunk net,
161.9 ps at the typical corner against the sign-off's 150 ps. That step is replaced: the spare's own leaf buffer
now moves beside it (run so-6), and the release waits for a build with it.

The own checks of this build::

    timing func slow transition on 394919 pins: data 0.4074 ns at load_slew35454/A (limit 0.5000, margin 92.6 ps);
      clock 0.2427 ns at u_ftab_u_macro_clock_branch/A (limit 0.2500, margin 7.3 ps)
    timing func fast transition on 394919 pins: data 0.2486 ns at load_slew36900/A (limit 0.5000, margin 251.4 ps);
      clock 0.1767 ns at u_ftab_u_macro_clock_branch/A (limit 0.2500, margin 73.3 ps)
    clock trunk: 100.00 % of the wire on Metal4 and Metal5 at double width (1.3 um elsewhere), limit 100 %
    port registers: 166 within 0.065 ns of their mean 1.971 ns, limit 0.2
    spare flip-flops near port registers: 9 within 0.063 ns of the port registers' mean 1.972 ns, limit 0.2
    spares: farthest row site from a sg13g2_mux2_1: 135.1 um at (845.0, 1200.2), limit 140
    SPARES PASS
    222 switching ports meet only buffers, delay cells or inverters ... 0 meet logic []
    routed: core 2627.52 x 1742.58 um (1.5078:1), 120683 cells 1731422 um2, macros 973132 um2, utilization 59.1 %
    power: standard cells 7.362 mW idle, 114.091 mW under full load, ratio 6.5 %, limit 15 %
    RESET X PASS: sym_valid, hreadyout and hresp known in all 400 samples from the end of the minimum reset
    SCAN SHIFT PASS

Every own check passes but the trunk share (1.3 um off the rule in eight pieces, listed in ``tb/pending``).
The core skew with SRAM clock pins is 0.417 ns at slow (limit 0.6 ns), and each SRAM lies within 0.099 ns of its
capture registers (limit 0.15 ns).

Against release 1.2 (release-1.2), both from the sign-off unless named:

==========================================  ===============  ===============
figure                                      release 1.2      candidate-1
==========================================  ===============  ===============
die                                         4,949,901 um2    4,673,844 um2
standard-cell area, routed                  1,906,165 um2    1,731,422 um2
standard-cell area at synthesis (area-1)    1,394,175 um2    1,289,979 um2
cells, synthesized / placed                 92,232 / 125,832 90,393 / 120,683
scan flip-flops                             12,328           11,225
power, full load, typical                   126.6 mW         115.1 mW
standard cells full load / idle (own)       128.6 / 7.9 mW   114.1 / 7.4 mW
wire length                                 7.52 m           6.80 m
setup slack, slow corner                    +0.371 ns        +0.392 ns
hold slack, fast corner                     +0.138 ns        +0.131 ns
clock skew / port skew                      0.373 / 0.077 ns 0.391 / 0.122 ns
IR drop                                     0.053%           0.053%
==========================================  ===============  ===============

Not run on this build: ``signoff run --release``, since the sign-off failed.
