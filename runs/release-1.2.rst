release-1.2: the release run
============================

Release 1.2 respins the base layers with the RTL and the outline as frozen: spare cells for metal-only fixes,
the antenna port registers beside their ports, a clock balance in the touch-up round and the hand-off SDC read
in sign-off's order. It was built from commit 9489076 on a fresh clone with an empty build folder, at the
flow's fixed thread count of four::

    make signoff, first              00:44:06 to 01:53:06 UTC, layout and GDS by 00:50:37; its whole sign-off was
                                     killed by the kernel for memory at 01:53, after 23 of its checks had passed
    signoff --only drc -D decks=extra  00:50:37 to 02:04:29 UTC, 74 min, its own output folder
    signoff --only drc -D decks=magic  00:52:03 UTC, stopped by hand at 01:56, its own output folder
    make handoff                     01:53:06 to 01:56:42 UTC, 3 min 36 s
    make signoff, second             01:56:50 to 02:32:38 UTC, on the same build
    signoff run ... --release        02:32:38 to 02:51:46 UTC, 19 min, after make signoff had ended, its own output folder
    make handoff-check               02:32:38 to 02:41:35 UTC, beside the --release run

The first ``make signoff`` built synthesis, the layout to GDS and the sign-off's power sources, ran the own
checks and the reports, and began the whole sign-off. That run overlapped the DRC runs with the extra rules
and with Magic's rules on the same GDS, and the kernel stopped it for memory (``Out of memory: Killed process
(python3)``, 10.4 GB resident) while its DRC, LVS and gate-level steps were running. The Magic run and a
``--release`` run that had just started were stopped by hand, and ``make signoff`` ran again on the same build:
its layout stages were up to date, so it ran the own checks, the reports and the whole sign-off. The final DEF
has sha256 bf3938fd, the same file as the layout of the same flow built in a scratch checkout before the
release; the pictures in doc/ are drawn from the release build. CI's floorplan check counted the spare flip-flops as
scan flops on no chain at 9489076 (2 failed); commit 29b618e leaves them out, and CI passes there on a clean
clone with an empty HOME in 788 s. That check is no input of any build stage or of the sign-off.


Sign-off
--------

