signoff-8: the whole sign-off of sixth-3.0 against the renewed lock
==================================================================

The layout of sixth-3.0 (RTL of commit 0bd74c8, flow of commit e04a407, final DEF edeb3d01), signed off again
after the lock was renewed: the locked bench plays the drain case inside its reconfig run, the locked model
writes the case, and the locked limits restate the soft-symbol goal (at least 1,440 ksps, 24 users of four
fingers at SF 64) and the die-area goal (5,166,950 to 5,167,150 um2) from the four-lane freeze. The RTL,
constraints and flow did not change, so the layout and its build folder are sixth-3.0's. The locked model at
four lanes wrote all 80 case files byte for byte as they stand in ``tests/cases``, ``drain.*`` among them, and
``make model-check`` replays the drain case (229 operations, 395 lines match).

Two whole runs, each from a clean checkout whose ``build`` is a link to sixth-3.0's build folder, with an output
folder of its own:

1. ``signoff run signoff/baobab_rake.toml --record`` at commit 5700e9c: **SIGNOFF PASS**, 28 passed, the record
   not compared (its 15 figures were written to ``runs/signoff.csv``, committed at 3fc6b0d). 26 minutes.
2. ``signoff run signoff/baobab_rake.toml`` at commit 3fc6b0d, against that record. 27 minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  antenna      1 of 1 items passed, 133 s
    PASS  placement    3 of 3 items passed, 137 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  crossings    5 of 5 items passed, 205 s
    PASS  grid         7 of 7 items passed, 354 s
    PASS  bench        16 of 16 items passed, 546 s
    PASS  parasitics   3 of 3 items passed, 566 s
    PASS  electrical   19 of 19 items passed, 571 s
    PASS  slack        39 of 39 items passed, 596 s
    PASS  corners      12 of 12 items passed, 607 s
    PASS  coverage     3 of 3 items passed, 619 s
    PASS  macros       11 of 11 items passed, 902 s
    PASS  routing      6 of 6 items passed, 1036 s
    PASS  constrained  19 of 19 items passed, 1130 s
    PASS  clocks       16 of 16 items passed, 1131 s
    PASS  exceptions   3 of 3 items passed, 1131 s
    PASS  sdc          23 of 23 items passed, 1131 s
    PASS  power        4 of 4 items passed, 1214 s
    PASS  drc          3 of 3 items passed, 1262 s
    PASS  gatesim      24 of 24 items passed, 1311 s
    PASS  lvs          11 of 11 items passed, 1365 s
    PASS  rtl          7 of 7 items passed, 1500 s
    PASS  mutants      2 of 2 items passed, 1504 s
    PASS  ir           2 of 2 items passed, 1619 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS baobab_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare in either run, since the checkouts lay outside the workspace; in the
working tree ``signoff lock`` passes (14 locked files).

Figures
-------

Every figure of the layout is sixth-3.0's: setup +0.434 ns at func slow, hold +0.148 ns at fast, no pin over the
0.5 ns transition limit, clock skew 0.447 ns, port skew 0.307 ns, IR drop 0.12%, 126.7 mW at full load, 131,849
placed cells in 1,897,920 um2, die 2,784.00 um by 1,855.98 um (5,167,048 um2). The goals read 1,440.1 ksps (at
least 1,440) and 5,167,048 um2 (5,166,950 to 5,167,150). The record, against release 2.0's three-lane figures
before, now holds: 170,219 bench cycles, 1,440.1 ksps, 1,897,920 um2 of cells, 5,066,948 um2 of core,
5,167,048 um2 of die, 4,800 excepted endpoints of 53,645 timed, 16 exceptions, hold +0.148 ns, setup
+0.434 ns, 126.7 mW, 96,729 synthesized cells and 7,584,173 um of wire, at 8.68 ns.

Coverage: 98.5% of lines and 97.2% of branches with every bench (1,786 of 1,814 and 978 of 1,006, the same
counts as on sixth-3.0), 98.3% and 96.8% by the design's own bench alone, also as on sixth-3.0.

Mutants
-------

The draw is sixth-3.0's (the same 31 mutants, the same changes). With the drain case in the reconfig run, the
design's own bench catches 26 of 30 over all modules (86.7%, against 85% at a release; 80.0% on sixth-3.0) and
18 of 20 in control logic (90.0%, against 70%; 85.0%); every bench together catches 29 of 30 (96.7%) and 18 of 20
(90.0%), with mutant 19 proved equivalent. Survivors 23, 26 and 102, which had survived every bench, are caught
by the reconfig run (the drain case), as bench-2 found on a patched copy of the frozen RTL:

- 23 sets to 0 the value that ``u_regs.drain_second_q`` takes at a segment start, and 102 ignores the segment
  start there (rtl/rake_regs.v, line 414);
- 26 inverts the covariance unit's per-finger init flag condition (rtl/rake_covariance.v, line 473).

What the own bench leaves: 5 (the covariance unit's round segment bit inverted; equivalent, bench-2), 11 and 18
(the combiner's clock-gate enable and lane 0's gate test enable, caught by the gate watcher's run), 17 (the core
reset's edge register, caught by the directed run ``reset_write``) over all modules, and 93 (needs an input that
the interface leaves undefined, bench-2) and 107 (equivalent, bench-2) in control logic. The check names another
run than on sixth-3.0 for 36 of the catches (reconfig there, idle, reset_core, reset_sweep or newfinger here);
every mutant caught on sixth-3.0 is caught again.

Clock-pin row
-------------

The row ``clock_pin_transition`` was tried again on this layout: a scratch checkout of commit 5700e9c with the
clock-path limit of the set-up script lowered from 0.25 ns to 0.20 ns, ``--only electrical -v`` with its own
output folder. The check passed 19 of 19 items, each slew item still against 0.5 ns (func and scan_shift at
slow: ``rebuffer6634/A`` 0.3968 ns, at most 0.5), while the own timing report reads 0.2316 ns at
``clkbuf_3_2__f__001287_/A``. The row stays.

The kit's extra DRC rules
-------------------------

``signoff run signoff/baobab_rake.toml --only drc -D decks=extra`` with its own output folder, from a clean
checkout of commit 5700e9c on this layout, on one core beside the runs above and CI, ran to its end in 67
minutes::

    PASS  drc          3 of 3 items passed, 4008 s
    deck: ran 862 KLayout rules; markers in <output folder>/drc

No marker, and the GDS holds every shape and cell of the database. The SRAM macros are black boxes, not checked
inside, and density was not checked, as on every run.

Not run again
-------------

The own checks, the reports and the hand-off views were not run again: they read the layout and the RTL, which did
not change, and their figures stand as sixth-3.0 and views-6 give them. ``.ci/run`` (the README's test command,
``make -k -j 2 test``) ran with an empty HOME in a clean clone of commit 3fc6b0d after the second whole run,
beside the extra DRC rules' run, and passed in 799 s; its bench, coverage and mutant checks read as above (16 of
16; 98.3% and 96.8%; 86.7% and 90.0% by the own bench).
