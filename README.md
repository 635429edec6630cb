# baobab-rake

baobab-rake is the four-antenna eigen-beam space-time rake receiver of one sector of a WCDMA base-station
uplink modem. It takes 2x-oversampled chips from four antennas, despreads the DPCCH and DPDCH of every
assigned finger, tracks each finger's principal spatial eigenvector by power iteration on its pilot
covariance, and combines each user's fingers into 16-bit I/Q soft symbols for the decoder. It is one flat
level, `baobab_rake`, in IHP SG13G2, for 115.2 MHz at the slow corner with OCV and a 6% end-of-life
derate. Release 3.0 is built with four lanes (96 fingers) and nine SRAM macros, the product's planned size.
Releases 1.0 to 2.0 were built with three lanes (72 fingers) and eight macros (see the specification,
sections Lanes and Release 3.0).

![routed layout](doc/layout.png)

The picture is the routed layout at four lanes of the flow of commit e04a407 (run sixth-3.0; west: four chip
buffers in two facing pairs round the lane channels; east: the stack of accumulator, covariance, weight and
finger-table SRAMs; the datapaths between them). The placed design is in doc/layout_placed.png.

## Status

The whole sign-off of release 3.0's layout (sixth-3.0) reads **SIGNOFF PASS** (29 passed, with the goals and the
record) against the renewed lock, whose bench plays the drain case and whose goals are restated from the four-lane
outline (run signoff-8). Release 3.0 is still not signed off as the requirements define it: two of the project's
own checks on the routed design, the clock trunk's share and the spare cells' reach, miss their targets (listed
below), and that sign-off read the layout's build folder rather than a `make signoff` from a clean checkout. The
RTL frozen at commit cf66dc6 (specification, section Release 3.0, RTL freeze) had five faults, mended in two
rounds, each with a directed testbench run that fails before its mend and passes after it at three, four and five
lanes (runs mend-1 and mend-2): a lane whose clock gate reopened could take a slot with the schedule and the
finger fetched before the stop; the event line's simulation checks fired on a legal frame mark off the boundary; a
core reset could move the finger table's address and data under a lane's write; a lane's clock could stop inside
the frame-start slot of a finger whose ENABLE bit was cleared as the slot began, which gave wrong segment sums;
and the power iteration's y check and the pilot read bound fired after a legal frame mark off the boundary. The
RTL of release 3.0 is now that of commit 0bd74c8, with the four-lane outline of the freeze, 2,784.00 um by
1,855.98 um (5,167,048 um2).

The layout of the mended RTL missed setup on fourth-3.0, because the ECO round and the touch-up rerouted their
changes incrementally round the congested band beside the west column, and the last pass's own routing was not
judged. The flow of commit 78adad2 routes the whole design again after the ECO round and the first two touch-up
passes and adds a third pass that routes only its own changes, and commit 86808ae strengthens the driver of a
late port-register leaf. Its layout (run fifth-3.0, final DEF 56af8b3c) met setup by 0.434 ns at the slow
corner with no pin over the transition limit. Commit e04a407 has the last touch-up pass repair hold again after
its clock balance, which had left two antenna-port registers at +0.102 ns; its layout (run sixth-3.0, final DEF
edeb3d01) keeps fifth-3.0's setup and transitions and holds +0.148 ns. The figures below come from that layout:
its own checks and hand-off views from clean checkouts of commit e04a407, and its whole sign-off against the
renewed lock from clean checkouts of commit 5700e9c (with `--record`) and of commit 3fc6b0d (against the record),
whose later commits change documents and records only.

Release 2.0 is signed off, and commit 1f79f85 builds it (run release-2.0). It was signed off again on the
renewed testbench, which plays the frame-wrap case, from a fresh clone of commit 46dc1d9 with an empty build
folder: one `make signoff` ran through in 73 minutes with **SIGNOFF PASS** (29 passed) and every own check passing
but the trunk share, with the same layout, and the kit's extra DRC rules ran to their end on its GDS with no marker
(run release-2.0b). Commit 7563393 builds release 1.3.

