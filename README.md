# baobab-rake

baobab-rake is the four-antenna eigen-beam space-time rake receiver of one sector of a WCDMA base-station
uplink modem. It takes 2x-oversampled chips from four antennas, despreads the DPCCH and DPDCH of every
assigned finger, tracks each finger's principal spatial eigenvector by power iteration on its pilot
covariance, and combines each user's fingers into 16-bit I/Q soft symbols for the decoder. It is one flat
level, `baobab_rake`, in IHP SG13G2, closed at 115.2 MHz at the slow corner with OCV and a 6% end-of-life
derate. It is built with three lanes (72 fingers) and eight SRAM macros, because three is the lane count
whose first synthesis lies nearest the planned 32,000 cells (see the specification, section Lanes).

![routed layout](doc/layout.png)

The picture is release 2.0's routed design (run release-2.0; west: three chip buffers with their lanes; east: the
stack of accumulator, covariance, weight and finger-table SRAMs; the datapaths between them). The placed
design is in doc/layout_placed.png.

## Status

Release 2.0 is a new all-layer tape-out of revision 1.3's function with less standard-cell area, on a smaller
die (specification, section Release 2.0). **Release 2.0 is signed off: SIGNOFF PASS at the release bars**
(`signoff run --release`, 29 checks passed), from a fresh clone of commit 1f79f85 with an empty build folder (run release-2.0), and every own check passes
but the trunk share, which stays listed. The figures below come from that build; later commits change documents
and records only. Its `make signoff` did not run through in one piece: the machine's disk filled during its own
checks, which were then run again on the built layout beside the release run (release-2.0). The first release
build, of commit edf8663 (candidate-1), had failed on one spare flip-flop's clock pin, which commit b5bc065
fixed (closure-1).

Commit 7563393 builds release 1.3 (release 1.2's base layers with its metal-only revision, SIGNOFF PASS for
both, run release-1.3). Revision 1.3's frame-slip status bit and ID value (0xBA0B_0103) are part of `rtl/`, the
model, the testbench and `tests/cases/`, which equal the locked bench and cases of revision 1.3.