The whole sign-off of the second ``make signoff``::

    signoff 1.6d: baobab_rake (block, ihp-sg13g2); logs in /var/cache/rel13/build/signoff/baobab_rake
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (nothing to compare in a clone outside the project's workspace; see below)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 47 s
            note: unread inputs that are listed: 1
    PASS  equiv        6 of 6 items passed, 97 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  bench        16 of 16 items passed, 234 s
    PASS  crossings    5 of 5 items passed, 269 s
            note: mode scan_shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         7 of 7 items passed, 315 s
    PASS  antenna      1 of 1 items passed, 344 s
    PASS  placement    3 of 3 items passed, 434 s
    PASS  parasitics   3 of 3 items passed, 443 s
    PASS  electrical   19 of 19 items passed, 444 s
    PASS  slack        39 of 39 items passed, 446 s
    PASS  corners      12 of 12 items passed, 447 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  coverage     3 of 3 items passed, 448 s
            note: lines: 98.9% by the design's own bench alone, which is what binds at a release
            note: branches: 97.1% by the design's own bench alone, which is what binds at a release
    PASS  macros       11 of 11 items passed, 596 s
    PASS  exceptions   3 of 3 items passed, 596 s
    PASS  constrained  19 of 19 items passed, 597 s
            note: timed by set_max_delay alone, with no port budget: hresetn, rst_core_n
    PASS  clocks       16 of 16 items passed, 597 s
    PASS  sdc          23 of 23 items passed, 597 s
    PASS  routing      6 of 6 items passed, 798 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  power        4 of 4 items passed, 803 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  gatesim      24 of 24 items passed, 828 s
    PASS  mutants      2 of 2 items passed, 974 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 0 (all): rtl/rake_lane.v:170: gen_lane[1].u_lane.ft_req stuck at 0 in '~ft_req', in the logic of gen_lane[1].u_lane.request_done
            note: survivor 5 (all): rtl/rake_covariance.v:236: u_covariance.round_seg[2] inverted (Yosys's $dff, pin Q, bit 2 of 11)
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 92 (control): rtl/rake_lane.v:363: gen_lane[2].u_lane.slot_begin stuck at 1 as the condition of 'if (slot_begin) begin', in the logic of gen_lane[2].u_lane.pilot_bit
    PASS  rtl          7 of 7 items passed, 1071 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 507 of 39335 compare points rest on 20000 random cycles (u_combiner.product1[10], u_combiner.product1[11], u_combiner.product1[12] and 504 more)
    PASS  lvs          11 of 11 items passed, 1076 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  ir           2 of 2 items passed, 1123 s
            note: static, with ideal supplies: VDD at the 636 points of power.sources; VSS at the 648 points of power.sources
    PASS  drc          3 of 3 items passed, 1135 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS baobab_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The ``--release`` run::

    signoff 1.6d: baobab_rake (block, ihp-sg13g2); logs in /var/cache/rel13/release-run
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (nothing to compare in a clone outside the project's workspace; see below)
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 68 s
            note: unread inputs that are listed: 1
    PASS  antenna      1 of 1 items passed, 105 s
    PASS  grid         7 of 7 items passed, 169 s
    PASS  crossings    5 of 5 items passed, 180 s
            note: mode scan_shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 184 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  placement    3 of 3 items passed, 232 s
    PASS  bench        16 of 16 items passed, 246 s
    PASS  macros       11 of 11 items passed, 315 s
    PASS  coverage     3 of 3 items passed, 335 s
    PASS  parasitics   3 of 3 items passed, 346 s
    PASS  electrical   19 of 19 items passed, 347 s
    PASS  slack        39 of 39 items passed, 349 s
    PASS  corners      12 of 12 items passed, 349 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  constrained  19 of 19 items passed, 618 s
            note: timed by set_max_delay alone, with no port budget: hresetn, rst_core_n
    PASS  clocks       16 of 16 items passed, 618 s
    PASS  exceptions   3 of 3 items passed, 618 s
    PASS  sdc          23 of 23 items passed, 619 s
    PASS  power        4 of 4 items passed, 767 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  gatesim      24 of 24 items passed, 824 s
    PASS  routing      6 of 6 items passed, 965 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  mutants      2 of 2 items passed, 979 s
            note: survivor 0 (all): rtl/rake_lane.v:170: gen_lane[1].u_lane.ft_req stuck at 0 in '~ft_req', in the logic of gen_lane[1].u_lane.request_done
            note: survivor 5 (all): rtl/rake_covariance.v:236: u_covariance.round_seg[2] inverted (Yosys's $dff, pin Q, bit 2 of 11)
            note: survivor 11 (all): rtl/clock_gate.v:8: u_cg_comb.en stuck at 1 at pin GATE of u_cg_comb.u_cell
            note: survivor 17 (all): rtl/baobab_rake.v:44: u_rst_bus.scan_mode stuck at 0 in 'scan_en | scan_mode', in the logic of gen_lane[0].u_cg.test_en
            note: survivor 92 (control): rtl/rake_lane.v:363: gen_lane[2].u_lane.slot_begin stuck at 1 as the condition of 'if (slot_begin) begin', in the logic of gen_lane[2].u_lane.pilot_bit
    PASS  ir           2 of 2 items passed, 1094 s
            note: static, with ideal supplies: VDD at the 636 points of power.sources; VSS at the 648 points of power.sources
    PASS  rtl          7 of 7 items passed, 1097 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 507 of 39335 compare points rest on 20000 random cycles (u_combiner.product1[10], u_combiner.product1[11], u_combiner.product1[12] and 504 more)
    PASS  lvs          11 of 11 items passed, 1104 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1131 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS baobab_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's workspace; its line in the listings
above is given in words, since its own text names a folder outside the repository. Run from the project's own
checkout at 29b618e, whose locked and configuration files equal the release commit's,
``signoff run signoff/baobab_rake.toml --only lock`` gave ``PASS lock 2 of 2 items passed``.


Own checks
----------

``make signoff`` ended with an error, because the trunk share misses its target, which ``signoff/pending``
lists::

    clock trunk: 99.99 % of the wire on Metal4 and Metal5 at double width (20.1 um elsewhere), limit 100 %
    make[1]: *** [mk/backend.mk:72: clock-trunk] Error 1

Every other own check passed::

    timing func slow: setup 0.371 ns, tns 0.000 ns, hold 0.350 ns, hold tns 0.000 ns
    timing func fast: setup 3.741 ns, tns 0.000 ns, hold 0.138 ns, hold tns 0.000 ns
    timing scan_shift slow: setup 2.902 ns, tns 0.000 ns, hold 0.350 ns, hold tns 0.000 ns
    timing scan_shift fast: setup 6.582 ns, tns 0.000 ns, hold 0.138 ns, hold tns 0.000 ns
    core skew 0.398 ns over 12442 sinks, from spare_103_sdfrbp_1_0/CLK (1.738) to
      gen_lane[2].u_lane.capture[6]$_DFF_P_/CLK (2.136), limit 0.6          (slow; 0.247 ns at fast)
    sram gen_lane[0].u_cbuf.u_macro: 64 capture registers within 0.129 ns of its clock pin, limit 0.15
                                                                          (the widest; 0.081 ns at fast at most)
    port registers: 166 within 0.065 ns of their mean 1.908 ns, limit 0.2      (slow)
    port registers: 166 within 0.031 ns of their mean 0.790 ns, limit 0.2      (fast)
    spare flip-flops: 188 on clk_core, clock 1.738 to 2.082 ns (core sinks 1.738 to 2.136)
    spare flip-flops near port registers: 8 within 0.102 ns of the port registers' mean 1.908 ns, limit 0.2
    spare flip-flops: 1 on hclk, clock 0.693 to 0.693 ns (hclk registers 0.693 to 0.702)
    routed: core 2696.64 x 1799.28 um (1.4987:1), 125832 cells 1906165 um2, macros 973132 um2, utilization 59.3 %
    power: standard cells 7.917 mW idle, 128.596 mW under full load, ratio 6.2 %, limit 15 %
    RESET X PASS: sym_valid, hreadyout and hresp known in all 400 samples from the end of the minimum reset
    SCAN SHIFT PASS
    SPARES PASS

The spare flip-flops are sinks of the tree, so the core skew above holds them; the earliest sink of the core
domain is one of them. A spare taken into use keeps its clock pin's arrival, so the eight within the bar of a
port register would meet the port registers' 0.2 ns about their mean with 0.098 ns to spare at slow, and every
spare meets the core skew bar. ``make spares-probe``, run in the release build after ``make handoff-check``, ran the spare check on two
faulty copies of the routed database, and it failed on both::

    probe: spare_000_nand2_1_0/A left open
    FAIL: spare_000_nand2_1_0/A is not tied by a sg13g2_tielo (-, driven by -)
    probe: spare_000_xor2_1_0 removed
    FAIL: 1 planned spares missing: spare_000_xor2_1_0


Spare cells
-----------

From ``build/reports/spares.rpt``::

    spares: 2457 planned cells in 189 clusters, 2457 found, 36006.8 um2, 1.89% of the standard-cell area (1906165 um2 without fill); 2078086 row sites, 27506 more that reach into hard placement blockages left out
    spares:   189 sg13g2_a21oi_1
    spares:   189 sg13g2_buf_8
    spares:   378 sg13g2_inv_1
    spares:   189 sg13g2_mux2_1
    spares:   189 sg13g2_nand2_1
    spares:   189 sg13g2_nor2_1
    spares:   189 sg13g2_o21ai_1
    spares:   189 sg13g2_sdfrbp_1
    spares:   567 sg13g2_tielo
    spares:   189 sg13g2_xor2_1
    spares: farthest row site from a sg13g2_a21oi_1: 134.5 um at (2507.3, 1457.2), limit 140
    spares: farthest row site from a sg13g2_buf_8: 134.0 um at (845.0, 1207.7), limit 140
    spares: farthest row site from a sg13g2_inv_1: 122.3 um at (1582.3, 1203.9), limit 140
    spares: farthest row site from a sg13g2_mux2_1: 134.6 um at (845.0, 1207.7), limit 140
    spares: farthest row site from a sg13g2_nand2_1: 125.2 um at (1307.8, 746.5), limit 140
    spares: farthest row site from a sg13g2_nor2_1: 127.4 um at (2042.2, 1457.2), limit 140
    spares: farthest row site from a sg13g2_o21ai_1: 129.5 um at (2548.6, 485.7), limit 140
    spares: farthest row site from a sg13g2_sdfrbp_1: 135.8 um at (837.4, 500.9), limit 140
    spares: farthest row site from a sg13g2_tielo: 128.1 um at (845.0, 13.2), limit 140
    spares: farthest row site from a sg13g2_xor2_1: 131.7 um at (2163.1, 138.0), limit 140
    SPARES PASS

The plan placed 161 clusters on the lattice, 11 at the units' middles and 17 more beside the SRAMs, and the
stage's farthest row sample lay 123.4 um from a cluster centre before legalization. 51 trunk drivers of
branches that clock spares alone were made ``sg13g2_buf_4``.


Deliverable reports
-------------------

``make reports`` wrote build/reports/timing.rpt, reset_timing.rpt, clock_trunk.rpt, power_ratio.rpt and
spares.rpt, each with the commit, the DEF's digest and what it read::

    mode        corner setup wns setup tns  count  hold wns  hold tns  count
    func        slow       0.371     0.000      0     0.350     0.000      0  met
    func        fast       3.741     0.000      0     0.138     0.000      0  met
    scan_shift  slow       2.902     0.000      0     0.350     0.000      0  met
    scan_shift  fast       6.582     0.000      0     0.138     0.000      0  met

     # slack ns  clock      launch capture  start  cells  wires lvl   span    hop  start -> end
     1    0.371  clk_core    1.919   1.613  0.462  7.072  0.042  42    769     81  u_power_iter.phase[0]$_DFF_PP0_/Q
                                                                                   -> u_power_iter.norm2[31]$_DFF_P_/D

    mode        corner reset       from                     clock      recovery  removal  count
    func        slow   hresetn     port                     hclk          7.731        -      2  met
    func        slow   hresetn     u_rst_bus.stage2_q       hclk         18.369    1.021     43  met
    func        slow   rst_core_n  port                     clk_core      8.101        -      2  met
    func        slow   rst_core_n  u_rst_core.stage2_q      clk_core      5.455    1.394   1276  met
    func        fast   hresetn     port                     hclk          8.324        -      2  met
    func        fast   hresetn     u_rst_bus.stage2_q       hclk         19.188    0.409     43  met
    func        fast   rst_core_n  port                     clk_core      8.464        -      2  met
    func        fast   rst_core_n  u_rst_core.stage2_q      clk_core      7.183    0.594   1276  met
    scan_shift  slow   hresetn     port                     hclk          7.195        -     45  met
    scan_shift  slow   rst_core_n  port                     clk_core      6.036        -   1278  met
    scan_shift  fast   hresetn     port                     hclk          8.087        -     45  met
    scan_shift  fast   rst_core_n  port                     clk_core      7.551        -   1278  met

    clock trunk: 465 nets above the leaf level, 145955.6 um of wire and 4.6 um of via landings
    clock trunk: 99.99 % of the wire on Metal4 and Metal5 at double width (20.1 um elsewhere), limit 100 %

    power: standard cells 7.917 mW idle, 128.596 mW under full load, ratio 6.2 %
    ratio 6.2 %, limit 15 %: met

The trunk's off-rule wire by group (``checks/clock_trunk.py --pieces``, ``scripts/trunk_pieces.py --serving
spare_``)::

    group                        layer   pieces        um
    sg13g2_buf_2 X               Metal4      68     18.24
    sg13g2_slgcp_1 CLK           Metal4       3      1.05
    away from pins               Metal5       6      0.66
    sg13g2_buf_2 X               Metal5       1      0.11
    away from pins               Metal4       2      0.04
    total                                    80     20.10
    serving only spare_*                      2      0.04

The two pieces on branches that clock spares alone are 20 nm tapers on Metal4 at the north edge of the u_cov
SRAM (``clknet_6_66__f_clk_core`` and ``clknet_5_22_0_clk_core``); before their drivers were strengthened, such
branches carried 24 pieces, 5.69 um. The tree has 465 nets above the leaf level (386 on release 1.1), and more
``sg13g2_buf_2`` outputs among them, where the router leaves its tapers.


Hand-off views
--------------

``make handoff`` wrote 20 files, each listed with its digest in build/handoff/MANIFEST, and READBACK records
every view read back by its consumer: ``lef: PASS``, ``gds: PASS``, the netlists timed with the hand-off
SPEF and SDC of every mode and corner against the flow's own figures (largest difference 0.0 ps), the supply
netlist with 0 open supply pins, the black-box Liberty views against the netlist, and ``read-back: PASS``.
``make handoff-check`` compared every port arc with an independent timer::

    func.slow: 874 arcs compared, largest difference 0.0074 ns
    func.typ: 874 arcs compared, largest difference 0.0051 ns
    func.fast: 874 arcs compared, largest difference 0.0026 ns
    scan_shift.slow: 878 arcs compared, largest difference 0.0074 ns
    scan_shift.typ: 878 arcs compared, largest difference 0.0051 ns
    scan_shift.fast: 878 arcs compared, largest difference 0.0026 ns

    func, slow: 874 arcs, worst slack with the SDC as written 0.371 ns setup, 0.350 ns hold

    ==============  ===================  ==============  ======  ======  ==========  ================
    port group      arc                  clock           view    sta     difference  per pin
    ==============  ===================  ==============  ======  ======  ==========  ================
    ant_* (in)      setup                clk_core        -0.291  -0.291  -0.000      -0.001 to +0.000
    ant_* (in)      hold                 clk_core        1.154   1.153   +0.001      -0.000 to +0.001
    sym_ready (in)  setup                clk_core        1.198   1.198   -0.000      -0.000 to +0.000
    sym_ready (in)  hold                 clk_core        0.678   0.678   +0.000      +0.000 to +0.000
    AHB (in)        setup                hclk            2.457   2.456   +0.001      -0.001 to +0.002
    AHB (in)        hold                 hclk            0.046   0.039   +0.007      -0.001 to +0.007
    scan_in (in)    setup                clk_core, hclk  0.909   0.908   +0.000      -0.002 to +0.000
    scan_in (in)    hold                 clk_core, hclk  0.966   0.965   +0.001      -0.000 to +0.002
    resets (in)     setup                clk_core, hclk  0.343   0.343   +0.000      -0.001 to +0.000
    sym_* (out)     clock-to-output max  clk_core        4.086   4.086   +0.000      -0.004 to +0.002
    sym_* (out)     clock-to-output min  clk_core        2.806   2.806   -0.000      -0.003 to +0.002
    AHB (out)       clock-to-output max  hclk            2.706   2.706   -0.001      -0.001 to +0.000
    AHB (out)       clock-to-output min  hclk            1.414   1.414   -0.000      -0.001 to +0.000
    scan_out (out)  clock-to-output max  clk_core, hclk  3.809   3.811   -0.002      -0.003 to +0.001
    scan_out (out)  clock-to-output min  clk_core, hclk  1.958   1.957   +0.000      -0.002 to +0.001
    ==============  ===================  ==============  ======  ======  ==========  ================

    func, typ: 874 arcs, worst slack with the SDC as written 3.132 ns setup, 0.238 ns hold

    views against sta: PASS

The hand-off SDC now takes its port budgets' reference pin as sign-off does (views-3): at every corner the
func worst setup, worst hold and the ``sym_ready`` endpoint's setup on the hand-off files agree with the
sign-off's within 0.5 ps.


DRC
---

The kit's main and extra rules on the release GDS
(``signoff run signoff/baobab_rake.toml --only drc -D decks=extra --out ...``)::

    PASS  drc          3 of 3 items passed, 4429 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    deck: ran 862 KLayout rules; no marker

Magic's full rules (``-D decks=magic``, ``signoff/decks_magic.toml``) did not finish. On release 1.1's GDS, run
the same way from 23:21 UTC, the sign-off's own time-out ended it after 120 minutes, with Magic still reading
the flattened layout (a 1.3 GB GDS, ``Reading "flat_layout".`` the last line of its log) and its KLayout steps
passed::

    ERROR drc          2 of 3 items passed, 7582 s
            error run: magic had not finished after 120 minutes (patience = 3 triples every time-out)

On release 1.2's GDS it had reached the same step when it was stopped by hand after 62 minutes, to keep
memory for the release's sign-off runs. Magic's rules therefore stay unchecked at this size.


Before and after
----------------

=================================================  ==================  ==================
figure                                             release 1.1         release 1.2
=================================================  ==================  ==================
setup, func slow (sign-off)                        0.313 ns            0.371 ns
hold, fast (sign-off)                              0.129 ns            0.138 ns
port registers about their mean, slow (own)        0.216 ns            0.065 ns
port registers about their mean, fast (own)        0.049 ns            0.031 ns
port registers about their mean (sign-off)         0.128 ns            0.077 ns
core clock skew (sign-off)                         0.321 ns            0.373 ns
core skew with SRAM clock pins (own, slow)         0.346 ns            0.398 ns
SRAM to capture registers, widest (own, slow)      0.144 ns            0.129 ns
clock insertion, clk_core / hclk (sign-off)        1.78 / 0.54 ns      1.80 / 0.65 ns
clock pin slew, typical                            113.1 ps            107.6 ps
off-rule trunk wire (own)                          13.7 um, 99.99 %    20.1 um, 99.99 %
core reset recovery, func slow (own)               5.808 ns            5.455 ns
core reset removal, func fast (own)                0.610 ns            0.594 ns
power, full load, typical (sign-off)               124.0 mW            126.6 mW
idle to full ratio (own)                           4.2 %               6.2 %
IR drop, VDD / VSS                                 0.062 / 0.083 %     0.095 / 0.063 %
routed cells, cell area                            123,259, 1,867,281  125,832, 1,906,165
spare cells, area                                  none                2,457, 36,007 um2
routed utilization                                 58.5 %              59.3 %
wire length                                        7,403 mm            7,515 mm
typical setup, hand-off against sign-off           5.0 ps (views-3)    0.2 ps
DRC, main and extra rules                          not run             no marker
=================================================  ==================  ==================

runs/signoff.csv holds the release build's figures, recorded after the release runs with ``signoff run
signoff/baobab_rake.toml --only placement,electrical,slack,routing,power --record`` on the same build (its own
output folder): cell area 1,906,165 um2, wire 7,515 mm, power 126.6 mW, setup +0.371 ns, hold +0.138 ns. Both
release runs had compared the build's figures with those recorded at 9489076 from the scratch build of the
same flow, and passed (record, 17 of 17).

What failed or went unchecked: the first whole sign-off of ``make signoff`` (killed for memory, run again);
Magic's full DRC rules (not finished at this size); the density rules (no fill in the block); the stricter
antenna deck; no metal-only fix has been routed on this base yet.
