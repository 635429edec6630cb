# baobab-rake

baobab-rake is the four-antenna eigen-beam space-time rake receiver of one sector of a WCDMA base-station
uplink modem. It takes 2x-oversampled chips from four antennas, despreads the DPCCH and DPDCH of every
assigned finger, tracks each finger's principal spatial eigenvector by power iteration on its pilot
covariance, and combines each user's fingers into 16-bit I/Q soft symbols for the decoder. It is one flat
level, `baobab_rake`, in IHP SG13G2, closed at 115.2 MHz at the slow corner with OCV and a 6% end-of-life
derate. It is built with three lanes (72 fingers) and eight SRAM macros, because three is the lane count
whose first synthesis lies nearest the planned 32,000 cells (see the specification, section Lanes).

![routed layout](doc/layout.png)

The picture is the routed design of release 1.0 (west: three chip buffers with their lanes; east: the stack of
accumulator, covariance, weight and finger-table SRAMs; the datapaths between them). The placed design is in
doc/layout_placed.png.

## Status

Release 1.0 was built from commit 5daa0b7 on a fresh clone with an empty build folder, by `make signoff` and
`make handoff` (run release-1.0). The sign-off gives **SIGNOFF PASS** (29 checks passed; lock, frozen, rebuilt, levels and faults not applicable).
One of the project's own checks stays open: the share of non-leaf clock wire on Metal4 and Metal5 at double
width is 99.94% against 100%, listed in `signoff/pending`. Because an own check is open, the design is **not
signed off in full**; everything the sign-off judges is closed.

The RTL was frozen at commit c03a54a, and so is the outline: 2,716.8 x 1,821.96 um, a die of 4,949,901 um2,
drawn for 53% utilization at 3:2 and given to the flow as fixed numbers. One change followed, for a reason
from a sign-off report: the output FIFO keeps `sym_ready` at its port registers (commit e7b3a74, listed in the
specification, section Floorplan and clock tree).

