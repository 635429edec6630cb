# baobab-rake

baobab-rake is the four-antenna eigen-beam space-time rake receiver of one sector of a WCDMA base-station
uplink modem. It takes 2x-oversampled chips from four antennas, despreads the DPCCH and DPDCH of every
assigned finger, tracks each finger's principal spatial eigenvector by power iteration on its pilot
covariance, and combines each user's fingers into 16-bit I/Q soft symbols for the decoder. It is one flat
level, `baobab_rake`, in IHP SG13G2, closed at 115.2 MHz at the slow corner with OCV and a 6% end-of-life
derate. It is built with three lanes (72 fingers) and eight SRAM macros, because three is the lane count
whose first synthesis lies nearest the planned 32,000 cells (see the specification, section Lanes).

![routed layout](doc/layout.png)

The picture is the routed design of release 1.2, whose cells and places revision 1.3 keeps (west: three chip buffers with their lanes; east: the stack of
accumulator, covariance, weight and finger-table SRAMs; the datapaths between them). The placed design is in
doc/layout_placed.png.

## Status

Release 2.0 is in work: a new all-layer tape-out of revision 1.3's function with the standard-cell area
recovered (specification, section Release 2.0). Revision 1.3's frame-slip status bit and ID value
(0xBA0B_0103) are now part of `rtl/`, the model, the testbench and `tests/cases/`, which equal the locked
bench and cases of revision 1.3. Commit 7563393 is the one that builds release 1.3 and release 1.2's base:
its `eco/` patches, layout patch, base record and the revision's sign-off configuration left the main line
after it. The figures below are release 1.3's and release 1.2's until release 2.0's runs replace them.

Release 1.3 is release 1.2's base layers with a metal-only revision, built from commit 7563393 on a fresh clone
with an empty build folder (run release-1.3). Its base's sign-off gives **SIGNOFF PASS** (29 checks passed),
and the revision's sign-off and its `--release` run give **SIGNOFF PASS** (30 checks passed, with its frozen
table and goals). The own trunk check stays open on both layouts (99.99% against 100%), so the design is
**not signed off in full**.

What revision 1.3 changes (specification, section Revision 1.3; integration notes, section Revision 1.3):

- STATUS bit 2, `frame_slip`, is set by a frame mark off the 76,800-sample boundary once the block has started,
  and cleared by a STATUS write of any value, which now gets OKAY, or by the core reset. ID reads 0xBA0B_0103:
  bits [11:8] carry the metal revision.
- At commit 7563393 the RTL, bench and model changes are patches that make applies to a copy in the build
  folder, and the layout patch takes 33 spares of six clusters by name and routes only the 77 nets that it
  creates or reconnects; the router moved 264 neighbours beside them by short jogs, each listed with the patch
  wire beside it.
