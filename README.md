# baobab-rake

baobab-rake is the four-antenna eigen-beam space-time rake receiver of one sector of a WCDMA base-station
uplink modem. It takes 2x-oversampled chips from four antennas, despreads the DPCCH and DPDCH of every
assigned finger, tracks each finger's principal spatial eigenvector by power iteration on its pilot
covariance, and combines each user's fingers into 16-bit I/Q soft symbols for the decoder. It is one flat
level, `baobab_rake`, in IHP SG13G2, closed at 115.2 MHz at the slow corner with OCV and a 6% end-of-life
derate. It is built with three lanes (72 fingers) and eight SRAM macros, because three is the lane count
whose first synthesis lies nearest the planned 32,000 cells (see the specification, section Lanes).

![routed layout](doc/layout.png)

The picture is the routed design of release 1.1 (west: three chip buffers with their lanes; east: the stack of
accumulator, covariance, weight and finger-table SRAMs; the datapaths between them). The placed design is in
doc/layout_placed.png.

## Status

Release 1.1 was built from commit 1daa5fa on a fresh clone with an empty build folder, by `make signoff`,
`make handoff` and a sign-off run with `--release` on that build (run release-1.1; to fit the session, the
`--release` run started as soon as the layout existed and ended before `make signoff` began its own). Both the whole sign-off of `make signoff` and the `--release` run give **SIGNOFF PASS** (29 checks passed;
lock, frozen, rebuilt, levels and faults not applicable).
Two of the project's own checks stay open, listed in `signoff/pending`: the share of non-leaf clock wire on
Metal4 and Metal5 at double width is 99.99% (13.7 um off the rule) against 100%, and the port registers'
spread about their mean at the slow corner is 0.216 ns against the project's 0.2 ns (the sign-off's clocks
check passes). Because own checks are open, the design is **not signed off in full**; everything the sign-off
judges is closed.

Changed since release 1.0 (commit 5daa0b7), with the RTL and the outline as frozen:

- The clock pins are on Metal4 at the trunk width, the root buffers sit over them, and every trunk pin gets a
  via stack, in the ECO round too: off-rule trunk wire 71.7 um to 13.7 um (trunk-3).
- Both resets are trees of strong buffers built from their loads' positions before the clock tree: the core
  reset's functional recovery rose from 0.431 ns to 5.808 ns at the slow corner, and the scan-mode bound from 0.680 ns to 6.359 ns (reset-1, release-1.1).
- The covariance update logic is kept in the channel of the `u_cov` capture registers: the capture to
  `magnitude` paths went from 0.179 ns to 0.775 ns, and the worst setup path is now in the power
  iteration's complex multiply (paths-3, release-1.1).
- The hand-off SPEF is the sign-off's extraction, and every arc of every view carries the block's derates;
  the views agree with an independent timer within 8 ps (views-2, release-1.1).
- The ECO and touch-up rounds time on the sign-off's extraction, and each CI run starts from an empty build
  folder that it removes at the end.

The RTL was frozen at commit c03a54a, and so is the outline: 2,716.8 x 1,821.96 um, a die of 4,949,901 um2,
drawn for 53% utilization at 3:2 and given to the flow as fixed numbers. One change followed, for a reason
from a sign-off report: the output FIFO keeps `sym_ready` at its port registers (commit e7b3a74, listed in the
specification, section Floorplan and clock tree).

