fourth-3.0: the mended RTL on the flow of commit 55625cd
========================================================

After third-3.0 the flow gave ``ft_rst_n`` its own reset tree and let the touch-up repair setup on the extracted
wires (commit 55625cd). The layout was run again from detailed placement in a clone of that commit, with the
synthesis and the stages up to scan stitching of third-3.0, whose inputs were unchanged (``make signoff
BACKEND_CPUS=0-3``, 18:05 to 19:19 UTC for the layout). The whole sign-off ran on that build from a checkout of
commit b9a9729, whose later commits change documents and tools' notes only, with its own output folder (19:25 to
19:58 UTC, with the own checks and the hand-off views running beside it). Final DEF sha256 1c8ef72c.

The sign-off's lines (the lock check had nothing to compare, since the checkout lay outside the workspace)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  structure    7 of 7 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  grid         7 of 7 items passed, 259 s
    PASS  antenna      1 of 1 items passed, 276 s
    PASS  placement    3 of 3 items passed, 388 s
    PASS  bench        16 of 16 items passed, 496 s
    PASS  macros       11 of 11 items passed, 614 s
    PASS  parasitics   3 of 3 items passed, 649 s
    OPEN  electrical   13 of 19 items passed, 659 s
            fail slew/func/slow_1p08V_125C: 107 pins over; worst load_slew46323/A 1.53 ns (at most 0.5)
    PASS  crossings    5 of 5 items passed, 675 s
    FAIL  slack        38 of 39 items passed, 675 s
            fail setup/func/slow_1p08V_125C: -0.25767 ns (at least 0), u_accumulator.job_lane[3]$_DFFE_PP_/Q to
            u_accumulator.operand_dch[25]$_DFFE_PP_/D; 2 of 25077 endpoints miss, by 0.3011 ns in all
    PASS  corners      12 of 12 items passed, 676 s
    PASS  constrained  19 of 19 items passed, 1072 s
    PASS  clocks       16 of 16 items passed, 1072 s
    PASS  exceptions   3 of 3 items passed, 1072 s
    PASS  sdc          23 of 23 items passed, 1072 s
    PASS  coverage     3 of 3 items passed, 1126 s
    PASS  gatesim      24 of 24 items passed, 1231 s
    PASS  power        4 of 4 items passed, 1281 s
    PASS  routing      6 of 6 items passed, 1286 s
    PASS  rtl          7 of 7 items passed, 1510 s
    PASS  mutants      2 of 2 items passed, 1571 s
    PASS  lvs          11 of 11 items passed, 1613 s
    PASS  drc          3 of 3 items passed, 1655 s
    PASS  ir           2 of 2 items passed, 1700 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       7 of 17 items passed, 0 s
    SIGNOFF FAIL baobab_rake (not signed off): 25 passed; failed: slack; open: electrical, goals, record; not applicable: lock, frozen, rebuilt, levels, faults

Stage reports
-------------

=========================================  ====================  ====================
worst setup slack, layout tool's timer     third-3.0             fourth-3.0
=========================================  ====================  ====================
after the clock tree                       +0.707 ns             +0.623 ns
after repair at global route               +0.476 ns             +0.017 ns
ECO round's input (extracted)              +0.381 ns             +0.149 ns
touch-up's input, after the ECO round      -0.390 ns             +0.009 ns
second touch-up pass's input               -0.239 ns             +0.029 ns
final, sign-off at slow                    -0.352 ns             -0.258 ns
=========================================  ====================  ====================

The reset tree removed the 40-buffer chain: ``rst_core_n_1`` now has 17 loads under four ``sg13g2_buf_8``
leaves, a root and seven repeaters. The ECO round still reroutes about 1,560 nets round the congested band
(overflow 12,759 left to the incremental router), but its output kept positive setup here. Setup was positive at
the input of each touch-up pass, so the new setup repair found nothing to do, and the second pass's own routing
(149 drivers over 0.4 ns at its input, 94 resizes and 115 repeaters, 710 nets rerouted in the same band) took the last 0.29 ns. The two
failing endpoints are the accumulator's lane-3 result operands (``u_accumulator.job_lane[3]`` to
``operand_dch[25]``). The touch-up judges slew on the wires before its own rerouting and nothing judges them
after it, so the sign-off reads 107 pins over 0.5 ns at slow, most of them inputs of the touch-up's repeaters and
resized drivers in that band. Closure needs a last repair on the final routing that changes few wires, or room in
the band, and was not reached in this session.

