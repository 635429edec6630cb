third-3.0: the first layout of the mended RTL
=============================================

The mended RTL (mend-1) was laid out from synthesis in a clone of commit 70c8ae9 with an empty build folder,
and the touch-up stage was run again with the fixes of commits 37c0005 (a repeater for a net of several loads
stopped the first pass with STA-2204) and 812b0ee (the touch-up's first pass had left six nets over the antenna
ratio, up to 886, and now repairs them). The RTL of the later commits 8680e07 and 6571663 changes simulation code
only: synthesis gave the same netlist, so no layout stage ran again, and the whole sign-off ran on that checkout
(``make signoff``, 17:40 to 19:10 UTC, with other runs on the machine). Final DEF sha256 8850c5b8.

The sign-off's lines::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  placement    3 of 3 items passed, 65 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  antenna      1 of 1 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  crossings    5 of 5 items passed, 386 s
    PASS  grid         7 of 7 items passed, 395 s
    PASS  bench        16 of 16 items passed, 439 s
    PASS  parasitics   3 of 3 items passed, 524 s
    OPEN  electrical   13 of 19 items passed, 525 s
            fail slew/func/slow_1p08V_125C: 74 pins over; worst load_slew42077/A 1.447 ns (at most 0.5)
    FAIL  slack        38 of 39 items passed, 531 s
            fail setup/func/slow_1p08V_125C: -0.35241 ns (at least 0), gen_lane[1].u_lane.sf[1]$_DFFE_PP_/Q to
            u_accumulator.operand_dch[40]$_DFFE_PP_/D; 2 of 25077 endpoints miss, by 0.5177 ns in all
    PASS  corners      12 of 12 items passed, 539 s
    PASS  coverage     3 of 3 items passed, 818 s
    PASS  clocks       16 of 16 items passed, 1418 s
    PASS  constrained  19 of 19 items passed, 1418 s
    PASS  exceptions   3 of 3 items passed, 1418 s
    PASS  sdc          23 of 23 items passed, 1419 s
    PASS  macros       11 of 11 items passed, 1518 s
    PASS  power        4 of 4 items passed, 1604 s
    PASS  routing      6 of 6 items passed, 1634 s
    PASS  gatesim      24 of 24 items passed, 1649 s
    PASS  lvs          11 of 11 items passed, 1827 s
    PASS  rtl          7 of 7 items passed, 1847 s
    PASS  drc          3 of 3 items passed, 1914 s
    PASS  mutants      2 of 2 items passed, 1970 s
    PASS  ir           2 of 2 items passed, 2158 s
    OPEN  goals        2 of 3 items passed, 0 s
    OPEN  record       7 of 17 items passed, 0 s
    SIGNOFF FAIL baobab_rake (not signed off): 25 passed; failed: slack; open: electrical, goals, record;
    not applicable: lock, frozen, rebuilt, levels, faults

Cause of the setup miss
-----------------------

The stage reports read setup +0.707 ns after the clock tree, +0.476 ns after repair at global route and +0.381 ns
at the ECO round's input, and -0.390 ns at the touch-up's input, after the ECO round. That round added 1,493
buffers against slew and 2,382 against hold, and its incremental routing of 1,581 nets left an overflow of
12,371 round the congested band beside the west column. The failing path runs from lane 1's spreading-factor
register through the result multiplexer to the accumulator, over two touch-up repeaters that drive 0.32 pF each
(0.74 and 0.95 ns of wire). Nothing after the ECO round repaired setup, and the touch-up's repeaters only
lengthened the detours. The worst path at the ECO round's input was the new ``ft_rst_n``, which repair had
strung into a chain of 40 small buffers from the synchronizer across the die (6.9 ns of its 8.68 ns to
``u_regs.phase``, 1.256 ns of slack with ideal clocks), because the reset tree script took only one scan-mode
select for each reset port. Commit 55625cd gives every select a tree and lets the touch-up repair setup on the
extracted wires (fourth-3.0).

Own checks on this layout: timing report setup -0.352 ns at slow, data transition 1.4474 ns, clock transition
0.2476 ns; trunk 99.37 % of the wire at the rule (887.8 um elsewhere); core skew 0.389 ns at slow; port
registers within 0.080 ns; power 8.737 and 125.062 mW (7.0 %); reset X pass.

The sign-off's electrical check was also run on this layout from a copy of the checkout whose constraints set
the clock-path transition limit to 0.20 ns in place of 0.25 ns (``--only electrical``, own output folder). It
counted the same 74 pins at slow as with 0.25 ns, while the own report reads
``clkbuf_7_20__f_clk_core/A`` at 0.2476 ns, so the check still holds clock pins to 0.5 ns and the 'tool:' row
stays.