| target | limit | release 2.0 | run |
|---|---|---|---|
| whole sign-off at the release bars, fresh clone of 1f79f85 | SIGNOFF PASS | SIGNOFF PASS, 29 passed | release-2.0 |
| standard-cell area at synthesis, against release 1.2's 1,394,175 um2 | 12% less | 7.5% less (1,289,979 um2), 8.9% with scan twins; open | area-1 |
| synthesized cells at three / four / five lanes | 32,000 planned, 96,000 at most | 90,393 / 96,921 / 103,678 | release-2.0, area-1 |
| die area, fixed at RTL freeze | 4,673,750 to 4,673,950 um2 | 4,673,844 um2 (2,647.68 x 1,765.26 um) | release-2.0 |
| outline | 3:2 at 53% | 1.500:1, 53.0% at the floorplan, 59.1% routed | release-2.0 |
| placed setup slack, slow corner, scan flip-flops, clock gates, OCV, derate, uncertainty | within 5% of the period | +0.117 ns | place-2.0 |
| setup slack, slow corner, OCV, end-of-life derate, 0.26 ns uncertainty | >= 0 in both modes | +0.392 ns (func), +3.026 ns (scan_shift) | release-2.0 |
| hold slack, every corner | >= 0 in both modes | +0.132 ns (fast), +0.239 ns (typical), +0.325 ns (slow) | release-2.0 |
| worst data transition, slow corner (own report) | 0.5 ns | 0.3989 ns, 101.1 ps margin | release-2.0 |
| worst clock transition, slow corner (own report) | 0.25 ns | 0.2427 ns, 7.3 ps margin | release-2.0 |
| a buffer at every switching port, routed (sign-off and own) | every port | 222 of 222 | release-2.0 |
| soft-symbol rate, full load (18 users of four fingers at SF 64) | 1,080 ksps at three lanes | 1,080.1 ksps | release-2.0 |
| testbench, twelve runs on the RTL and two watcher runs | BENCH PASS | 16 of 16 | release-2.0 |
| testbench on the synthesized and the final netlist, four starts each | BENCH PASS | 24 of 24 | release-2.0 |
| coverage, lines and branches, by the main bench alone | 90% | 99.1% / 97.4% | release-2.0 |
| mutants, all modules / control logic, by the main bench alone | 85% / 70% | 90.0% / 90.0% | release-2.0 |
| convergence: sixteenth weight write after the hand-over (RTL assertion) | 593 cycles | 515 to 531 cycles | first-2.0 |
| covariance unit's first pilot read after the symbol's completion (RTL assertion) | 80 cycles | 22 cycles at most | bound-1 |
| core clock skew (sign-off's); clock pin slew at the typical corner | 0.6 ns; 150 ps | 0.394 ns; 125.8 ps | release-2.0 |
| core skew with SRAM clock pins (own); each SRAM to its capture registers | 0.6 ns; 0.15 ns | 0.420 ns; 0.098 ns at most | release-2.0 |
| port registers about their mean, slow corner | 0.2 ns (sign-off 0.5 ns) | 0.065 ns (own), 0.122 ns (sign-off) | release-2.0 |
| spare flip-flops near port registers about the port registers' mean | 0.2 ns | 0.188 ns (slow), 0.159 ns (fast) | release-2.0 |
| non-leaf clock wire on Metal4 and Metal5 at double width | 100% | 99.999% (1.3 um elsewhere; open) | release-2.0 |
| spare cells: farthest row site from each kind | 140 um | 122.6 to 135.1 um | release-2.0 |
| idle over full-load standard-cell power | 15% | 6.5% (7.4 / 114.1 mW) | release-2.0 |
| power on the full-load workload, typical corner | reported | 115.1 mW | release-2.0 |
| static IR drop per rail, sources at the chip's TopMetal2 rail crossings | 2% | 0.053% | release-2.0 |
| DRC, the kit's main rules (590) | no marker | none | release-2.0 |
| DRC, the kit's extra rules | no marker | not finished at landing (started on the release GDS) | release-2.0 |
| LVS, routing, antennas, equivalence, RTL match, crossings, record | pass | pass | release-2.0 |
| reset: no control output unknown after the minimum reset; scan shift through every chain | pass | pass | release-2.0 |
| hand-off views read back; every port arc against an independent timer | pass | pass, within 9.0 ps | views-5 |

Against release 1.2 (release-1.2): the die is 4,673,844 um2 against 4,949,901 um2, 1,731,600 um2 of standard
cells against 1,906,165 um2 routed, 120,687 placed cells against 125,832, 11,225 scan flip-flops against
12,328, 115.1 mW against 126.6 mW at full load, 6.80 m of wire against 7.52 m, setup +0.392 ns against +0.371 ns
and hold +0.132 ns against +0.138 ns (release-2.0).

What is closed for release 2.0: the fold-in of revision 1.3 under the locked bench and cases; the area levers,
built and measured; the specification of the changed units and its review (design review, section Review of
release 2.0); the RTL freeze at e2a3bb8 with the outline of 2,647.68 um by 1,765.26 um; the closure of the first
pass's failures at their causes (closure-1): port buffers kept through every repair and counted on the routed
layout, spare clusters kept out of the corridors beside the chip buffers, a touch-up target derived from the
measured spread (extract-2) with repeaters and a second pass, the trunk tapers drawn again at the rule's width
(trunk-4), and spare flip-flops near port registers held to the port registers' clock bar; the own timing report
now gives the worst data and clock transitions; the 80-cycle bound of the covariance unit's first pilot read is
asserted in every bench run (bound-1, largest 22 cycles); the hand-off views of the release layout and their
checks (views-5); and CI's `.ci/run` on a clean clone of commit 6c791ec with an empty HOME, which passed in 837 s.

What is open, in `tb/pending`:

- The area target: 7.5% against 12% (area-1). The three levers gave less than estimated, and the staging
  registers named as a fourth were not registers. What remains is the arithmetic of the power iteration and the
  covariance unit, which the step schedule sets, the lanes' accumulators and the output FIFO's fixed depth.
- The trunk check reads 99.999% against 100%: 1.3 um in eight pieces, 0.63 um at a scan clock gate's CLK pin and
  0.68 um of Metal5 wire ends beside the grid, where the wider wire would break a design rule (trunk-4,
  closure-1). It was 31.8 um on the first pass and 20.1 um on release 1.2. `make signoff` exits with an error
  for this check alone, after the sign-off has run in full.
- tool: the sign-off's electrical check holds clock pins to the design's 0.5 ns, not to the constraints' 0.25 ns
  clock-path limit, so it passed a clock pin at 0.2595 ns on the first pass (extract-2). The own timing report
  (`make timing-report`) checks clock pins against 0.25 ns and stands in; release 2.0 reads 0.2427 ns
  (row `clock_pin_transition`).

Weaknesses found and listed, not fixed:

- Surviving mutants: 6 and 92 need inputs that the interface leaves undefined (mutants-2, mutants-3, mutants-4),
  and 107 is equivalent, as `make issue-grid` proves (mutants-4). No bench additions were written for them.
- The 80-cycle bound is asserted, but the bench's largest figure is 22 cycles: the derived worst case of six
  fingers ahead is never reached, and four and five lanes are not simulated (bound-1).
- A host that disables, rewrites and enables a finger again within 37 cycles could change the configuration
  word under the event line; the bus's transfer time makes it impossible in practice, but it is not proved.
- The equivalence check of the RTL against the final netlist rests on random simulation for part of the
  combiner's products, as the sign-off's rtl check notes.
- The touch-up's second pass gave different results on a development build resumed from intermediate stages and
  on a clean build of the same commit; the cause was not found (closure-1). Clean builds of the release commit
  give the same layout.
- The worst clock transition has 7.3 ps of margin at slow, at the branch buffer of `u_ftab`'s clock.

Checks skipped or not run, with the reason:

- Magic's full DRC rules could not run at this size: on release 1.1's GDS the sign-off's run ended in its
  time-out after 120 minutes, and on release 1.2's it was stopped by hand after 62 minutes.
- The kit's density rules were not checked, because the block carries no metal fill; fill belongs to the chip.
- The stricter antenna deck for hardened blocks was not run; the sign-off's antenna check passed.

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
    make cases          # regenerate tests/cases from the model

`signoff run signoff/baobab_rake.toml` is the sign-off; only SIGNOFF PASS counts as signed off. `make signoff`
exits with an error while any own check misses its target, as the trunk share does now, after the sign-off has
run in full. The kit's extra DRC rules run with
`signoff run signoff/baobab_rake.toml --only drc -D decks=extra --out build/signoff/drc-extra`.
