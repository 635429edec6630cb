# baobab-rake

baobab-rake is the four-antenna eigen-beam space-time rake receiver of one sector of a WCDMA base-station
uplink modem. It takes 2x-oversampled chips from four antennas, despreads the DPCCH and DPDCH of every
assigned finger, tracks each finger's principal spatial eigenvector by power iteration on its pilot
covariance, and combines each user's fingers into 16-bit I/Q soft symbols for the decoder. It is one flat
level, `baobab_rake`, in IHP SG13G2, closed at 115.2 MHz at the slow corner with OCV and a 6% end-of-life
derate. Release 3.0 is built with four lanes (96 fingers) and nine SRAM macros, the product's planned size.
Releases 1.0 to 2.0 were built with three lanes (72 fingers) and eight macros (see the specification,
sections Lanes and Release 3.0).

![routed layout](doc/layout.png)

The picture is the routed layout at four lanes of the flow of commit 4b4ceb4 (run second-3.0; west: four chip buffers in two facing pairs
round the lane channels; east: the stack of accumulator, covariance, weight and finger-table SRAMs; the datapaths
between them). The placed design is in doc/layout_placed.png.

## Status

Release 3.0, part one, is done up to the RTL freeze, and the layout is not signed off. The RTL is frozen at
commit cf66dc6 with the four-lane outline, 2,784.00 um by 1,855.98 um (5,167,048 um2, specification, section
Release 3.0, RTL freeze). The first full pass at four lanes (run first-3.0, commit 232f2e5, the frozen RTL's
netlist) gives **SIGNOFF FAIL**: 26 checks passed, and antenna, electrical, the die-area goal and the record
failed. The trunk clearance and the stage checks of commits f986436 and 3ad126b came after it, and the layout
of that flow (run second-3.0, flow of commit 4b4ceb4, final DEF 436b973c, the same from a clean build) breaks no
antenna rule: its whole sign-off gave SIGNOFF FAIL with 26 passed, electrical and record open, and antenna and the
goals failing on two pending rows that no longer matched, which were corrected after it. Its misses stand in
`tb/pending` with their figures, and closing them is the next work. The release 3.0 figures below come from
second-3.0 and the own checks of trunk-5 on that layout, and from first-3.0 where a row names it.

Release 2.0 is signed off, and commit 1f79f85 builds it (run release-2.0). It was signed off again on the
renewed testbench, which plays the frame-wrap case, from a fresh clone of commit 46dc1d9 with an empty build
folder: one `make signoff` ran through in 73 minutes with **SIGNOFF PASS** (29 passed) and every own check passing
but the trunk share, with the same layout, and the kit's extra DRC rules ran to their end on its GDS with no marker
(run release-2.0b). Commit 7563393 builds release 1.3.

