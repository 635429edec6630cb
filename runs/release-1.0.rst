release-1.0: the release run
============================

Release 1.0 was built from commit 5daa0b7 on a fresh clone with an empty build folder, on an otherwise busy
machine (a DRC run with the kit's extra rules shared it), at the flow's fixed thread count of four::

    make signoff     2026-12-23 09:38:06 to 10:35:51 UTC, 57 min 45 s
    make handoff     2026-12-23 11:41:56 to 11:43:05 UTC, 1 min 9 s, from an empty hand-off folder

``make signoff`` built synthesis, the layout to GDS and the sign-off's power sources, ran the project's own
checks and the deliverable reports, and then the whole sign-off. The final DEF (sha256 bc5cb577) is the same
file, byte for byte apart from its header, as rel5's built at the same commit. The sign-off's lines::

    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  placement    3 of 3 items passed, 88 s
    PASS  antenna      1 of 1 items passed, 93 s
    PASS  grid         7 of 7 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  bench        16 of 16 items passed, 248 s
    PASS  crossings    5 of 5 items passed, 266 s
    PASS  macros       11 of 11 items passed, 368 s
    PASS  parasitics   3 of 3 items passed, 401 s
    PASS  electrical   19 of 19 items passed, 402 s
    PASS  slack        39 of 39 items passed, 404 s
    PASS  corners      12 of 12 items passed, 406 s
    PASS  coverage     3 of 3 items passed, 582 s
    PASS  constrained  19 of 19 items passed, 619 s
    PASS  clocks       16 of 16 items passed, 619 s
    PASS  exceptions   3 of 3 items passed, 620 s
    PASS  sdc          23 of 23 items passed, 620 s
    PASS  routing      6 of 6 items passed, 635 s
    PASS  gatesim      24 of 24 items passed, 727 s
    PASS  power        4 of 4 items passed, 743 s
    PASS  mutants      2 of 2 items passed, 897 s
    PASS  rtl          7 of 7 items passed, 945 s
    PASS  lvs          11 of 11 items passed, 965 s
    PASS  ir           2 of 2 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1116 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS baobab_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's workspace. Run from the project's own
checkout on the same commit's files, ``signoff run ... --only lock`` gave ``PASS lock 2 of 2 items passed``.

The make target itself ended with an error, because one of the project's own checks misses its target::

    clock trunk: 99.94 % of the wire on Metal4 and Metal5 at double width (71.7 um elsewhere), limit 100 %
    make[1]: *** [mk/backend.mk:68: clock-trunk] Error 1

Every other own check passed::

    timing func slow: setup 0.179 ns, tns 0.000 ns, hold 0.367 ns, hold tns 0.000 ns
    timing func fast: setup 3.867 ns, tns 0.000 ns, hold 0.107 ns, hold tns 0.000 ns
    timing scan_shift slow: setup 0.680 ns, tns 0.000 ns, hold 0.367 ns, hold tns 0.000 ns
    timing scan_shift fast: setup 5.759 ns, tns 0.000 ns, hold 0.107 ns, hold tns 0.000 ns
    core skew 0.380 ns over 12254 sinks, ... limit 0.6                   (slow; 0.220 ns at fast)
    sram u_cov.u_macro: 64 capture registers within 0.105 ns of its clock pin, limit 0.15   (the widest)
    port registers: 116 within 0.112 ns of their mean 2.153 ns, limit 0.2            (slow; 0.038 ns at fast)
    routed: core 2696.64 x 1799.28 um (1.4987:1), 124724 cells 1875142 um2, macros 973132 um2, utilization 58.7 %
    power: standard cells 5.497 mW idle, 128.304 mW under full load, ratio 4.3 %, limit 15 %
    RESET X PASS: sym_valid, hreadyout and hresp known in all 400 samples from the end of the minimum reset
    SCAN SHIFT PASS

The own timing report and the sign-off agree: 0.179 ns of setup at the slow corner and 0.107 ns of hold at the
fast corner in both.

Deliverable reports
-------------------

``make reports`` wrote build/reports/timing.rpt, clock_trunk.rpt and power_ratio.rpt, each with the commit, the
DEF's digest and what it read::

    mode        corner setup wns setup tns  count  hold wns  hold tns  count
    func        slow       0.179     0.000      0     0.367     0.000      0  met
    func        fast       3.867     0.000      0     0.107     0.000      0  met
    scan_shift  slow       0.680     0.000      0     0.367     0.000      0  met
    scan_shift  fast       5.759     0.000      0     0.107     0.000      0  met
      set_timing_derate -early 0.9500
      set_timing_derate -cell_delay -late 1.1130
      set_timing_derate -net_delay -late 1.0500
      set_clock_uncertainty -setup 0.2600 clk_core

    clock trunk: 99.94 % of the wire on Metal4 and Metal5 at double width (71.7 um elsewhere), limit 100 %
    share 99.94 %, limit 100 %: missed

    idle activity: testbench run idle, build/flow/checks/idle.vcd
    full load activity: testbench run workload, build/flow/checks/workload.vcd
    power: standard cells 5.497 mW idle, 128.304 mW under full load, ratio 4.3 %
    ratio 4.3 %, limit 15 %: met

DRC with the kit's extra rules
------------------------------

The whole run checks the kit's main rules (590 KLayout rules, no marker). The kit's extra rules ran once on the
closing layout, on rel5's GDS streamed from the same DEF, as a run of the drc check alone
(``signoff run signoff/baobab_rake.toml --only drc -D decks=extra``, drc-extra-2)::

    PASS  drc          3 of 3 items passed, 3680 s
    deck: ran 862 KLayout rules
    Number of DRC errors for maximum rule set: 0

An earlier run of the same kind on signoff-7's layout (drc-extra-1, 4,297 s) also found no marker. Density
rules were not checked in either run, because the block carries no metal fill.

Hand-off views
--------------

The first ``make handoff`` after the sign-off stopped when the build disk filled up (``sed: couldn't write
... No space left on device`` in the extraction). Once space was freed, the hand-off folder, its work folder and
the final SPEF files were removed, and ``make handoff`` ran again from empty and passed. It wrote
build/handoff with a MANIFEST that names commit 5daa0b7 and a clean checkout:

=================================  ============================  ===========  =========
file                               view                          mode         corner
=================================  ============================  ===========  =========
baobab_rake.gds                    layout as signed off          -            -
baobab_rake.lef                    abstract                      -            -
baobab_rake.v, baobab_rake.pg.v    netlist without and with      -            -
                                   supply pins
baobab_rake.CORNER.spef            parasitics                    -            slow, typ, fast
baobab_rake.MODE.CORNER.sdc        constraints                   func,        slow, typ, fast
                                                                 scan_shift
baobab_rake.MODE.CORNER.lib        timing model                  func,        slow, typ, fast
                                                                 scan_shift
READBACK, MANIFEST                 read-back record, manifest    -            -
=================================  ============================  ===========  =========

Each view was read back by its consumer (READBACK)::

    lef: ok   size 2716.8 x 1821.96 um is the die
    lef: ok   225 signal pins as placed in the DEF
    lef: 66 signal pins on the west edge, on Metal3      (51 east on Metal3, 88 north and 20 south on Metal2)
    lef: ok   VDD is a power pin on TopMetal1 with 108 shapes
    lef: ok   obstructions clear of every pin (0 overlaps)
    lef: ok   nothing on TopMetal2
    gds: top cell baobab_rake, 351 cells below it, bounding box 0 0 2716.8 1821.96 um
    gds: 0 shapes on TopMetal2 (GDS layer 134)
    supply netlist: 124732 instances, supply pins on VDD 124740, VSS 124732, 0 open
    netlist: ok   func slow: setup 0.297 ns (flow 0.297), ... hold 0.331 ns (flow 0.331), largest difference 0.0 ps
    ports: ok   func slow ant_sample  input   64   9.166  -1.494   9.166  -1.494     0.1
    ports: ok   func slow hrdata      output  32  17.671   1.362  17.668   1.362     3.6
    read-back: PASS

The netlist, SPEF and SDC of every mode and corner time as the routed database does in the layout tool (0.0 ps
apart), and the black box of LEF and Liberty gives every port within 6 ps of the netlist, the resets apart (their
arcs count the clock insertion delay, see the integration notes, section Views). The layout tool's timer reads
0.297 ns of setup at the slow corner where the sign-off reads 0.179 ns, because its extraction gives the worst
path less capacitance (views-1); the views inherit that extraction.

CI
--

A clean clone of commit 7b0bc6c (this release's flow and bench, with later records) ran the CI script with an
empty HOME and an empty build folder beside the release run: every step passed in 759 s (12 min 39 s).

Not run or not judged
---------------------

* The kit's extra DRC rules in the whole run (run alone, above); density rules; Magic's full rules.
* The project's own trunk check misses its target (pending row clock_trunk).
* A sign-off ``--release`` run, whose bars count only the main bench for coverage and mutants (86.7% of
  mutants, above its 85%).
* No chip-level router or timer has read the hand-off views beyond the read-back; the supply netlist has not
  been through LVS.
