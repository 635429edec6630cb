release-1.1: the release run
============================

Release 1.1 was built from commit 1daa5fa on a fresh clone with an empty build folder, at the flow's fixed
thread count of four, with nothing else running on the cores the flow is pinned to::

    make signoff                      20:40:29 to 22:03:37 UTC, 83 min 8 s, its sign-off from 21:36
    make handoff                      20:47:59 to 20:52:04 UTC, 4 min 5 s, from an empty hand-off folder
    signoff run ... --release         20:52:04 to 21:32:13 UTC, 40 min 9 s
    make handoff-check                20:52 to 21:02 UTC, 9 min 38 s

``make signoff`` built synthesis, the layout to GDS and the sign-off's power sources, ran the project's own
checks and the deliverable reports, and then the whole sign-off. To fit the session, ``make handoff`` and the
``--release`` run (with its own output folder, on the same build) did not wait for it: they started as soon as
the layout and its GDS were written, on other cores, while ``make signoff`` ran the own checks and reports.
The ``--release`` run therefore ended before the whole sign-off of ``make signoff`` began; both judge the
same build at the same commit. ``make handoff-check`` ran beside the ``--release`` run. The final DEF has
sha256 cf6007f3, the same file as the one built in the project's checkout at that commit, from which the
routed picture was drawn.

A first release build at commit 946f8cf was stopped after its whole sign-off, which failed two checks:
``electrical`` (one pin at 0.558 ns against 0.5 ns at slow, on a net whose driver the touch-up round had
grown by one size only) and ``record`` (the wiring 3.7 % shorter than runs/signoff.csv recorded). Its
``make handoff`` also stopped, because some clock-to-output tables of the timing model had a load point
fewer than the others. Commits ba6df7a, 127c86f and 1daa5fa fix the three, the last by recording the new
layout's figures with ``--record`` on the placement, electrical, slack, routing and power checks.


Sign-off
--------