Own checks
----------

::

    timing func slow transition: data 1.5302 ns at load_slew46323/A (limit 0.5); clock 0.2452 ns at
      clkbuf_4_4_0_clk_core/A (limit 0.25); setup -0.258 ns, hold +0.362 ns
    timing func fast: data 0.9613 ns; clock 0.1618 ns; setup +3.725 ns, hold +0.142 ns
    clock trunk: 99.23 % of the wire on Metal4 and Metal5 at double width (1073.2 um elsewhere), limit 100 %
    core skew 0.468 ns at slow, 0.205 ns at fast (limit 0.6)
    sram gen_lane[2].u_cbuf.u_macro: 64 capture registers within 0.177 ns of its clock pin, limit 0.15
    (the other eight SRAMs within 0.099 ns)
    port registers: 167 within 0.099 ns of their mean 2.119 ns (slow), 0.038 ns (fast), limit 0.2
    spare flip-flops near port registers: 11 within 0.125 ns (slow), 0.081 ns (fast), limit 0.2
    routed: core 2763.84 x 1833.30 um, 131808 cells 1898980 um2, utilization 59.6 %
    power: standard cells 8.931 mW idle, 125.143 mW under full load, ratio 7.1 %, limit 15 %
    RESET X PASS; SCAN SHIFT PASS; SPARES PASS (farthest row site 126.6 to 137.5 um); routed floorplan check 0 failed

The sign-off's figures beside third-3.0's::

    =========================================  ====================  ====================
    figure                                     third-3.0             fourth-3.0
    =========================================  ====================  ====================
    setup, slow corner, func                   -0.352 ns             -0.258 ns
    hold, worst                                +0.145 ns             +0.142 ns
    pins over 0.5 ns at slow, worst            74, 1.447 ns          107, 1.530 ns
    clock skew, sign-off                       0.362 ns              0.433 ns
    port skew, sign-off                        0.114 ns              0.109 ns
    clock pin slew at typical, sign-off        129.5 ps              127.3 ps
    IR drop                                    0.09 %                0.07 %
    power, full load                           126.5 mW              126.6 mW
    placed cells, standard-cell area           131,449, 1,896,955    131,808, 1,898,980
    coverage, lines and branches (own bench)   98.4 %, 96.9 %        98.4 %, 96.9 %
    mutants, all and control (own bench)       80.0 %, 85.0 %        80.0 %, 85.0 %
    =========================================  ====================  ====================

The hand-off views were built from this layout (``make handoff handoff-check`` with ``HANDOFF_LAYOUT`` on a copy
of its final files, 19:25 to 19:47 UTC). Every view read back by its consumer, and the check of the views against
an independent timer failed on 12 arcs, the hold arcs of ``hsize[0]`` to ``hsize[2]`` at typical and fast in both
modes, for example ``func.fast: hsize[2] hold rise against hclk: view -0.2270, sta -0.2415`` (14.5 ps against a
tolerance of 10 ps). The same check passed on the views of third-3.0's layout (8.4 ps at most).

Not run on this layout: the kit's extra DRC rules, and the clock-pin limit retry, which third-3.0 holds.

With the pending list of commit 4b3ea2b, which adds the slack item, ``--only slack,electrical,goals,record`` (own
output folder, 20:02 to 20:05 UTC) gives::

    OPEN  electrical   13 of 19 items passed, 177 s
    OPEN  slack        38 of 39 items passed, 177 s
    ERROR goals        0 of 2 items passed, 0 s
    OPEN  record       3 of 4 items passed, 0 s

The goals need the figures of the bench and placement checks, which that run left out; their row is unchanged
since second-3.0, where ``--only placement,bench,goals`` read OPEN. The whole sign-off was not repeated with the
new list.
