first-3.0: the first full pass at four lanes
============================================

The four-lane RTL was taken through every stage to GDS, the project's own checks, the reports and the whole
sign-off with ``make signoff`` in the development build. The run began at commit 4fdbc89 (04:37 UTC) and stopped
in the touch-up's first pass, where an ``sg13g2_and2_2`` with no larger size read over the target and only its
own output pin was listed, so the repeater had no loads. Commit 232f2e5 gives such a repeater every load of the
net, and ``make signoff`` resumed from that stage (04:53 to 06:28 UTC). The RTL of 232f2e5 differs from the frozen
RTL only in simulation-only code (bound-2), which leaves the synthesized netlist unchanged.

The sign-off's lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  placement    3 of 3 items passed, 62 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  crossings    5 of 5 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 186 s
    FAIL  antenna      0 of 1 items passed, 379 s
            fail nets: 5 nets break an antenna rule: net14610 on Metal4 at _094971_/B1 (ratio 240.40, at
            most 200.00), net40913 on Metal4 at _097635_/C1 (ratio 201.72, at most 200.00), ...
    PASS  parasitics   3 of 3 items passed, 471 s
    FAIL  electrical   13 of 19 items passed, 472 s
            fail slew/func/slow_1p08V_125C: 22 pins over; worst retouch_repeater_2244924/A 1.07 ns (at most
            0.5), gen_lane[3].u_lane.load_slew42099/A 1.067 ns (at most 0.5)
    PASS  slack        39 of 39 items passed, 474 s
    PASS  corners      12 of 12 items passed, 475 s
    PASS  exceptions   3 of 3 items passed, 806 s
    PASS  clocks       16 of 16 items passed, 807 s
    PASS  constrained  19 of 19 items passed, 807 s
    PASS  sdc          23 of 23 items passed, 807 s
    PASS  macros       11 of 11 items passed, 818 s
    PASS  routing      6 of 6 items passed, 920 s
    PASS  bench        16 of 16 items passed, 935 s
    PASS  coverage     3 of 3 items passed, 954 s
    PASS  power        4 of 4 items passed, 1017 s
    PASS  gatesim      24 of 24 items passed, 1160 s
    PASS  ir           2 of 2 items passed, 1374 s
    PASS  mutants      2 of 2 items passed, 1410 s
    PASS  lvs          11 of 11 items passed, 1417 s
    PASS  rtl          7 of 7 items passed, 1503 s
    PASS  drc          3 of 3 items passed, 1508 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2/max: 5.167e+06 (at most 4.674e+06)
    FAIL  record       8 of 17 items passed, 0 s
            fail bench_soft_symbol_ksps: 1440.1, recorded as 1080.1 (within 21.6)
            fail die_area_um2: 5.167e+06, recorded as 4.6738e+06 (within 9.35e+04)
    SIGNOFF FAIL baobab_rake (not signed off): 26 passed; failed: antenna, electrical, goals, record;
    not applicable: frozen, rebuilt, levels, faults

The goal and the record still hold release 2.0's die and figures, which the four-lane freeze restates. Setup
is +0.473 ns (func, slow) and +2.374 ns (scan_shift, slow), hold +0.143 ns (fast) and +0.328 ns (slow). IR drop
reads 0.09%, the main DRC rules and LVS pass, coverage is 99.2% and 97.6% and the mutant check 83.3% and 85.0%,
all by the design's own bench. Power is 125.9 mW on the full-load workload at the typical corner.

The own checks::

    timing func slow: data 1.0700 ns at retouch_repeater_2244924/A (margin -570.0 ps); clock 0.2279 ns at
      clkbuf_3_0__f_hclk/A (limit 0.2500, margin 22.1 ps); setup +0.473 ns, hold +0.328 ns
    timing func fast: data 0.8214 ns (margin -321.4 ps); clock 0.1920 ns; hold +0.143 ns
    clock trunk: 99.79 % of the wire on Metal4 and Metal5 at double width (271.1 um elsewhere), limit 100 %
    core skew 0.303 ns at slow, 0.135 ns at fast (limit 0.6); each SRAM within 0.138 ns of its capture registers
    port registers: 166 within 0.101 ns of their mean 1.960 ns (slow), 0.053 ns (fast), limit 0.2
    spare flip-flops near port registers: 10 within 0.138 ns (slow), 0.052 ns (fast) of the mean, limit 0.2
    spares: farthest row site 126.7 to 137.6 um from each kind, limit 140; SPARES PASS
    222 switching ports meet only buffers, delay cells or inverters; 0 meet logic
    routed: core 2763.84 x 1833.30 um (1.5076:1), 129927 cells 1880027 um2, utilization 59.3 %
    power: standard cells 8.681 mW idle, 124.395 mW under full load, ratio 7.0 %, limit 15 %
    RESET X PASS; SCAN SHIFT PASS (eight chains, 90 and 1,723 to 1,726 flip-flops)

The timing report, the trunk share and the routed floorplan check failed. The routed floorplan check held
the lane regions, which the clock tree stage removes, and failed on all four. That fault of the new check was
fixed in commit e67dcc3, and the fixed check passes on this layout (``0 failed``).

Cause of the misses
-------------------

The transition misses, most of the trunk's tapers and the antenna nets share one place. Global routing left 21
congested cells, all but one between x 850 and 965 um and y 655 and 1,202 um, beside the west column's east
halo between the two lane channels. The touch-up's two passes put 76 of their 78 repeaters on nets there, many of them behind
an ``sg13g2_buf_16`` that could grow no more, and the 22 pins over 0.5 ns are mostly their inputs and the lanes'
own slew buffers, near (850, 720) to (900, 1,280). The long trunk tapers, 5 to 100 um on nine nets, lie in the same
band (trunk-5).

Two groups of logic meet there. The register block's per-finger state (``u_regs``, 229 of its 599 named cells
inside the band) was pulled from its channel under the AHB pins towards the four lanes that set and clear it, and
lanes 2 and 3 send their results south past lanes 0 and 1 towards the accumulator. At three lanes the channel
of lane 2 had the north end of the column to itself. Closure will move that logic to its channel or give the band
room, and repair antennas after the last routing.

========================================  ====================  ====================
figure                                    release 2.0           first-3.0
========================================  ====================  ====================
lanes, SRAMs                              3, 8                  4, 9
die                                       4,673,844 um2         5,167,048 um2
placed cells, routed                      120,687               129,927
standard-cell area, routed                1,731,600 um2         1,880,027 um2
wire                                      6.80 m                7.69 m
setup, func slow                          +0.392 ns             +0.473 ns
hold, fast                                +0.132 ns             +0.143 ns
worst data transition, slow               0.3989 ns             1.0700 ns
trunk wire off the rule                   1.3 um                271.1 um
power, full load (sign-off)               115.1 mW              125.9 mW
idle ratio                                6.5 %                 7.0 %
IR drop                                   0.053 %               0.09 %
========================================  ====================  ====================

Not run: the kit's extra DRC rules, the hand-off views and their checks, and a clean build of the layout. The
layout was resumed from the touch-up stage after the fix, and the layout stages before it ran once.