| target | limit | release 3.0, layout of the flow of 4b4ceb4 | release 2.0 | run (3.0; 2.0) |
|---|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 passed (electrical and record open) | SIGNOFF PASS, 29 passed | second-3.0; release-2.0b |
| synthesized cells, registers | 194,000 setting | 96,921, 12,156 | 90,393, 11,225 | place-3.0; area-1 |
| die area, fixed at RTL freeze | release 2.0's 4,673,750 to 4,673,950 um2 until it is restated | 5,167,048 um2 (open) | 4,673,844 um2 | place-3.0; release-2.0 |
| outline | 3:2 at 53% | 1.508:1, 53.1% at the floorplan, 59.3% routed | 1.508:1, 53.0%, 59.1% | first-3.0; release-2.0 |
| placed setup slack, slow corner with scan, clock gates, OCV, derate, uncertainty | within 5% of the period | +0.096 ns | +0.117 ns | place-3.0; place-2.0 |
| lane results from the last lane to the accumulator, placed | met | +2.675 ns | | place-3.0 |
| setup slack, slow corner, OCV, end-of-life derate, 0.26 ns uncertainty | >= 0 in both modes | +0.395 ns (worst of both modes) | +0.392 ns, +3.026 ns | second-3.0; release-2.0 |
| hold slack, every corner | >= 0 in both modes | +0.142 ns (fast), +0.324 ns (slow) | +0.132 ns, +0.325 ns | second-3.0, trunk-5; release-2.0 |
| worst data transition, slow corner (own report and sign-off) | 0.5 ns | 0.9281 ns, 18 pins over (open) | 0.3989 ns | trunk-5, second-3.0; release-2.0 |
| worst clock transition, slow corner (own report) | 0.25 ns | 0.2279 ns | 0.2427 ns | trunk-5; release-2.0 |
| antenna rules | none broken | none (5 nets on first-3.0) | none | second-3.0; release-2.0 |
| soft-symbol rate, full load | 1,080 ksps (1,440 at four lanes once restated) | 1,440.1 ksps | 1,080.1 ksps | second-3.0; release-2.0b |
| testbench, twelve runs on the RTL and two watcher runs; netlists | BENCH PASS | 16 of 16; 24 of 24 | 16 of 16; 24 of 24 | second-3.0; release-2.0b |
| coverage, lines and branches, by the main bench alone | 90% | 98.7% / 97.4% | 99.2% / 97.6% | second-3.0; release-2.0b |
| mutants, all modules / control logic, by the main bench alone | 85% / 70% | 83.3% / 85.0% (open; 90.0% / 90.0% with the waiting drain case) | 90.0% / 90.0% | second-3.0, bench-2; release-2.0b |
| tracking step, first covariance read to last weight write (RTL assertion) | 32 cycles | 30 cycles at most | | bound-2 |
| sixteenth weight write after the hand-over (RTL assertion) | 593 cycles | 531 cycles at most | 531 | bound-2; first-2.0 |
| first pilot read after the symbol's completion (RTL assertion) | 80 cycles | 22 cycles at most | 22 | bound-2; bound-1 |
| a new finger's weights valid when the combiner loads its first data symbol (RTL assertion) | before the load | 83 cycles before it at least | | bound-2 |
| core skew (own, slow); each SRAM to its capture registers | 0.6 ns; 0.15 ns | 0.313 ns; 0.138 ns at most (first-3.0) | 0.420 ns; 0.098 ns | trunk-5, first-3.0; release-2.0b |
| port registers about their mean, slow corner (own) | 0.2 ns | 0.109 ns | 0.065 ns | trunk-5; release-2.0b |
| spare flip-flops near port registers about that mean | 0.2 ns | 0.123 ns (slow), 0.050 ns (fast) | 0.188 ns, 0.159 ns | trunk-5; release-2.0b |
| non-leaf clock wire on Metal4 and Metal5 at double width | 100% | 99.82% (243.1 um elsewhere; open) | 99.999% (1.3 um) | trunk-5; release-2.0b |
| spare cells: farthest row site from each kind | 140 um | 126.7 to 137.6 um (first-3.0) | 122.6 to 135.1 um | first-3.0; release-2.0b |
| idle over full-load standard-cell power | 15% | 7.0% (8.7 / 124.4 mW, first-3.0) | 6.5% (7.4 / 114.1 mW) | first-3.0; release-2.0b |
| static IR drop per rail | 2% | 0.09% | 0.053% | second-3.0; release-2.0 |
| DRC, the kit's main rules | no marker | none | none | second-3.0; release-2.0b |
| DRC, the kit's extra rules (862) | no marker | not run | none | ; release-2.0b |
| LVS, routing, equivalence, RTL match, crossings | pass | pass | pass | second-3.0; release-2.0b |
| reset: no control output unknown after the minimum reset; scan shift through every chain | pass | pass (first-3.0) | pass | first-3.0; release-2.0b |
| CI (`.ci/run`, empty HOME) at four lanes | 20 minutes | passed in 681 s at 3178c36 (747 s at 50c072d, 991 s at 18ba0b8) | 837 s at 6c791ec | |

What is closed in release 3.0 so far: the renewed lock (the bench with the frame-wrap case, the cell setting of
194,000), with design review B8 closed by run wrap-2; `LANES` = 4 and the cases written again for four lanes by
the locked model, with every bench run passing and the workload at 1,440.1 ksps; the specification's four-lane
figures and the review of release 3.0 (design review, F1 to F4); a fourth bound assertion, that a new finger's
weights are valid before the combiner loads its first data symbol, with every bound's figure reported in every run
and the synthesized netlist unchanged (bound-2); the four-lane outline and the nine-macro floorplan, with the
floorplan check holding the lane regions and failing on a buffer turned the wrong way (place-3.0); placed timing
inside the budget; the trunk kept clear of the grid's via pads, which removes the Metal5 wire ends beside the
straps (trunk-5); the cause of the touch-up's different results on a resumed build (a build folder holding
checkpoints of two runs, with a SPEF judged by its file time), fixed by content-based extraction and a check of the
stamp chain at every stage, with a resumed and a clean build of one commit giving the same final DEF (resume-1);
and the first full pass at four lanes in every mode.