Every figure comes from release-1.0 (commit 5daa0b7) unless its row names another run.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, slow corner, OCV, end-of-life derate, 0.26 ns uncertainty | >= 0 in both modes | +0.179 ns (func), +0.680 ns (scan_shift) | release-1.0 |
| hold slack, every corner | >= 0 in both modes | +0.107 ns (fast) | release-1.0 |
| own derated timing report on the routed database | same as above | equal to the sign-off's at both corners | release-1.0 |
| data slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass (19 of 19); worst slew 0.417 ns | release-1.0 |
| soft-symbol rate, full load (18 users of four fingers at SF 64) | 1,080 ksps at three lanes | 1,080.1 ksps | release-1.0 |
| die area, fixed at RTL freeze | 4,949,800 to 4,950,000 um2 | 4,949,901 um2 | release-1.0 |
| testbench, twelve runs on the RTL, and the idle run with the clock-gate watch | BENCH PASS | 16 of 16 items | release-1.0 |
| testbench on the synthesized and the final netlist, four starts each | BENCH PASS | 24 of 24 | release-1.0 |
| coverage, lines and branches | 90% | 98.9% / 97.3% (98.9% / 97.1% by the main bench alone) | release-1.0 |
| mutants, all modules / control logic | 85% / 70% | 93.3% / 95% (86.7% / 95% by the main bench alone) | release-1.0 |
| core clock skew (sign-off's, registers); clock pin slew at the typical corner | 0.6 ns; 150 ps | 0.323 ns; 112.8 ps | release-1.0 |
| core skew with SRAM clock pins; each SRAM to its capture registers | 0.6 ns; 0.15 ns | 0.380 ns; 0.105 ns at most | release-1.0 |
| port registers about their mean, slow corner | 0.2 ns (sign-off 0.5 ns) | 0.112 ns (own), 0.103 ns (sign-off) | release-1.0 |
| clock insertion at the port registers, slow corner (for the chip's budget) | reported | clk_core 2.08 ns, hclk 0.65 ns (sign-off's means) | release-1.0 |
| non-leaf clock wire on Metal4 and Metal5 at double width | 100% | 99.94% (71.7 um elsewhere; open) | release-1.0, trunk-2 |
| idle over full-load standard-cell power | 15% | 4.3% (5.5 / 128.3 mW) | release-1.0 |
| power on the full-load workload, typical corner | reported | 126.0 mW | release-1.0 |
| static IR drop per rail, sources at the chip's TopMetal2 rail crossings | 2% | 0.070% VDD, 0.056% VSS | release-1.0 |
| outline | 3:2 at 53% | 1.499:1, 52.9% at the floorplan, 58.7% routed | release-1.0 |
| synthesized cells | 32,000 planned, 64,000 set, 96,000 at most | 92,232 | release-1.0 |
| DRC, the kit's main rules (590) | no marker | none | release-1.0 |
| DRC, the kit's main and extra rules (862), on the same layout | no marker | none | drc-extra-2 (5daa0b7) |
| LVS, routing, antennas, equivalence, RTL match, crossings, record | pass | pass | release-1.0 |
| reset: no control output unknown after the minimum reset; scan shift through every chain | pass | pass | release-1.0 |
| hand-off views, each read back by its consumer | pass | pass (read-back record in build/handoff) | release-1.0 |
| hand-off views' port arcs against an independent timer with derates, every mode and corner | within 10 ps | within 7.5 ps | views-2 |

What is closed: the specification and its review, the reference model and its cases, the RTL at full size,
the testbench on the RTL and on both netlists, the constraints by mode, the whole flow to GDS with its ECO and
touch-up stages, timing in both modes at every corner, slew, DRC, LVS, power and IR drop, the deliverable
reports (`make reports`) and the hand-off views (`make handoff`), each read back by the program that consumes it.

What is open, in `signoff/pending`: the project's own trunk check reads 99.94% of non-leaf clock wire on Metal4
and Metal5 at double width against 100% (trunk-1, trunk-2). The 71.7 um left is where the two clock ports leave
along the die edge on default-width Metal5 (56.8 um) and short stubs at buffer and clock-gate pins.

Weaknesses found and listed, not fixed:

- The functional reset's recovery path to the power iteration's phase register runs through 39 small
  buffers over 3.7 mm; it meets with 0.431 ns at the slow corner, down from 3.064 ns before the clock pin moved
  (paths-2).
- Surviving mutants 0, 5 and 92 need inputs that the interface leaves undefined (mutants-2, mutants-3).
  The clock-gate watch that catches 11 and 17 is a second bench of the idle run, which a sign-off release run does not count (86.7% by the main bench alone, still above the 85% bar).

Checks skipped or not run, with the reason:

- The kit's extra DRC rules are not in the whole sign-off run (`decks_release`), because they run on one core
  for an hour at this size. They ran once on the release layout as a run of the drc check alone (drc-extra-2),
  with no marker.
- The kit's density rules were not checked, because the block carries no metal fill; fill belongs to the chip.
- Magic's full DRC rules were not run.
- The sign-off's lock check has nothing to compare in a clone outside the project's workspace; run in the
  project's own checkout it passes (release-1.0).
- No sign-off `--release` run was made. Its bars count only the main bench for coverage and mutants (98.9% /
  97.1% and 86.7%, all above their bars).
- The stricter antenna deck for hardened blocks was not run; the sign-off's antenna check passed.
- No chip-level router or timer has read the hand-off views beyond the read-back, and the supply netlist has
  not been through LVS.
- The equivalence check of the RTL against the final netlist rests on random simulation for 507 of 39,335
  compare points in the combiner's products, as the sign-off's rtl check notes; the placed netlist's
  equivalence check passes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator (`make cases`) |
| `tests/cases/` | stimulus and expected outputs written by the model |
| `constraints/` | SDC by mode (`func`, `scan_shift`) |
| `flow/` | set-up and stage scripts of the layout flow, one per stage |
| `scripts/`, `checks/` | the project's own checks on the placed and routed design |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The project needs the installed `signoff` command (the sign-off), the four tools listed in
`tools/README.rst`, OpenROAD and KLayout, and the IHP SG13G2 kit under `$PDK_ROOT`. Make `build/` a link to a
folder outside the checkout first.

    make -k test        # the test command of CI: lock, design, bench, coverage and mutants, the flow through
                        # placement, equivalence, the early sign-off and the floorplan check
    make place report   # synthesis and layout through detailed placement, with placed timing
    make signoff        # everything to GDS, the project's own checks and the whole sign-off run
    make reports        # the timing, clock-trunk and power-ratio reports of the routed design, in build/reports
    make handoff        # the views for chip integration in build/handoff, each read back by its consumer
    make handoff-check  # every port arc of the views against standalone sta on the hand-off files
    make cases          # regenerate tests/cases from the model

`signoff run signoff/baobab_rake.toml` is the sign-off; only SIGNOFF PASS counts as signed off. `make signoff`
exits with an error while any own check misses its target, as the trunk share does now, after the sign-off has
run in full. The kit's extra DRC rules run with
`signoff run signoff/baobab_rake.toml --only drc -D decks=extra --out build/signoff/drc-extra`.