| target | limit | release 3.0, layout of the flow of e04a407 | release 2.0 | run (3.0; 2.0) |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | signoff-8; release-2.0b |
| synthesized cells, registers | 194,000 setting | 96,729, 12,162 | 90,393, 11,225 | sixth-3.0; area-1 |
| die area, fixed at RTL freeze | 5,166,950 to 5,167,150 um2 (release 2.0: 4,673,750 to 4,673,950) | 5,167,048 um2 | 4,673,844 um2 | signoff-8; release-2.0 |
| outline | 3:2 at 53% | 1.508:1, 53.1% at the floorplan, 59.6% routed | 1.508:1, 53.0%, 59.1% | sixth-3.0; release-2.0 |
| placed setup slack, slow corner with scan, clock gates, OCV, derate, uncertainty | within 5% of the period | +0.096 ns (frozen RTL) | +0.117 ns | place-3.0; place-2.0 |
| lane results from the last lane to the accumulator, placed | met | +2.675 ns (frozen RTL) | | place-3.0 |
| setup slack, slow corner, OCV, end-of-life derate, 0.26 ns uncertainty | >= 0 in both modes | +0.434 ns at func slow; +1.973 ns scan_shift | +0.392 ns, +3.026 ns | sixth-3.0; release-2.0 |
| hold slack, every corner | >= 0 in both modes | +0.148 ns (fast, sign-off), +0.407 ns (slow, own) | +0.132 ns, +0.325 ns | sixth-3.0; release-2.0 |
| worst data transition, slow corner (own report and sign-off) | 0.5 ns | 0.3968 ns, no pin over | 0.3989 ns | sixth-3.0; release-2.0 |
| worst clock transition, slow corner (own report) | 0.25 ns | 0.2316 ns | 0.2427 ns | sixth-3.0; release-2.0 |
| antenna rules | none broken | none | none | sixth-3.0; release-2.0 |
| soft-symbol rate, full load | 1,440 ksps (release 2.0: 1,080) | 1,440.1 ksps | 1,080.1 ksps | signoff-8; release-2.0b |
| testbench, twelve runs on the RTL and two watcher runs; netlists | BENCH PASS | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 | signoff-8; release-2.0b |
| directed runs of the mended faults (RTL, simulator) | BENCH PASS | 6 of 6 at three, four and five lanes | | mend-1, mend-2 |
| coverage, lines and branches, by the main bench alone | 90% | 98.3% / 96.8% (98.5% / 97.2% with every bench) | 99.2% / 97.6% | signoff-8; release-2.0b |
| mutants, all modules / control logic, by the main bench alone | 85% / 70% | 86.7% / 90.0% (96.7% / 90.0% with every bench) | 90.0% / 90.0% | signoff-8; release-2.0b |
| tracking step, first covariance read to last weight write (RTL assertion) | 32 cycles | 30 cycles at most | | third-3.0 |
| sixteenth weight write after the hand-over (RTL assertion) | 593 cycles | 531 cycles at most | 531 | third-3.0; first-2.0 |
| first pilot read after the symbol's completion (RTL assertion) | 80 cycles | 22 cycles at most | 22 | third-3.0; bound-1 |
| a new finger's weights valid when the combiner loads its first data symbol (RTL assertion) | before the load | 83 cycles before it at least | | third-3.0 |
| registers at the finger table's pins cleared only by the edge-asserted reset (own check) | all | 25 of 25 groups | | mend-1 |
| core skew (own, slow); each SRAM to its capture registers | 0.6 ns; 0.15 ns | 0.480 ns; 0.124 ns at most (lane 0's chip buffer) | 0.420 ns; 0.098 ns | sixth-3.0; release-2.0b |
| port registers about their mean, slow corner (own) | 0.2 ns | 0.180 ns (0.307 ns port skew in the sign-off) | 0.065 ns | sixth-3.0; release-2.0b |
| spare flip-flops near port registers about that mean | 0.2 ns | 0.180 ns (slow), 0.107 ns (fast) | 0.188 ns, 0.159 ns | sixth-3.0; release-2.0b |
| non-leaf clock wire on Metal4 and Metal5 at double width | 100% | 100.00% (2.4 um elsewhere; open) | 99.999% (1.3 um) | sixth-3.0; release-2.0b |
| spare cells: farthest row site from each kind | 140 um | 126.7 to 140.5 um (open: one sg13g2_buf_8 site) | 122.6 to 135.1 um | sixth-3.0; release-2.0b |
| idle over full-load standard-cell power | 15% | 7.3% (9.1 / 125.2 mW) | 6.5% (7.4 / 114.1 mW) | sixth-3.0; release-2.0b |
| static IR drop per rail | 2% | 0.12% | 0.053% | sixth-3.0; release-2.0 |
| DRC, the kit's main rules | no marker | none | none | sixth-3.0; release-2.0b |
| DRC, the kit's extra rules (862) | no marker | none | none | signoff-8; release-2.0b |
| LVS, routing, equivalence, RTL match, crossings | pass | pass | pass | sixth-3.0; release-2.0b |
| hand-off views: every port arc against an independent timer, both modes, three corners | 10 ps | 3.9 ps at most over 5,256 arcs | 9.0 ps | sixth-3.0, views-6; views-5 |
| reset: no control output unknown after the minimum reset; scan shift through every chain | pass | pass | pass | sixth-3.0; release-2.0b |
| CI (`.ci/run`, empty HOME) at four lanes | 20 minutes | passed in 799 s at 3fc6b0d with two steps at a time (1,377 s one at a time at 0405e9e); later commits change documents and run records only | 837 s at 6c791ec | signoff-8 |

What is closed in release 3.0 so far: the renewed lock (the bench with the frame-wrap case, the cell setting of
194,000), with design review B8 closed by run wrap-2; the lock renewed again with the drain case in the bench's
reconfig run and the goals restated from the four-lane outline, so that the design's own bench catches the mutants
at the release bar and the goals and the sign-off's record, taken again, pass (signoff-8); `LANES` = 4 and the
cases written again for four lanes by the locked model, with every bench run passing and the workload at 1,440.1
ksps; the specification's four-lane figures and the review of release 3.0 (design review, F1 to F4); the bound
assertions, each reporting its figure in every run (bound-2); the four-lane outline and the nine-macro floorplan,
with the floorplan check holding the lane regions (place-3.0); the trunk kept clear of the grid's via pads
(trunk-5); content-based extraction and a check of the stamp chain at every stage (resume-1); the three faults of
the frozen RTL, each with a directed run that fails before the mend, and the structural check that only the
edge-asserted reset clears the registers at the finger table's pins (mend-1); the lane gate held open while a lane
holds a start, and the power iteration's checks across a frame mark, each with a directed run that fails before
the mend (mend-2); antenna repair in the touch-up passes, and a reset tree for every scan-mode select (third-3.0,
fourth-3.0); setup, hold and transition at every corner in both modes, with the design routed again after the ECO
round and the first two touch-up passes (fifth-3.0), and hold repaired after the last clock balance (sixth-3.0);
and the hand-off views of the layout of sixth-3.0, each read back by its consumer and every port arc within 3.9 ps
of an independent timer, with each input of a gate timed alone in the layout tool's hand-off sessions (views-6,
sixth-3.0); and the kit's extra DRC rules on that layout, with no marker (signoff-8).

