fifth-3.0: the RTL of mend-2 on the flow that routes the whole design again
=============================================================================

The RTL of commit 0bd74c8 (mend-2) was laid out once, from synthesis to routing with the flow of commit 78adad2,
and from the ECO round on with that of commit 86808ae, which changes only the clock balance of the ECO round and
the touch-up passes. The synthesized
netlist is sha256 d6f0c1c5, the final DEF 56af8b3c. The whole sign-off ran on that layout from a checkout of
commit be972f2, whose later commits change documents, the pending list, records and the reset report's scripts
only, with its own output folder.

Cause and fix
-------------

On fourth-3.0 the ECO round and both touch-up passes rerouted their changes incrementally. The global routes
were still over capacity in the band beside the west column, where the four lanes' results, the register
block's per-finger state and the accumulator's operand mux meet, so each update also rerouted the nets around
the congestion, and the detailed router then spent about 25 minutes a pass settling the band. On this RTL that
took setup from +0.336 ns at the ECO round's input to -0.045 ns at the first pass's input, and the last pass's
own rerouting, which nothing judged, left pins over the transition limit.

A full route of this die takes about two minutes. The ECO round and the first two passes now destroy every
signal and clock wire after their repairs and route the design again from new global routes, and a third pass
judges the second's result and routes only what it changes, as the touch-up's transition target assumes
(specification, Transition target of the touch-up). The reset trees, tree buffers and spare flip-flops are
dont_touch against repair; the touch-up's resizes and repeaters and the clock balance's buffers lift and restore
the mark around their own edit, where they stopped the run on this layout.

The routing of the layout of 78adad2 left two leaves of antenna-port registers on the west edge one tree level
deeper than their neighbours, below a tree buffer 300 um away, and their registers 0.209 ns after the port
registers' mean with both leaves at ``sg13g2_buf_16``. The clock balance now makes such a leaf's driver one size
stronger (commit 86808ae), which took that spread to 0.180 ns.

Stage readings of the layout tool's timer on the flow's extraction::

    ===========================================  =============  ====================  ====================
    reading                                      fourth-3.0     layout of 78adad2     fifth-3.0
    ===========================================  =============  ====================  ====================
    ECO round's input, setup                     +0.149 ns      +0.336 ns             +0.336 ns
    first pass's input, setup                    +0.009 ns      +0.406 ns             +0.406 ns
    first pass, drivers over 0.4 ns              363            288                   288
    second pass's input, setup / drivers         +0.029 / 149   +0.324 ns / 49        +0.324 ns / 49
    third pass's input, setup / drivers                         +0.414 ns / 32        +0.433 ns / 24
    ===========================================  =============  ====================  ====================

With its extraction the ECO round took about seven minutes and each pass about three, against 13 minutes and 31 to
39 minutes a pass on fourth-3.0.

Sign-off
--------

The sign-off's lines (the lock check had nothing to compare, since the checkout lay outside the workspace)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  placement    3 of 3 items passed, 331 s
    PASS  grid         7 of 7 items passed, 411 s
    PASS  antenna      1 of 1 items passed, 472 s
    PASS  bench        16 of 16 items passed, 489 s
    PASS  crossings    5 of 5 items passed, 725 s
    PASS  coverage     3 of 3 items passed, 799 s
    PASS  electrical   19 of 19 items passed, 1100 s
    PASS  parasitics   3 of 3 items passed, 1102 s
    PASS  corners      12 of 12 items passed, 1104 s
    PASS  slack        39 of 39 items passed, 1104 s
    PASS  routing      6 of 6 items passed, 1273 s
    PASS  lvs          11 of 11 items passed, 1388 s
    PASS  macros       11 of 11 items passed, 1543 s
    PASS  exceptions   3 of 3 items passed, 1557 s
    PASS  constrained  19 of 19 items passed, 1558 s
    PASS  clocks       16 of 16 items passed, 1558 s
    PASS  sdc          23 of 23 items passed, 1558 s
    PASS  gatesim      24 of 24 items passed, 1672 s
    PASS  power        4 of 4 items passed, 1681 s
    PASS  drc          3 of 3 items passed, 1956 s
    PASS  mutants      2 of 2 items passed, 1982 s
    PASS  rtl          7 of 7 items passed, 2029 s
    PASS  ir           2 of 2 items passed, 2067 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        2 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       8 of 17 items passed, 0 s
    SIGNOFF OPEN baobab_rake (not signed off): 27 passed; open: goals, record; not applicable: lock, frozen,
    rebuilt, levels, faults

