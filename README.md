# baobab-rake

baobab-rake is the four-antenna eigen-beam space-time rake receiver of one sector of a WCDMA base-station
uplink modem. It takes 2x-oversampled chips from four antennas, despreads the DPCCH and DPDCH of every
assigned finger, tracks each finger's principal spatial eigenvector by power iteration on its pilot
covariance, and combines each user's fingers into 16-bit I/Q soft symbols for the decoder. It is one flat
level, `baobab_rake`, in IHP SG13G2, closed at 115.2 MHz at the slow corner with OCV and a 6% end-of-life
derate. It is built with three lanes (72 fingers) and eight SRAM macros, because three is the lane count
whose first synthesis lies nearest the planned 32,000 cells (see the specification, section Lanes).

![routed layout](doc/layout.png)

The picture is the routed design of sign-off run signoff-1 (west: three chip buffers with their lanes;
east: the accumulator, covariance, weight and finger-table SRAMs; the datapaths between them). The placed
design is in doc/layout_placed.png.

## Status

The RTL is frozen at commit c03a54a, and so is the outline: 2,716.8 x 1,822.0 um, a die of 4,949,901 um2,
drawn for 53% utilization at 3:2. Later RTL changes need a reason from a report, a review or a failing test.
Figures come from that commit's layout unless a row says otherwise. The design is **not signed off**: the
sign-off run gives SIGNOFF FAIL, and every open item stands in `signoff/pending` with its figure.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, slow corner, OCV, end-of-life derate, 0.26 ns uncertainty | >= 0 in both modes | +0.225 ns (func), +1.026 ns (scan_shift) | signoff-1 |
| hold slack, fast corner | >= 0 in both modes | +0.084 ns | signoff-1 |
| placed setup slack, slow corner | no worse than -0.43 ns | +0.483 ns | place-3 |
| soft-symbol rate, full load (18 users of four fingers at SF 64) | 1,080 ksps at three lanes (360 a lane); the locked 1,440 is for four lanes | 1,080.1 ksps | bench-1 |
| testbench, twelve runs on the RTL | BENCH PASS | 12 of 12 | signoff-1 |
| testbench on the synthesized / final netlist | BENCH PASS | 12 of 12 / stops at once (open) | signoff-1 |
| coverage, lines and branches | 90% | 98.2% / 95.8% | signoff-1 |
| mutants, all modules / control logic | 85% / 70% | 66.7% / 90% | signoff-1 |
| core clock skew (sign-off's, registers) | 0.6 ns | 0.276 ns | signoff-1 |
| core skew with SRAM clock pins; SRAM to its capture registers | 0.6 ns; 0.15 ns | 0.358 ns; 0.049 ns | final-3 |
| clock pin slew at the typical corner | 150 ps | 107 ps | signoff-1 |
| port registers about their mean | 0.2 ns (sign-off 0.3 ns) | 0.131 ns | signoff-1 |
| non-leaf clock wire on Metal4 and Metal5 at double width | 100% | 99.94% (open) | final-3 |
| idle over full-load standard-cell power | 15% | 4.2% | final-1 |
| static IR drop per rail | 2% | not measured (open) | signoff-1 |
| data slew at the slow corner | 0.5 ns | 67 pins over, worst 0.675 ns (open) | signoff-1 |
| outline | 3:2 at 53% | 1.491:1, 53.0% at the floorplan, 58.9% routed | signoff-1 |
| synthesized cells | 32,000 planned, 96,000 at most | 92,161 (87,697 logic) | signoff-1 |
| equivalence, LVS, routing, antennas, crossings | pass | pass | signoff-1 |
| DRC | no marker | 7 NW.b1 (fixed in the flow since) | signoff-1 |

What is closed: the specification and its review, the reference model and its cases, the RTL at full size,
the testbench on the RTL and the synthesized netlist, the constraints by mode, the whole flow to GDS, and
setup and hold in both modes at every corner. What is open is listed in `signoff/pending`: mutants below
their bar, the final netlist in the simulator (and the power and IR-drop runs that need it), slew on lane 1,
the sym_ready setup path, the last 0.06% of trunk wire, and the throughput goal that
the locked limits give for four lanes. A second whole run on the layout with the fixes of signoff-1 (signoff-2,
commit ea4e43f) did not finish in the session: its port buffers pass and the slew misses fell to 10 pins,
but the new buffer on ``sym_ready`` makes that port's path to the output FIFO miss setup by 0.290 ns at the
slow corner, which is the next fix. The layout final-2 measured 0.119 ns between each SRAM and its capture
registers and 0.299 ns of core skew.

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

    make -k test        # the test command of CI: lock, design, bench and mutants, the flow through
                        # placement, equivalence, the early sign-off and the floorplan check
    make place report   # synthesis and layout through detailed placement, with placed timing
    make cases          # regenerate tests/cases from the model

`signoff run signoff/baobab_rake.toml` is the sign-off; only SIGNOFF PASS counts as signed off.