The whole sign-off of ``make signoff``::

    signoff 1.6d: baobab_rake (block, ihp-sg13g2); logs in /var/cache/rel12/build/signoff/baobab_rake
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (nothing to compare in a clone outside the project's workspace; see below)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  placement    3 of 3 items passed, 56 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  grid         7 of 7 items passed, 360 s
    PASS  bench        16 of 16 items passed, 372 s
    PASS  crossings    5 of 5 items passed, 389 s
    PASS  parasitics   3 of 3 items passed, 529 s
    PASS  electrical   19 of 19 items passed, 529 s
    PASS  slack        39 of 39 items passed, 562 s
    PASS  corners      12 of 12 items passed, 566 s
    PASS  coverage     3 of 3 items passed, 702 s
    PASS  macros       11 of 11 items passed, 831 s
    PASS  exceptions   3 of 3 items passed, 900 s
    PASS  constrained  19 of 19 items passed, 900 s
    PASS  clocks       16 of 16 items passed, 900 s
    PASS  sdc          23 of 23 items passed, 901 s
    PASS  routing      6 of 6 items passed, 964 s
    PASS  power        4 of 4 items passed, 1025 s
    PASS  gatesim      24 of 24 items passed, 1077 s
    PASS  mutants      2 of 2 items passed, 1253 s
    PASS  lvs          11 of 11 items passed, 1344 s
    PASS  rtl          7 of 7 items passed, 1409 s
    PASS  ir           2 of 2 items passed, 1438 s
    PASS  drc          3 of 3 items passed, 1530 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS baobab_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its notes are those of the ``--release`` run below, but for the coverage and mutant notes, which a whole
run gives for the benches together. ``make signoff`` then ended with an error, because the own checks below
are open::

    make: *** [mk/signoff.mk:9: signoff] Error 1

The ``--release`` run::

    signoff 1.6d: baobab_rake (block, ihp-sg13g2); logs in /var/cache/rel12/release-run
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (nothing to compare in a clone outside the project's workspace; see below)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 71 s
            note: unread inputs that are listed: 1
    PASS  equiv        6 of 6 items passed, 145 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  placement    3 of 3 items passed, 357 s
    PASS  bench        16 of 16 items passed, 358 s
    PASS  crossings    5 of 5 items passed, 400 s
            note: mode scan_shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         7 of 7 items passed, 415 s
    PASS  antenna      1 of 1 items passed, 457 s
    PASS  parasitics   3 of 3 items passed, 998 s
    PASS  electrical   19 of 19 items passed, 998 s
    PASS  slack        39 of 39 items passed, 999 s
    PASS  corners      12 of 12 items passed, 1000 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  power        4 of 4 items passed, 1066 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  coverage     3 of 3 items passed, 1234 s
    PASS  exceptions   3 of 3 items passed, 1431 s
    PASS  clocks       16 of 16 items passed, 1431 s
    PASS  constrained  19 of 19 items passed, 1431 s
            note: timed by set_max_delay alone, with no port budget: hresetn, rst_core_n
    PASS  sdc          23 of 23 items passed, 1432 s
    PASS  routing      6 of 6 items passed, 1664 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          7 of 7 items passed, 1774 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 507 of 39335 compare points rest on 20000 random cycles (u_combiner.product1[10], u_combiner.product1[11], u_combiner.product1[12] and 504 more)
    PASS  ir           2 of 2 items passed, 2006 s
            note: static, with ideal supplies: VDD at the 636 points of power.sources; VSS at the 648 points of power.sources
    PASS  lvs          11 of 11 items passed, 2030 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 2108 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  macros       11 of 11 items passed, 2115 s
    PASS  gatesim      24 of 24 items passed, 2128 s
    PASS  mutants      2 of 2 items passed, 2389 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS baobab_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's workspace; its line in the listings
above is given in words, since its own text names a folder outside the repository. Run from the project's own
checkout (at commit 4b71040, whose locked and configuration files equal the release commit's),
``signoff run signoff/baobab_rake.toml --only lock`` gave ``PASS lock 2 of 2
items passed``.


Own checks
----------

``make signoff`` ended with an error, because two of the project's own checks miss their targets, both in
``signoff/pending``::

    clock trunk: 99.99 % of the wire on Metal4 and Metal5 at double width (13.7 um elsewhere), limit 100 %
    make[1]: *** [mk/backend.mk:72: clock-trunk] Error 1
    port registers: 166 within 0.216 ns of their mean 1.839 ns, limit 0.2
    FAIL: 1 clock skew limits missed at slow
    make[1]: *** [mk/backend.mk:76: clock-skew] Error 1

Every other own check passed::

    timing func slow: setup 0.313 ns, tns 0.000 ns, hold 0.344 ns, hold tns 0.000 ns
    timing func fast: setup 3.933 ns, tns 0.000 ns, hold 0.129 ns, hold tns 0.000 ns
    timing scan_shift slow: setup 2.988 ns, tns 0.000 ns, hold 0.344 ns, hold tns 0.000 ns
    timing scan_shift fast: setup 6.606 ns, tns 0.000 ns, hold 0.129 ns, hold tns 0.000 ns
    core skew 0.346 ns over 12254 sinks, ... limit 0.6                   (slow; 0.153 ns at fast)
    sram gen_lane[1].u_cbuf.u_macro: 64 capture registers within 0.144 ns of its clock pin, limit 0.15
                                                                         (the widest; 0.027 ns at fast at most)
    port registers: 166 within 0.049 ns of their mean 0.804 ns, limit 0.2      (fast)
    routed: core 2696.64 x 1799.28 um (1.4987:1), 123259 cells 1867281 um2, macros 973132 um2, utilization 58.5 %
    power: standard cells 5.304 mW idle, 125.942 mW under full load, ratio 4.2 %, limit 15 %
    RESET X PASS: sym_valid, hreadyout and hresp known in all 400 samples from the end of the minimum reset
    SCAN SHIFT PASS

The late port registers are the eight sample-writer registers on ``clkbuf_leaf_52_clk_core``, which arrive at
2.05 ns. The ECO round's balance made that leaf buffer ``sg13g2_buf_4`` (0.228 to 0.212 ns on the layout
before the last touch-up change; 0.216 ns on this one).


Deliverable reports
-------------------

``make reports`` wrote build/reports/timing.rpt, reset_timing.rpt, clock_trunk.rpt and power_ratio.rpt, each
with the commit, the DEF's digest and what it read::

    mode        corner setup wns setup tns  count  hold wns  hold tns  count
    func        slow       0.313     0.000      0     0.344     0.000      0  met
    func        fast       3.933     0.000      0     0.129     0.000      0  met
    scan_shift  slow       2.988     0.000      0     0.344     0.000      0  met
    scan_shift  fast       6.606     0.000      0     0.129     0.000      0  met

    clock trunk: 386 nets above the leaf level, 125476.8 um of wire and 4.8 um of via landings
    clock trunk: 99.99 % of the wire on Metal4 and Metal5 at double width (13.7 um elsewhere), limit 100 %

    power: standard cells 5.304 mW idle, 125.942 mW under full load, ratio 4.2 %
    ratio 4.2 %, limit 15 %: met

The reset report, with release 1.0's figures from reset-1 (its before column) beside it, in ns:

==========  ======  ==========  ======================  ===================  ==================
mode        corner  reset       from                    recovery 1.0 / 1.1   removal 1.0 / 1.1
==========  ======  ==========  ======================  ===================  ==================
func        slow    rst_core_n  ``u_rst_core.stage2_q``  0.431 / 5.808        1.916 / 1.309
func        slow    rst_core_n  port                     7.926 / 8.103        - / -
func        slow    hresetn     ``u_rst_bus.stage2_q``   18.279 / 18.349      0.912 / 0.998
func        slow    hresetn     port                     7.288 / 7.800        - / -
func        fast    rst_core_n  ``u_rst_core.stage2_q``  5.526 / 7.321        0.732 / 0.610
func        fast    rst_core_n  port                     8.398 / 8.464        - / -
func        fast    hresetn     ``u_rst_bus.stage2_q``   19.193 / 19.175      0.333 / 0.401
func        fast    hresetn     port                     8.161 / 8.343        - / -
scan_shift  slow    rst_core_n  port                     0.680 / 6.359        - / -
scan_shift  slow    hresetn     port                     6.468 / 7.072        - / -
scan_shift  fast    rst_core_n  port                     5.759 / 7.683        - / -
scan_shift  fast    hresetn     port                     7.862 / 8.035        - / -
==========  ======  ==========  ======================  ===================  ==================

A reset leaving its port has no removal check, because the constraints bound it with a maximum delay only.


Worst setup paths
-----------------

The five worst func slow setup paths of the release layout, by the timing script and ``report_checks
-path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack`` as in paths-2, in ns:

=====  ======================================  ======================================  =====
#      start                                   end                                     slack
=====  ======================================  ======================================  =====
1      ``u_power_iter.operand_cd[4]``          ``u_power_iter.v_re[1][30]``            0.313
2      ``u_power_iter.operand_c[5]``           ``u_power_iter.v_re[0][25]``            0.363
3      ``u_power_iter.operand_cd[4]``          ``u_power_iter.v_re[1][26]``            0.401
4      ``u_covariance.phase[0]``               ``u_covariance.magnitude[11]``          0.403
5      ``u_power_iter.operand_c[0]``           ``u_power_iter.v_re[0][30]``            0.409
=====  ======================================  ======================================  =====

The capture to ``magnitude`` paths of paths-2 now have 0.775 ns at worst (0.179 ns in release 1.0). The worst
path is the power iteration's complex multiply, as paths-3 found: 37 cells of logic and repair buffers
after 0.454 ns of clock-to-output, and no long wire. Both registers hang on the gated ``u_cg_pi`` tree, whose
branches part below ``clkbuf_2_2_0__001062_``; the launch clock arrives at 1.963 ns and the capture clock at
1.647 ns, 0.316 ns earlier, of which the reconvergence credit gives back 0.169 ns.


Hand-off views
--------------

``make handoff`` wrote build/handoff (20 files, MANIFEST at commit 1daa5fa) and read every view back in the
program that consumes it. Its READBACK ends ``read-back: PASS``, with 170 items marked ok and none failed:
the LEF's outline, pins by edge (the clock pins now on Metal4) and obstructions; the GDS in KLayout (351
cells below the top, nothing on TopMetal2); each SDC; the supply netlist (0 open supply pins); and in each
mode and corner the netlist with the hand-off SPEF and SDC against the routed database, and the LEF and
Liberty black box against the netlist::

    netlist: ok   func slow: setup 0.311 ns (flow 0.311), tns 0.000 ns (flow 0.000), hold 0.343 ns (flow 0.343), ...
    netlist: ok   func fast: setup 3.932 ns (flow 3.932), tns 0.000 ns (flow 0.000), hold 0.129 ns (flow 0.129), ...
    netlist: ok   scan_shift slow: setup 2.989 ns (flow 2.989), ... hold 0.343 ns (flow 0.343), ...
    read-back: PASS

The black box and the netlist agree on every port group within 4.0 ps in every mode and corner. Each hand-off
SPEF equals the sign-off's parasitics of the same corner (build/signoff/baobab_rake/parasitics) line for line
but for the date, by ``diff`` at slow and fast; the typical one also differs in writing its unit as ``1.0 PF``
against ``1 PF``, as views-2 found.

``make handoff-check`` then repeated the views-1 comparison on the hand-off files alone (netlist, SPEF and SDC
of each mode and corner, the kit's Liberty) in standalone sta with the derates, 874 arcs in each func view and
878 in each scan_shift view, and ended ``views against sta: PASS``. The worst difference of any arc at any pin
is 8 ps, the AHB hold arc at slow, on the pessimistic side; every other group is within 4 ps. func at slow,
view against sta in ns::

    ant_* (in)      setup                clk_core        -0.283  -0.282  -0.001      -0.001 to -0.000
    AHB (in)        hold                 hclk            -0.070  -0.078  +0.008      -0.000 to +0.008
    sym_* (out)     clock-to-output max  clk_core        4.194   4.194   +0.000      -0.004 to +0.001
    AHB (out)       clock-to-output max  hclk            2.530   2.530   +0.000      -0.001 to +0.001
    scan_out (out)  clock-to-output max  clk_core, hclk  3.591   3.593   -0.001      -0.002 to +0.001

The slow view's ``sym_*`` clock-to-output max, 0.41 ns early in release 1.0's views, now equals the derated
timing. The full tables are in build/flow/handoff/check/views.txt of the release build.


Before and after
----------------

From the sign-off reports of the two release runs (release 1.0's whole run, release 1.1's ``--release`` run)
and the project's own checks:

==================================================  ==================  ==================
figure                                              release 1.0         release 1.1
==================================================  ==================  ==================
sign-off verdict                                    PASS (29)           PASS (29), and PASS (29) with --release
setup slack, func slow                              0.179 ns            0.313 ns
setup slack, scan_shift slow                        0.680 ns            2.990 ns
hold slack, fast                                    0.107 ns            0.129 ns
core reset recovery, func slow (own)                0.431 ns            5.808 ns
core reset removal, func fast (own)                 0.732 ns            0.610 ns
capture to magnitude, func slow (own)               0.179 ns            0.775 ns
core clock skew (sign-off)                          0.323 ns            0.321 ns
port registers about their mean (sign-off / own)    0.103 / 0.112 ns    0.128 / 0.216 ns
clock insertion, clk_core / hclk (sign-off)         2.08 / 0.65 ns      1.78 / 0.54 ns
clock pin slew, typical                             112.8 ps            113.1 ps
off-rule trunk wire (own)                           71.7 um, 99.94 %    13.7 um, 99.99 %
power, full load, typical                           126.0 mW            124.0 mW
idle to full ratio (own)                            4.3 %               4.2 %
IR drop, VDD / VSS                                  0.070 / 0.056 %     0.062 / 0.083 %
routed cells, cell area                             124,724, 1,875,142  123,259, 1,867,281
routed utilization                                  58.7 %              58.5 %
wire length                                         7,684 mm            7,403 mm
wire capacitance, slow                              1,441.2 pF          1,377.9 pF
coverage, lines / branches (main bench)             98.9 / 97.1 %       98.9 / 97.1 %
mutants, all / control (main bench)                 86.7 / 95 %         86.7 / 95 %
soft-symbol rate                                    1,080.1 ksps        1,080.1 ksps
hand-off views against sta with derates, worst      0.43 ns (views-1)   8 ps
==================================================  ==================  ==================

The mutant figure of release 1.0's whole run (93.3 %) counted the clock-gate watch, which a ``--release`` run
leaves out; the main bench alone gives 86.7 % on both.

Not run on this release: the kit's extra DRC rules (run on release 1.0's layout, drc-extra-2), density and
Magic's DRC rules, the stricter antenna deck, LVS of the supply netlist, and a chip-level read of the views
beyond the read-back and the independent timer.