Setup +0.434 ns and hold +0.102 ns at the worst corner, no pin over the 0.5 ns transition limit, clock skew
0.446 ns, port skew 0.307 ns, IR drop 0.12%, 126.6 mW at full load, 130,646 placed cells in 1,889,193 um2. The
goals and the record stay open under their rows, as on every four-lane layout. The mutant check reads 90.0%
over all modules and 85.0% in control logic with every bench, and 80.0% and 85.0% by the design's own bench
alone, which binds at a release; the survivors are 5, 23 and 26 (all) and 93, 102 and 107 (control), as on
fourth-3.0.

Own checks
----------

``make backend-checks reports`` on the layout (own build folder)::

    timing func slow transition: data 0.3977 ns at rebuffer5285/A (limit 0.5); clock 0.2315 ns at
      clkbuf_3_2__f__001287_/A (limit 0.25); setup +0.434 ns, hold +0.182 ns
    timing func fast: data 0.2670 ns; clock 0.1307 ns; setup +3.720 ns, hold +0.117 ns
    timing scan_shift slow: setup +1.982 ns; fast: setup +6.225 ns, hold +0.117 ns
    clock trunk: 100.00 % of the wire on Metal4 and Metal5 at double width (2.4 um elsewhere), limit 100 %
    core skew 0.480 ns at slow (limit 0.6)
    sram: every SRAM's 64 capture registers within 0.125 ns of its clock pin (gen_lane[0].u_cbuf), limit 0.15
    port registers: 167 within 0.180 ns of their mean 1.945 ns (slow), 0.107 ns (fast), limit 0.2
    spare flip-flops near port registers: 12 within 0.180 ns (slow), 0.107 ns (fast), limit 0.2
    routed: core 2763.84 x 1833.30 um, 130646 cells 1889193 um2, utilization 59.5 %
    power: standard cells 9.120 mW idle, 125.092 mW under full load, ratio 7.3 %, limit 15 %
    RESET X PASS; SCAN SHIFT PASS
    spares: farthest row site from each kind 126.7 to 140.5 um, limit 140; FAIL: a row site at (845.0, 742.8) um
      is 140.5 um from the nearest sg13g2_buf_8

The spare cells near that site sit where the detailed placement of this netlist put them, and the row site lies
beside the west column, where the lanes' fences end. That miss is listed (row ``spare_reach``). The trunk check's 2.4 um
were not broken down; the scan clock gate's CLK pin lies 22.5 nm off every Metal4 track, so its taper stays (row
``clock_trunk``).

The deliverable reports were written too. The reset report first stopped on the edge-asserted reset's
tied-clear stage, whose clear comes from no port; with the report's scripts of commits b8296d0 and ba43fd2 it
lists 14 groups, every one met, that stage with removal only (+1.154 ns at slow over 17 endpoints).

The clock-pin row (``clock_pin_transition``) was tried again on the layout of 78adad2 with the clock-path limit
lowered to 0.20 ns in a scratch checkout (``--only electrical``, own output folder): the electrical check passed
every pin while the own report reads 0.2243 ns at ``clkbuf_3_2__f__001287_/A``, so the row stays.

Figures against the frozen RTL's layout and fourth-3.0
------------------------------------------------------

::

    ================================================  ==================  ==================  ==================
    figure                                            second-3.0          fourth-3.0          fifth-3.0
    ================================================  ==================  ==================  ==================
    whole sign-off                                    FAIL, 26 passed     FAIL, 25 passed     OPEN, 27 passed
    setup, func, slow corner                          +0.395 ns           -0.258 ns           +0.434 ns
    hold, worst                                       +0.142 ns           +0.142 ns           +0.102 ns
    pins over 0.5 ns at slow, worst                   18, 0.928 ns        107, 1.530 ns       0, 0.398 ns
    trunk wire off the rule (own check)               243.1 um (99.82%)   1,073.2 um (99.23%) 2.4 um (100.00%)
    an SRAM's capture registers about its clock pin   (0.138 ns on        0.177 ns            0.125 ns
                                                      first-3.0)
    port registers about their mean (own, slow)       0.109 ns            0.099 ns            0.180 ns
    clock skew, sign-off                              0.291 ns            0.433 ns            0.446 ns
    port skew, sign-off                               0.092 ns            0.109 ns            0.307 ns
    IR drop                                           0.09 %              0.07 %              0.12 %
    power, full load                                  125.9 mW            126.6 mW            126.6 mW
    placed cells, standard-cell area                  129,966, 1,880,976  131,808, 1,898,980  130,646, 1,889,193
    mutants by the own bench, all / control           83.3 %, 85.0 %      80.0 %, 85.0 %      80.0 %, 85.0 %
    ================================================  ==================  ==================  ==================

