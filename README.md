# baobab-rake

baobab-rake is the four-antenna eigen-beam space-time rake receiver of one sector of a WCDMA base-station
uplink modem. It takes 2x-oversampled chips from four antennas, despreads the DPCCH and DPDCH of every
assigned finger, tracks each finger's principal spatial eigenvector by power iteration on its pilot
covariance, and combines each user's fingers into 16-bit I/Q soft symbols for the decoder. It is one flat
level, `baobab_rake`, in IHP SG13G2, closed at 115.2 MHz at the slow corner with OCV and a 6% end-of-life
derate. It is built with three lanes (72 fingers) and eight SRAM macros, because three is the lane count
whose first synthesis lies nearest the planned 32,000 cells (see the specification, section Lanes).

![routed layout](doc/layout.png)

The picture is the routed design of release 2.0's first full pass (run first-2.0; west: three chip buffers with
their lanes; east: the stack of accumulator, covariance, weight and finger-table SRAMs; the datapaths between
them). The placed design is in doc/layout_placed.png.

## Status

Release 2.0 is a new all-layer tape-out of revision 1.3's function with less standard-cell area (specification,
section Release 2.0). Its first part is done: revision 1.3 is folded into the main line, the area levers are
built, the outline is drawn again, a first full pass has run on the new layout, and the RTL is frozen. Closure
to SIGNOFF PASS and the release follow, once the locked limits carry the new outline. **Release 2.0 is not
signed off.**

Commit 7563393 builds release 1.3 (release 1.2's base layers with its metal-only revision, SIGNOFF PASS for
both, run release-1.3); its patches, layout patch, base record and the revision's sign-off configuration left
the main line after it. Revision 1.3's frame-slip status bit and ID value (0xBA0B_0103) are now part of `rtl/`,
the model, the testbench and `tests/cases/`, which equal the locked bench and cases of revision 1.3.

RTL freeze. The RTL is frozen at commit e2a3bb8 (a comment of the power iteration was corrected afterwards),
and with it the outline: 2,647.68 um by 1,765.26 um, a die of 4,673,844 um2, drawn for 53% at 3:2 from the
last synthesis (53.0% at the floorplan, 59.1% routed), and given to the flow as fixed numbers (`make outline`
derives them). Later RTL changes need a reason from a report, a review or a failing test.