What is open, in `tb/pending`:

- The die-area goal still holds release 2.0's die. The four-lane outline of the freeze is 5,167,048 um2, and the
  goal and the 1,440 ksps soft-symbol goal are restated from it and the four-lane cases when the limits are renewed.
  The sign-off's record still holds release 2.0's figures and is taken again on the closed four-lane layout.
- Data transition: 18 pins over 0.5 ns at slow, worst 0.928 ns (second-3.0; 22 pins and 1.07 ns, with five nets
  over the antenna ratio, on first-3.0), all in one congested band beside the west column between the lane
  channels, where the register block's per-finger state and lanes 2 and 3's results meet.
- The trunk check reads 99.82% against 100%: 243.1 um, most of it long tapers in the same band (trunk-5; 271.1 um
  on the first pass). The Metal5 wire ends beside the grid are removed, and the scan clock gate's CLK pin lies
  22.5 nm off every Metal4 track, so its taper stays. `make signoff` exits with an error for this check.
- Mutants at the release bar: the design's own bench catches 83.3% over all modules, against 85% (control 85.0%).
  The drain case, which catches survivors 23, 26 and 102 and gives 90.0% and 90.0% on a patched copy, waits with
  its case files in `tb/additions.patch` for the renewal of the locked bench (bench-2). Survivors 5 and 107 are
  equivalent, and 93 needs an input that the interface leaves undefined.
- Release 2.0's area target: 7.5% against 12% (area-1), not worked further.
- tool: the sign-off's electrical check holds clock pins to the design's 0.5 ns, not to the constraints' 0.25 ns
  clock-path limit. Tried again with sign-off 1.6d on the release-2.0b layout, it passed clock pins at 0.2427 ns
  against a lowered limit of 0.20 ns. The own timing report (`make timing-report`) checks clock pins against
  0.25 ns and stands in (row `clock_pin_transition`; first-3.0 reads 0.2279 ns).

Weaknesses found and listed, not fixed:

- The equivalence check of the RTL against the final netlist rests on random simulation for part of the
  combiner's products, as the sign-off's rtl check notes.
- A host that disables, rewrites and enables a finger again within 37 cycles could change the configuration
  word under the event line; the bus's transfer time makes it impossible in practice, but it is not proved.
- The touch-up's stage checks catch checkpoints of two runs and a SPEF of another layout, but not outputs that are
  copied in by hand together with their stamps, or `make -t` (resume-1).
- The weight-valid assertion never meets a finger that is cleared or hits a zero norm during a judged
  convergence, so two of its branches are not exercised (bound-2).

Checks skipped or not run, with the reason:

- The kit's extra DRC rules were not run on the four-lane layout: the first pass is not the layout that closure
  will sign off.
- Magic's full DRC rules could not run at this size: on release 1.1's GDS the sign-off's run ended in its
  time-out after 120 minutes, and on release 1.2's it was stopped by hand after 62 minutes.
- The kit's density rules were not checked, because the block carries no metal fill; fill belongs to the chip.
- The stricter antenna deck for hardened blocks was not run.
- The hand-off views and integration notes were not built for the four-lane die; they are part two's work.
  The views of release 2.0 come from its release commit.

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

    make -k test        # the test command of CI: lock, design, bench, coverage and mutants, the event line's
                        # own bench, the issue-grid proof and its probe, the flow through placement,
                        # equivalence, the early sign-off and the floorplan check
    make place report   # synthesis and layout through detailed placement, with placed timing
    make area           # synthesis with every module kept, for each unit's area (scripts/area_table.py)
    make outline        # the die and core that the synthesized netlist asks for, at 53% and 3:2
    make test-line      # the combiner's event line alone at three, four and five lanes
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
exits with an error while any own check misses its target, as the trunk share does now, after the sign-off has
run in full. The kit's extra DRC rules run with
`signoff run signoff/baobab_rake.toml --only drc -D decks=extra --out build/signoff/drc-extra`.