Every figure comes from release-1.1 (commit 1daa5fa) unless its row names another run.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, slow corner, OCV, end-of-life derate, 0.26 ns uncertainty | >= 0 in both modes | +0.313 ns (func), +2.990 ns (scan_shift) | release-1.1 |
| hold slack, every corner | >= 0 in both modes | +0.129 ns (fast) | release-1.1 |
| own derated timing report on the routed database | same as above | +0.313 ns setup (func slow), +0.129 ns hold (fast) | release-1.1 |
| reset recovery, core reset from its synchronizer, slow corner | >= 0 | +5.808 ns (0.431 ns in release 1.0); scan-mode bound +6.359 ns | release-1.1 |
| reset removal, every group | >= 0 | +0.401 ns at least (hresetn, fast); core reset +0.610 ns | release-1.1 |
| soft-symbol rate, full load (18 users of four fingers at SF 64) | 1,080 ksps at three lanes | 1,080.1 ksps | release-1.1 |
| die area, fixed at RTL freeze | 4,949,800 to 4,950,000 um2 | 4,949,901 um2 | release-1.1 |
| testbench, twelve runs on the RTL, and the idle run with the clock-gate watch | BENCH PASS | 16 of 16 | release-1.1 |
| testbench on the synthesized and the final netlist, four starts each | BENCH PASS | 24 of 24 | release-1.1 |
| coverage, lines and branches, by the main bench alone | 90% | 98.9% / 97.1% | release-1.1 |
| mutants, all modules / control logic, by the main bench alone (what a release counts) | 85% / 70% | 86.7% / 95% (93.3% with the clock-gate watch, release-1.0) | release-1.1 |
| core clock skew (sign-off's, registers); clock pin slew at the typical corner | 0.6 ns; 150 ps | 0.321 ns; 113.1 ps | release-1.1 |
| core skew with SRAM clock pins; each SRAM to its capture registers | 0.6 ns; 0.15 ns | 0.346 ns; 0.144 ns at most | release-1.1 |
| port registers about their mean, slow corner | 0.2 ns (sign-off 0.5 ns) | 0.216 ns (own; open), 0.128 ns (sign-off) | release-1.1 |
| clock insertion at the port registers, slow corner (for the chip's budget) | reported | clk_core 1.78 ns, hclk 0.54 ns (sign-off's means) | release-1.1 |
| non-leaf clock wire on Metal4 and Metal5 at double width | 100% | 99.99% (13.7 um elsewhere; open) | release-1.1, trunk-3 |
| idle over full-load standard-cell power | 15% | 4.2% (5.3 / 125.9 mW) | release-1.1 |
| power on the full-load workload, typical corner | reported | 124.0 mW | release-1.1 |
| static IR drop per rail, sources at the chip's TopMetal2 rail crossings | 2% | 0.062% VDD, 0.083% VSS | release-1.1 |
| outline | 3:2 at 53% | 1.499:1, 52.9% at the floorplan, 58.5% routed | release-1.1 |
| synthesized cells | 32,000 planned, 64,000 set, 96,000 at most | 92,232 | release-1.1 |
| DRC, the kit's main rules (590) | no marker | none | release-1.1 |
| DRC, the kit's main and extra rules (862) | no marker | none on release 1.0's layout; not run on 1.1's | drc-extra-2 |
| LVS, routing, antennas, equivalence, RTL match, crossings, record | pass | pass | release-1.1 |
| reset: no control output unknown after the minimum reset; scan shift through every chain | pass | pass | release-1.1 |
| hand-off views, each read back by its consumer | pass | pass (read-back record in build/handoff) | release-1.1 |
| hand-off views' port arcs against an independent timer with derates, every mode and corner | within 10 ps | within 8 ps (AHB hold at slow) | release-1.1 |

What is closed: the specification and its review, the reference model and its cases, the RTL at full size,
the testbench on the RTL and on both netlists, the constraints by mode, the whole flow to GDS with its ECO and
touch-up stages, timing in both modes at every corner, slew, DRC, LVS, power and IR drop, the reset trees, the
deliverable reports (`make reports`) and the hand-off views (`make handoff`), each read back by the program that
consumes it and compared with an independent timer (`make handoff-check`).

What is open, in `signoff/pending`:

- The trunk check reads 99.99% against 100% (trunk-3). The 13.7 um left are tapers of 0.02 to 0.63 um that
  the router writes where it leaves `sg13g2_buf_2` outputs (12.0 um at 53 pins) and clock-gate CLK pins and
  at wire ends. Three distinct attempts (route-6, route-7, trunk-3) took the figure from 181.3 um to here;
  the router keeps no rule width at those pins.
- The port registers' spread at slow is 0.216 ns against the project's 0.2 ns. Eight sample-writer registers
  on one leaf of the tree arrive 0.21 ns after the group's mean; the ECO balance strengthened their leaf
  buffer (0.016 ns) but cannot rebuild the branch.

Weaknesses found and listed, not fixed:

- The core reset's removal at the fast corner fell from 0.732 ns to 0.610 ns with the faster tree
  (reset-1); it is met.
- Surviving mutants 0, 5 and 92 need inputs that the interface leaves undefined (mutants-2, mutants-3).
  The clock-gate watch that catches 11 and 17 is a second bench of the idle run, which a sign-off release run
  does not count (86.7% by the main bench alone, still above the 85% bar).
- The worst setup path (0.313 ns) is the power iteration's complex multiply, where the launch register's
  leaf of the gated tree is 0.316 ns later than the capture register's (release-1.1).
- The trunk figure moves from layout to layout with the router's pin tapers (5.4 um on the trunk work alone,
  13.7 um integrated, with the same flow; trunk-3).
- On release 1.0's layout, sign-off's typical-corner setup read 24 ps apart from the independent timer on the
  hand-off files at one `sym_ready` endpoint, from how the input delay's reference pin is timed (views-2);
  slow and fast agreed. It was not looked at again on release 1.1.

Checks skipped or not run, with the reason:

- The kit's extra DRC rules are not in the whole sign-off run (`decks_release`), because they run on one core
  for an hour at this size; they were run on release 1.0's layout (drc-extra-2), not on release 1.1's.
- The kit's density rules were not checked, because the block carries no metal fill; fill belongs to the chip.
- Magic's full DRC rules were not run.
- The sign-off's lock check has nothing to compare in a clone outside the project's workspace; run in the
  project's own checkout, with the release commit's files, it passes (release-1.1).
- The stricter antenna deck for hardened blocks was not run; the sign-off's antenna check passed.
- No chip-level router or timer has read the hand-off views beyond the read-back and the independent timer,
  and the supply netlist has not been through LVS.
- The equivalence check of the RTL against the final netlist rests on random simulation for part of the
  combiner's products, as the sign-off's rtl check notes; the placed netlist's equivalence check passes.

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