Area. The RTL rebuilds the combiner's events from the finger table instead of storing them, reads the
convergence copies' y again from the DPCCH accumulator, and synthesis now uses the Q-only flip-flop. At
synthesis the standard-cell area is 1,289,979 um2 in 90,401 cells, 7.5% below release 1.2's 1,394,175 um2 in
92,240 cells (8.9% with registers at their scan twins' area), against a target of 12%: open (run area-1).

The first full pass (run first-2.0, the RTL of e2a3bb8 with the outline of fe535fb) ends in **SIGNOFF FAIL**,
27 checks passed: electrical (one pin at 0.51 ns against 0.5 ns; `haddr[7]` and `haddr[9]` without a port
buffer), the die-area goal (the locked limit is release 1.2's outline) and the record (the figures moved with
the new die, and were recorded again on this layout). Every other check passes, timing, DRC and LVS among them.
CI's `.ci/run` on a clean clone of commit 55f3df9 with an empty HOME passed in 877 s.

| target | limit | measured | run |
|---|---|---|---|
| whole sign-off of the first release 2.0 layout | SIGNOFF PASS | SIGNOFF FAIL (27 passed; electrical, goals, record failed) | first-2.0 |
| standard-cell area at synthesis, against release 1.2's 1,394,175 um2 | 12% less | 7.5% less (1,289,979 um2), 8.9% with scan twins | area-1 |
| synthesized cells at three / four / five lanes | 32,000 planned, 96,000 at most | 90,401 / 96,921 / 103,678 | area-1 |
| die area, fixed at RTL freeze | 4,673,750 to 4,673,950 um2 | 4,673,844 um2 | first-2.0 |
| outline | 3:2 at 53% | 1.500:1, 53.0% at the floorplan, 59.1% routed | first-2.0 |
| placed setup slack, slow corner, scan flip-flops, clock gates, OCV, derate, uncertainty | within 5% of the period | +0.117 ns | place-2.0 |
| setup slack, slow corner, OCV, end-of-life derate, 0.26 ns uncertainty | >= 0 in both modes | +0.399 ns (func), +2.944 ns (scan_shift) | first-2.0 |
| hold slack, every corner | >= 0 in both modes | +0.116 ns (fast) | first-2.0 |
| transition on data nets | 0.5 ns | 0.51 ns at one pin | first-2.0 |
| soft-symbol rate, full load (18 users of four fingers at SF 64) | 1,080 ksps at three lanes | 1,080.1 ksps | first-2.0 |
| testbench, twelve runs on the RTL and two watcher runs | BENCH PASS | 16 of 16 | first-2.0 |
| testbench on the synthesized and the final netlist, four starts each | BENCH PASS | 24 of 24 | first-2.0 |
| coverage, lines and branches, by the main bench alone | 90% | 99.1% / 97.4% | first-2.0 |
| mutants, all modules / control logic, by the main bench alone | 85% / 70% | 90.0% / 90.0% | first-2.0 |
| convergence: sixteenth weight write after the hand-over (RTL assertion) | 593 cycles | 515 to 531 cycles | first-2.0 |
| core clock skew (sign-off's); clock pin slew at the typical corner | 0.6 ns; 150 ps | 0.355 ns; 136.9 ps | first-2.0 |
| core skew with SRAM clock pins (own); each SRAM to its capture registers | 0.6 ns; 0.15 ns | 0.381 ns; 0.106 ns at most | first-2.0 |
| port registers about their mean, slow corner | 0.2 ns (sign-off 0.5 ns) | 0.063 ns (own), 0.117 ns (sign-off) | first-2.0 |
| non-leaf clock wire on Metal4 and Metal5 at double width | 100% | 99.98% (31.8 um elsewhere; open) | first-2.0 |
| spare cells: farthest row site from each kind | 140 um | 131 to 195 um; 99.86 to 100% of sites within (open) | first-2.0 |
| idle over full-load standard-cell power | 15% | 6.6% (7.5 / 114.4 mW) | first-2.0 |
| power on the full-load workload, typical corner | reported | 115.4 mW | first-2.0 |
| static IR drop per rail, sources at the chip's TopMetal2 rail crossings | 2% | 0.053% | first-2.0 |
| DRC, the kit's main rules (590) | no marker | none | first-2.0 |
| LVS, routing, antennas, equivalence, RTL match, crossings | pass | pass | first-2.0 |
| reset: no control output unknown after the minimum reset; scan shift through every chain | pass | pass | first-2.0 |

Release 1.3's figures, its hand-off views and their comparison with an independent timer, and its DRC with the
kit's extra rules are in runs/release-1.3.rst and runs/release-1.2.rst; they belong to commit 7563393.

What is closed for release 2.0: the fold-in under the locked bench and cases, the area inventory and its three
levers, the specification of the changed units and its review (design review, section Review of release 2.0),
the RTL with both step assertions holding in every bench run, the bench, coverage and mutant bars on it, the new
outline and floorplan, placed timing, and a first full pass to GDS with the own checks and a whole sign-off.

What is open, in `tb/pending`:

- The area target: 7.5% against 12% (area-1). The three levers gave less than estimated, and the staging
  registers named as a fourth were not registers. What remains is the arithmetic of the power iteration and the
  covariance unit, which the step schedule sets, the lanes' accumulators and the output FIFO's fixed depth.
- One pin over the 0.5 ns transition limit at 0.51 ns, and two AHB address inputs whose port buffers the clock
  tree stage's timing repair removed (first-2.0).
- The trunk check reads 99.98% against 100%: 31.8 um of tapers at tree buffer outputs, clock-gate CLK pins and
  wire ends (20.1 um on release 1.2). It stays open after three attempts; a further attempt is made only at the
  taper itself (design review, A5).
- The spare-cell lattice leaves a hole at the west edge beside the lane 1 region, where the farthest row sites
  are up to 195 um from a spare of some kinds (first-2.0).

Weaknesses found and listed, not fixed:

- Surviving mutants: 6 and 92 need inputs that the interface leaves undefined (mutants-2, mutants-3, mutants-4),
  and 107 is equivalent, as `make issue-grid` proves (mutants-4). No bench additions were written for them.
- The event line's branch for a user segment that wraps at the frame end is not reached by the locked bench; its
  own testbench (`make test-line`) covers it at three, four and five lanes, and a mutant there would survive the
  sign-off's mutant check (design review, B8). The `framewrap` case set reaches it in the whole block, and
  `tb/additions.patch` adds it to the zeroweak run once the bench's lock is renewed. On a patched copy every
  run passes, and two mutants of the branch fail the zeroweak run that the locked bench passes (wrap-1).
- The bound that the covariance unit's first read of a pilot symbol follows its completion within 80 cycles,
  on which the power iteration's read of y again rests, is derived from queue depths, not measured; the
  five-lane port schedule of that read was checked on a scratch bench, not by the locked bench, which runs 72
  fingers.
- A host that disables, rewrites and enables a finger again within 37 cycles could change the configuration
  word under the event line; the bus's transfer time makes it impossible in practice, but it is not proved.
- The equivalence check of the RTL against the final netlist rests on random simulation for part of the
  combiner's products, as the sign-off's rtl check notes.

Checks skipped or not run, with the reason:

- On the release 2.0 layout: the kit's extra DRC rules, which belong to the closure. The hand-off views of the
  closing layout pass their read-back and arc check (views-5), but no sign-off has yet read that layout, so
  their slack was compared with the sign-off of the build before it.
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
    make handoff        # the views for chip integration in build/handoff, each read back by its consumer
    make handoff-check  # every port arc of the views against standalone sta on the hand-off files
    make cases          # regenerate tests/cases from the model

`signoff run signoff/baobab_rake.toml` is the sign-off; only SIGNOFF PASS counts as signed off. `make signoff`
exits with an error while any own check misses its target, as the trunk share does now, after the sign-off has
run in full. The kit's extra DRC rules run with
`signoff run signoff/baobab_rake.toml --only drc -D decks=extra --out build/signoff/drc-extra`.