- No cell is added, removed, moved or resized, the clock tree, pins and outline are kept, and TopMetal1,
  TopVia1, TopMetal2 and TopVia2 are unchanged (the sign-off's frozen check). The masks that change are Metal1
  to Metal5 and Via1 to Via4. The LEF abstract of the hand-off is unchanged.
- The new paths have +3.380 ns of setup slack at the slow corner and +0.191 ns of hold at the fast corner, and
  their transition is 0.441 ns at most.
- 2,424 spares are left; around the used clusters the nearest spare of a type lies up to 242 um away, so
  97.4 to 100% of the row sites keep a spare of each type within 140 um.

The RTL was frozen at commit c03a54a, and so is the outline: 2,716.8 x 1,821.96 um, a die of 4,949,901 um2,
drawn for 53% utilization at 3:2 and given to the flow as fixed numbers. One change followed, for a reason
from a sign-off report: the output FIFO keeps `sym_ready` at its port registers (commit e7b3a74, listed in the
specification, section Floorplan and clock tree).

Each row names the run that made its figure: release-1.3 (commit 7563393) for the revision, release-1.2 (commit
9489076) for the base layers, which the revision keeps; on the revised layout, setup, hold, skew, the port
registers and the trunk read the same, and power 128.600 mW against 128.596 mW (release-1.3, own checks).

| target | limit | measured | run |
|---|---|---|---|
| revision 1.3: whole sign-off of the revised layout, and its --release run | SIGNOFF PASS | SIGNOFF PASS (30 passed) | release-1.3 |
| revision 1.3: whole sign-off of the rebuilt base | SIGNOFF PASS | SIGNOFF PASS (29 passed) | release-1.3 |
| revision 1.3: rebuilt base against the release 1.2 record (instances, layers below Metal1) | same | BASE IDENTITY PASS | release-1.3 |
| revision 1.3: cells added, removed, moved, resized; top metals and their vias | 0; unchanged | 0; unchanged | release-1.3 |
| revision 1.3: nets rerouted, against the patch's list | 341 at most | 340 (77 of the patch, 264 neighbours, one tie net's wire removed) | release-1.3 |
| revision 1.3: new paths, setup at slow / hold at fast / transition | >= 0 / >= 0 / 0.5 ns | +3.380 ns / +0.191 ns / 0.441 ns | release-1.3 |
| revision 1.3: frame_slip run on the RTL, the resynthesized and the revised netlist | BENCH PASS | pass (14 cases) | release-1.3 |
| revision 1.3: coverage and mutants of the patched RTL, main bench alone | 90%; 85% / 70% | 99.0% / 97.3%; 86.7% / 95% | release-1.3 |
| revision 1.3: spares used and left; row sites within 140 um of each type | reported | 33 and 2,424; 97.4 to 100% | release-1.3 |
| revision 1.3: hand-off views' port arcs against an independent timer | within 10 ps | within 7.4 ps | release-1.3 |
| revision 1.3: DRC, the kit's main and extra rules (862), on the release 1.3 GDS | no marker | none | release-1.3 |
| setup slack, slow corner, OCV, end-of-life derate, 0.26 ns uncertainty | >= 0 in both modes | +0.371 ns (func), +2.902 ns (scan_shift) | release-1.2 |
| hold slack, every corner | >= 0 in both modes | +0.138 ns (fast) | release-1.2 |
| own derated timing report on the routed database | same as above | +0.371 ns setup (func slow), +0.138 ns hold (fast) | release-1.2 |
| reset recovery, core reset from its synchronizer, slow corner | >= 0 | +5.455 ns; scan-mode bound +6.036 ns | release-1.2 |
| reset removal, every group | >= 0 | +0.409 ns at least (hresetn, fast); core reset +0.594 ns | release-1.2 |
| soft-symbol rate, full load (18 users of four fingers at SF 64) | 1,080 ksps at three lanes | 1,080.1 ksps | release-1.2 |
| die area, fixed at RTL freeze | 4,949,800 to 4,950,000 um2 | 4,949,901 um2 | release-1.2 |
| testbench, twelve runs on the RTL, and the idle run with the clock-gate watch | BENCH PASS | 16 of 16 | release-1.2 |
| testbench on the synthesized and the final netlist, four starts each | BENCH PASS | 24 of 24 | release-1.2 |
| coverage, lines and branches, by the main bench alone | 90% | 98.9% / 97.1% | release-1.2 |
| mutants, all modules / control logic, by the main bench alone (what a release counts) | 85% / 70% | 86.7% / 95% | release-1.2 |
| core clock skew (sign-off's, registers); clock pin slew at the typical corner | 0.6 ns; 150 ps | 0.373 ns; 107.6 ps | release-1.2 |
| core skew with SRAM clock pins (own); each SRAM to its capture registers | 0.6 ns; 0.15 ns | 0.398 ns; 0.129 ns at most | release-1.2 |
| port registers about their mean, slow corner | 0.2 ns (sign-off 0.5 ns) | 0.065 ns (own), 0.077 ns (sign-off) | release-1.2 |
| spare flip-flops near the port registers, about the port registers' mean, slow corner | 0.2 ns | 0.102 ns (8 flip-flops) | release-1.2 |
| clock insertion at the port registers, slow corner (for the chip's budget) | reported | clk_core 1.80 ns, hclk 0.65 ns (sign-off's means) | release-1.2 |
| non-leaf clock wire on Metal4 and Metal5 at double width | 100% | 99.99% (20.1 um elsewhere, 0.04 um of it on branches that clock spares alone; open) | release-1.2 |
| spare cells: every one present, placed, tied, open, dont_touch; farthest row site from each type | 140 um | SPARES PASS; 135.8 um (sg13g2_sdfrbp_1) at most | release-1.2 |
| idle over full-load standard-cell power | 15% | 6.2% (7.9 / 128.6 mW) | release-1.2 |
| power on the full-load workload, typical corner | reported | 126.6 mW | release-1.2 |
| static IR drop per rail, sources at the chip's TopMetal2 rail crossings | 2% | 0.095% VDD, 0.063% VSS | release-1.2 |
| outline | 3:2 at 53% | 1.499:1, 52.9% at the floorplan, 59.3% routed | release-1.2 |
| synthesized cells | 32,000 planned, 64,000 set, 96,000 at most | 92,232 | release-1.2 |
| DRC, the kit's main rules (590) | no marker | none | release-1.2 |
| DRC, the kit's main and extra rules (862) | no marker | none | release-1.2 |
| LVS, routing, antennas, equivalence, RTL match, crossings, record | pass | pass | release-1.2 |
| reset: no control output unknown after the minimum reset; scan shift through every chain | pass | pass | release-1.2 |
| hand-off views, each read back by its consumer | pass | pass (read-back record in build/handoff) | release-1.2 |
| hand-off views' port arcs against an independent timer with derates, every mode and corner | within 10 ps | within 7.4 ps (AHB hold at slow) | release-1.2 |
| hand-off SDC's worst setup and hold against sign-off's, every corner | reported | within 0.5 ps (5.0 ps at typical on release 1.1's files) | views-3 |

What is closed: the specification and its review, the reference model and its cases, the RTL at full size,
the testbench on the RTL and on both netlists, the constraints by mode, the whole flow to GDS with its spare
cells, ECO and touch-up stages, timing in both modes at every corner, slew, DRC with the kit's main and extra
rules, LVS, power and IR drop, the reset trees, the port registers' spread, the deliverable reports (`make
reports`) and the hand-off views (`make handoff`), each read back by the program that consumes it and compared
with an independent timer (`make handoff-check`); and revision 1.3 as a metal-only patch on the rebuilt base,
with its own sign-off, frozen table and goals.

What is open, in `tb/pending`:

- The trunk check reads 99.99% against 100%. The 20.1 um left are tapers of 0.02 to 0.63 um that the router
  writes where it leaves `sg13g2_buf_2` outputs (18.4 um at 69 pins) and clock-gate CLK pins and at wire
  ends. Three distinct attempts (route-6, route-7, trunk-3) took the figure from 181.3 um to 13.7 um on
  release 1.1; with the spares the tree has 465 nets above the leaf level instead of 386, and more
  `sg13g2_buf_2` outputs among them. The branches that clock spares alone have stronger drivers, which took
  their share from 5.7 um to 0.04 um (two 20 nm pieces at the edge of the u_cov SRAM), so the spares still
  add 0.04 um.

Weaknesses found and listed, not fixed:

- Three of revision 1.3's fourteen new cases (mark_without_valid, mark_on_boundary, first_mark) pass on the
  unpatched RTL as well, because the bit never sets on release 1.2; each was seen to fail only on a scratch
  variant of the patched RTL with that term of the set logic removed (release-1.3). set_with_clear is exact
  only in the second bench, which binds a watcher on the register block; on a netlist it cannot tell a clear
  that wins by one cycle. mark_index_bits sets index bits 1 to 12 alone; 13 to 16 rest on the equivalence proof.
- The router moved 264 neighbours of the patch's nets by short jogs; they are listed by name, not held in
  place. The revision's status flip-flop is off the scan chains, and its reset comes from a leaf 270 um away,
  because every nearer leaf drives the kit's fanout limit of eight.

- The spare flip-flops are clocked from the start, which puts them and the tree's branches to them on the
  ungated clock: idle power rose from 5.3 mW to 7.9 mW (6.2% of full load, against 15%), and full load
  from 125.9 mW to 128.6 mW of standard-cell power.
- The core reset's removal at the fast corner is 0.594 ns (0.732 ns on release 1.0, 0.610 ns on 1.1); it is
  met.
- Surviving mutants 0, 5 and 92 need inputs that the interface leaves undefined (mutants-2, mutants-3).
  The clock-gate watch that catches 11 and 17 is a second bench of the idle run, which a sign-off release run
  does not count (86.7% by the main bench alone, still above the 85% bar).
- The worst setup path (0.371 ns) is the power iteration's `phase` register to `norm2`, 42 levels, where the
  launch register's clock is 0.306 ns later than the capture register's.
- The trunk figure moves from layout to layout with the router's pin tapers (5.4 um on the trunk work alone,
  13.7 um integrated on release 1.1, 20.1 um with the spares, with the same method).

Checks skipped or not run, with the reason:

- Magic's full DRC rules (`signoff/decks_magic.toml`) could not run at this size: on release 1.1's GDS the
  sign-off's run ended in its time-out after 120 minutes, with Magic still reading the flattened layout, and
  on release 1.2's GDS it was stopped by hand after 62 minutes at the same step, so that the memory of the
  release's sign-off runs was not at risk.
- The kit's density rules were not checked, because the block carries no metal fill; fill belongs to the chip.
- The sign-off's lock check has nothing to compare in a clone outside the project's workspace; run in the
  project's own checkout, whose locked files equal the release commit's, it passes.
- The stricter antenna deck for hardened blocks was not run; the sign-off's antenna check passed.
- No chip-level router or timer has read the hand-off views beyond the read-back and the independent timer,
  and the supply netlist has not been through LVS.
- The equivalence check of the RTL against the final netlist rests on random simulation for part of the
  combiner's products, as the sign-off's rtl check notes; the placed netlist's equivalence check passes.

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

    make -k test        # the test command of CI: lock, design, bench, coverage and mutants, the flow through
                        # placement, equivalence, the early sign-off and the floorplan check
    make place report   # synthesis and layout through detailed placement, with placed timing
    make area           # synthesis with every module kept, for each unit's area (scripts/area_table.py)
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