What is open (the first four under their rows in `tb/pending`):

- The trunk check reads 100.00% to two decimals with 2.4 um elsewhere, against 100%. The scan clock gate's CLK pin
  lies 22.5 nm off every Metal4 track, so its taper stays. `make signoff` exits with an error for this and the
  spare check after the sign-off has run (row `clock_trunk`).
- Spare cells: one row site beside the west column, at (845.0, 742.8) um, lies 140.5 um from the nearest spare
  `sg13g2_buf_8`, against 140 um (sixth-3.0, as on fifth-3.0; 137.5 um at most on fourth-3.0). The spares keep
  their places from the detailed placement of this netlist on (row `spare_reach`).
- Release 2.0's area target: 7.5% against 12% (area-1), not worked further (row `area_recovery`).
- tool: the sign-off's electrical check holds clock pins to the design's 0.5 ns, not to the constraints' 0.25 ns
  clock-path limit. Tried again with sign-off 1.6d on the layouts of 78adad2, fifth-3.0 and sixth-3.0 with the
  clock-path limit lowered to 0.20 ns, it passed every pin while the own report read 0.2243 ns, 0.2315 ns and
  0.2316 ns at `clkbuf_3_2__f__001287_/A` (fifth-3.0, views-6, signoff-8). The own timing report
  (`make timing-report`) checks clock pins against 0.25 ns and stands in (row `clock_pin_transition`; sixth-3.0
  reads 0.2316 ns).
- The integration notes were not brought to the four-lane die.

Figures that meet their bars but read worse than on the frozen RTL's layout (second-3.0), on sixth-3.0 as on
fifth-3.0, with no more work planned for them: the port registers' spread (0.180 ns against 0.109 ns), from two
leaves of antenna-port registers on the west edge that the tree hangs below a buffer 300 um away; the sign-off's
port skew (0.307 ns against 0.092 ns), whose latest register is one of lane 0's SRAM capture registers, which the
clock balance delayed after their SRAM's clock; and the clock skew (0.447 ns against 0.291 ns). Every touch-up
pass routes the clock nets again, so the port registers' clock arrivals move from pass to pass; the layouts tried
to hold them are in balance-1.

Weaknesses found and listed, not fixed:

- The equivalence check of the RTL against the final netlist rests on random simulation for part of the
  combiner's products, as the sign-off's rtl check notes.
- A host that disables, rewrites and enables a finger again between the lane's read of its word and its slot,
  within 37 cycles, could change the configuration word under the event line. The last two of those transfers
  alone take about 46 cycles, and a lane whose clock stops drops the word it read, so it cannot happen at the
  bus's speed, but it is not proved.
- The directed runs compare generator states, symbol indices and the accumulator's segment sums, not soft-symbol
  values, and a trial that defers a start to the next frame is not followed there. The finger table and
  accumulator watchers assume zero-delay simulation (mend-1, mend-2).
