release-2.0: release 2.0 from a fresh clone of commit 1f79f85
==============================================================

Commit 1f79f85 was cloned into an empty folder with an empty build folder, and ``make signoff`` began at 01:02
UTC. It built synthesis and the layout to GDS (final DEF sha256 35325ffd, the same as the development build of
the commit), and the machine's disk filled at 01:23 during its own checks, which then failed on empty files.
After space was freed, the own checks were run again in the same clone with ``make -k backend-checks`` on the
built layout, and the whole sign-off ran as ``signoff run signoff/baobab_rake.toml --release`` in a folder of
its own, beside them (01:28 to 01:53 UTC). ``make signoff``'s own sign-off run and its reports were not run
again, and there was no ``make signoff`` that ran through in one piece: the release run stands for its
sign-off, which it contains. The hand-off views were built from a copy of the layout (views-5, section The
release layout).

The release run's lines, without the lock check's line. The lock check was not applicable, because the clone
lies outside the workspace that holds the locked files, so it compared nothing::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  antenna      1 of 1 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  grid         7 of 7 items passed, 272 s
    PASS  placement    3 of 3 items passed, 276 s
    PASS  crossings    5 of 5 items passed, 346 s
    PASS  macros       11 of 11 items passed, 389 s
    PASS  bench        16 of 16 items passed, 422 s
    PASS  parasitics   3 of 3 items passed, 441 s
    PASS  electrical   19 of 19 items passed, 442 s
    PASS  slack        39 of 39 items passed, 446 s
    PASS  corners      12 of 12 items passed, 448 s
    PASS  coverage     3 of 3 items passed, 667 s
    PASS  constrained  19 of 19 items passed, 711 s
    PASS  exceptions   3 of 3 items passed, 712 s
    PASS  clocks       16 of 16 items passed, 712 s
    PASS  sdc          23 of 23 items passed, 713 s
    PASS  routing      6 of 6 items passed, 753 s
    PASS  gatesim      24 of 24 items passed, 1077 s
    PASS  power        4 of 4 items passed, 1093 s
    PASS  mutants      2 of 2 items passed, 1217 s
    PASS  rtl          7 of 7 items passed, 1238 s
    PASS  ir           2 of 2 items passed, 1460 s
    PASS  lvs          11 of 11 items passed, 1494 s
    PASS  drc          3 of 3 items passed, 1500 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS baobab_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Notes of the run: the kit's extra DRC rules are not part of a release of over 10,000 cells, and density was not
checked. The RTL match rests on 20,000 random cycles for 506 of 36,026 compare points (the combiner's products).
Mutant survivors 6, 11, 17, 92 and 107 by the design's bench alone (90.0% and 90.0%).

The own checks (``make -k backend-checks``)::

    timing func slow: data 0.3989 ns at load_slew36913/A (margin 101.1 ps); clock 0.2427 ns at
      u_ftab_u_macro_clock_branch/A (limit 0.2500, margin 7.3 ps); setup +0.392 ns, hold +0.325 ns
    timing func fast: data 0.2969 ns (margin 203.1 ps); clock 0.1768 ns (margin 73.2 ps); hold +0.132 ns
    core skew 0.420 ns at slow, 0.258 ns at fast (limit 0.6); each SRAM within 0.098 ns of its capture registers
    port registers: 166 within 0.065 ns of their mean 1.971 ns (slow), 0.036 ns (fast), limit 0.2
    spare flip-flops near port registers: 9 within 0.188 ns (slow), 0.159 ns (fast) of the mean, limit 0.2
    clock trunk: 100.00 % of the wire on Metal4 and Metal5 at double width (1.3 um elsewhere), limit 100 %
    spares: farthest row site 122.6 to 135.1 um from each kind, limit 140; SPARES PASS
    222 switching ports meet only buffers, delay cells or inverters; 0 meet logic
    routed: core 2627.52 x 1742.58 um (1.5078:1), 120687 cells 1731600 um2, utilization 59.1 %
    power: standard cells 7.371 mW idle, 114.114 mW under full load, ratio 6.5 %, limit 15 %
    RESET X PASS; SCAN SHIFT PASS

Every own check passes but the trunk share, which stays in ``tb/pending`` (1.3 um off the rule in eight pieces).

Against release 1.2 (release-1.2), from the sign-off unless named:

==========================================  ===================  ===================
figure                                      release 1.2          release 2.0
==========================================  ===================  ===================
die                                         4,949,901 um2        4,673,844 um2
standard-cell area, routed                  1,906,165 um2        1,731,600 um2
standard-cell area at synthesis (area-1)    1,394,175 um2        1,289,979 um2
cells, synthesized / placed                 92,232 / 125,832     90,393 / 120,687
scan flip-flops                             12,328               11,225
power, full load, typical                   126.6 mW             115.1 mW
standard cells full load / idle (own)       128.6 / 7.9 mW       114.1 / 7.4 mW
wire length                                 7.52 m               6.80 m
setup slack, func, slow corner              +0.371 ns            +0.392 ns
hold slack, fast corner                     +0.138 ns            +0.132 ns
clock skew / port skew                      0.373 / 0.077 ns     0.394 / 0.122 ns
clock pin slew, typical                     not recorded         125.8 ps
IR drop                                     0.053%               0.053%
==========================================  ===================  ===================

Not run on this build: the kit's extra DRC rules, started on the GDS at 01:29 and still running when this record
was written; the agreement table of views-3 on the release views; Magic's DRC.