Some figures that meet their bars or have none read worse than second-3.0's: the port registers' spread and
the sign-off's port skew, both from the two west-edge leaves that hang below a tree buffer 300 um away (0.180 ns
against the 0.2 ns bar, and 0.307 ns), the clock skew (0.446 ns, own bar 0.6 ns at the core), the hold margin
(+0.102 ns) and the IR drop (0.12% against 2%). The mutant figure of the own bench (80.0% against 83.3% and the
release bar of 85%) comes from the draw of the mended RTL, and only the locked bench's renewal can raise it.

The hand-off views were built from this layout (``make handoff handoff-check`` with ``HANDOFF_LAYOUT`` on a copy
of its final files, own build folder). Every view read back by its consumer, and the check of the views against
an independent timer failed on 36 arcs, the hold arcs of ``hsize[0]`` to ``hsize[2]`` in both modes at every
corner, for example ``func.slow: hsize[0] hold rise against hclk: view -0.3362, sta -0.3718``,
up to 35.6 ps apart against a tolerance of 10 ps (12 arcs and 14.6 ps on fourth-3.0, 8.4 ps at most
on third-3.0). In every one the view asks the longer hold of the two. Every other port arc agrees within the
tolerance. On the same netlist, SPEF and constraints, with the path from ``hsize[0]`` to
``u_ahb.addr_q[0]`` reported in both timers at slow, the two agree to 0.1 ps up to the ``sg13g2_a22oi_1`` gate
``_084697_``, which the layout tool's timer, whose model the view is, times at 0.1227 ns with an output slew of
0.0656 ns and the independent timer at 0.1518 ns and 0.0812 ns, with the same load and input slew. The 29 ps of
that gate and the 6 ps of the inverter behind it make the difference; why the two timers read that gate's arc
apart was not found. A model written by openroad instead gave scalar hold values 0.13 ns away from both, so it
was not taken.

The layout of 78adad2
---------------------

The same RTL and placement with the flow of 78adad2 (final DEF 082a5dcd) went through the whole sign-off from a
checkout of that commit with the pending list of be972f2: 26 passed, setup +0.416 ns, hold +0.105 ns, no pin
over 0.5 ns, DRC, LVS, antenna and IR (0.12%) clean, and the mutant check ended in an error, because the
directed bench's release run reached into the RTL hierarchy, which the check's flattened models do not keep
(mended in commits dc183fc and 83e3a9d). Its own checks read the port registers at 0.209 ns about their mean
and the trunk 3.7 um off the rule.

Tried and not kept
------------------

Each was judged at the stage named and left out of the flow:

- Repair at global route against the ECO round's slew target of 0.3 ns and 0.2 ns of hold margin: 4,190 slew
  and 7,749 hold buffers before detailed routing, which then did not settle after 8 minutes (1,307
  violations). With the slew target alone, 4,190 buffers at global route and 943 hold buffers in the ECO round.
- ``-allow_congestion`` on the incremental global route, and the trunk and the nets within 0.2 ns of the setup
  target held in detailed routing: the first pass's input read the same -0.045 ns and 345 drivers.
- The layout tool's own repair on routed wires, on fourth-3.0's final layout: its extraction read setup
  +0.395 ns where the sign-off reads -0.258 ns.
- Hanging a late port-register leaf on an earlier trunk net, in the ECO round and in every pass: the full
  routes moved the other leaves, the passes chased them, and the port registers ended 0.465 ns about their
  mean, lane 2's chip buffer 0.255 ns before its capture registers. Tried at the tree stage it found no late
  leaf on the placement estimates, and in the third pass alone it gave 0.391 ns.

The kit's extra DRC rules ran on the layout (``--only drc -D decks=extra``, own output folder) and passed with no
marker in 4,352 s, the SRAMs read as black boxes and density not checked.

Not run
-------

The touch-up's transition spread, which the specification asks to be measured again when the last pass's
routing changes: the last pass routes incrementally as before, and its measurement with
``scripts/slew_spread.tcl`` was not repeated.