- The power iteration's y check and the pilot read bound leave out 131 and 44 cycles after a frame mark off the
  boundary. Both windows are derived from the 80-cycle pilot read bound and the 44 cycles in which cut slots
  report, and must follow them if those change. They count on the gated back-end clock, which misses a mark only
  while no finger is enabled or busy (mend-2).
- With the timer's defaults no path from the edge-asserted reset's register through the clear pins reaches the
  finger table macro, so those paths are timed only to the clear pins (recovery). With preset and clear arcs on,
  in an own session on fourth-3.0's layout at slow, the macro's enables settle 0.43 ns (REN) to 0.90 ns (MEN)
  before the next edge's setup time, and its address, data and mask up to 1.66 ns after it, when no enable is
  held (mend-1).
- The touch-up's stage checks catch checkpoints of two runs and a SPEF of another layout, but not outputs that are
  copied in by hand together with their stamps, or `make -t` (resume-1).
- The mutant check's survivors: 5 and 107 are equivalent to the design, and 93 needs an input that the interface
  leaves undefined (bench-2); 11, 17 and 18 are caught by the gate watcher's and the directed runs but not by the
  design's own bench (signoff-8).
- The weight-valid assertion never meets a finger that is cleared or hits a zero norm during a judged
  convergence, so two of its branches are not exercised (bound-2).

Checks skipped or not run, with the reason:

- The touch-up's transition spread was not measured again with `scripts/slew_spread.tcl` on fifth-3.0. Its last
  pass routes incrementally as when the spread was measured, and the sign-off reads no pin over 0.5 ns.
- Magic's full DRC rules could not run at this size: on release 1.1's GDS the sign-off's run ended in its
  time-out after 120 minutes, and on release 1.2's it was stopped by hand after 62 minutes.
- The kit's density rules were not checked, because the block carries no metal fill; fill belongs to the chip.
- The stricter antenna deck for hardened blocks was not run.
- Placed timing was not reported again for the mended RTL; the placed figures are place-3.0's on the frozen RTL.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | the self-checking top-level testbench, its watchers, and the pending list of open items |
| `model/` | the bit-exact reference model and the case generator (`make cases`) |
| `tests/cases/` | stimulus and expected outputs written by the model |
| `constraints/` | SDC by mode (`func`, `scan_shift`) |
| `flow/` | set-up and stage scripts of the layout flow, one per stage |
| `scripts/`, `checks/` | the project's own checks on the placed and routed design |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The project needs the installed `signoff` command (the sign-off), the four tools listed in
`tools/README.rst`, OpenROAD and KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`. Make `build/` a link to a
folder outside the checkout first.

    make -k -j 2 test   # the test command of CI: lock, design, bench, coverage and mutants, the directed runs,
                        # the event line's own bench, the issue-grid proof and its probe, the reset-cone check
                        # and its probe, the flow through placement, equivalence, the early sign-off and
                        # the floorplan check, two at a time, so that the rest runs beside the mutant check
    make place report   # synthesis and layout through detailed placement, with placed timing
    make area           # synthesis with every module kept, for each unit's area (scripts/area_table.py)
    make outline        # the die and core that the synthesized netlist asks for, at 53% and 3:2
    make test-line      # the combiner's event line alone at three, four and five lanes, with its three probes
    make test-directed  # the directed runs of the lane restart and release, frame marks off the boundary with
                        # users running and converging (with three probes), and core resets
    make reset-cone     # the registers at the finger table's pins, through logic, against the edge-asserted reset
    make reset-cone-probe  # the same check on a copy whose lanes use the plain core reset, which it must refuse
    make issue-grid     # the proof that a pending tracking step finds the issue grid in its phase
    make issue-grid-probe  # the same proof on a broken copy, which it must refuse
    make signoff        # the layout to GDS, the project's own checks, and the whole sign-off
    make reports        # the timing, reset, clock-trunk, power-ratio and spare-cell reports of the routed design,
                        # in build/reports
    make spares-probe   # the spare check on two faulty copies of the routed database, which it must fail
    make check-routed   # the floorplan check's count of port buffers on the routed database
    make handoff        # the views for chip integration in build/handoff, each read back by its consumer
    make handoff-check  # every port arc of the views against standalone sta on the hand-off files
    make cases          # regenerate tests/cases from the model, for the lane count of the flow's settings

`signoff run signoff/baobab_rake.toml` is the sign-off; only SIGNOFF PASS counts as signed off. `make signoff`
exits with an error while any own check misses its target, as several do now, after the sign-off has
run in full. The kit's extra DRC rules run with
`signoff run signoff/baobab_rake.toml --only drc -D decks=extra --out build/signoff/drc-extra`.
