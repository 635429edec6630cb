# baobab-rake

baobab-rake is the four-antenna eigen-beam space-time rake receiver of one sector of a WCDMA base-station
uplink modem. It takes 2x-oversampled chips from four antennas, despreads the DPCCH and DPDCH of every
assigned finger, tracks each finger's principal spatial eigenvector by power iteration on its pilot
covariance, and combines each user's fingers into 16-bit I/Q soft symbols for the decoder. It is one flat
level, `baobab_rake`, in IHP SG13G2, closed at 115.2 MHz at the slow corner with OCV and a 6% end-of-life
derate. It is built with three lanes (72 fingers) and eight SRAM macros, because three is the lane count
whose first synthesis lies nearest the planned 32,000 cells (see the specification, section Lanes).

![routed layout](doc/layout.png)

The picture is the routed design of sign-off run signoff-5 (west: three chip buffers with their lanes;
east: the stack of accumulator, covariance, weight and finger-table SRAMs; the datapaths between them). The
placed design is in doc/layout_placed.png.

## Status

The RTL was frozen at commit c03a54a, and so is the outline: 2,716.8 x 1,822.0 um, a die of 4,949,901 um2,
drawn for 53% utilization at 3:2. One change followed, for a reason from a sign-off report: the output FIFO
now keeps `sym_ready` at its port registers (commit e7b3a74, listed in the specification, section Floorplan
and clock tree). Later RTL changes need a reason from a report, a review or a failing test.

The figures below come from the layout built at commit cfdba4e (RTL of e7b3a74), its sign-off runs signoff-5,
signoff-6 and signoff-7 (the last at commit 5593b1e, with the final cases, compared against runs/signoff.csv),
and the project's own checks on the same layout (runs/signoff-5.rst). The design is **not signed off**: the
sign-off run gives SIGNOFF OPEN, with 29 checks passing and one open, the throughput goal that the locked
limits give for four lanes; it is listed in `signoff/pending` with its figure.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, slow corner, OCV, end-of-life derate, 0.26 ns uncertainty | >= 0 in both modes | +0.101 ns (func), +2.412 ns (scan_shift) | signoff-5 |
| hold slack, fast corner | >= 0 in both modes | +0.096 ns | signoff-5 |
| data slew, capacitance, fanout, port buffers | Liberty and SDC limits | pass (19 of 19) | signoff-5 |
| placed setup slack, slow corner | no worse than -0.43 ns | +0.483 ns | place-3 |
| soft-symbol rate, full load (18 users of four fingers at SF 64) | 1,080 ksps at three lanes (360 a lane); the locked 1,440 is for four lanes | 1,080.1 ksps (open against 1,440) | signoff-5 |
| testbench, twelve runs on the RTL | BENCH PASS | 12 of 12 | signoff-6 |
| testbench on the synthesized and the final netlist, four starts each | BENCH PASS | 24 of 24 | signoff-6 |
| coverage, lines and branches | 90% | 98.2% / 95.8% | signoff-6 |
| mutants, all modules / control logic | 85% / 70% | 93.3% / 95% (86.7% / 95% by the main bench alone) | mutants-3 |
| core clock skew (sign-off's, registers); clock pin slew at the typical corner | 0.6 ns; 150 ps | 0.292 ns; 118.9 ps | signoff-5 |
| core skew with SRAM clock pins; each SRAM to its capture registers | 0.6 ns; 0.15 ns | 0.277 ns; 0.119 ns at most | signoff-5 |
| port registers about their mean | 0.2 ns (sign-off 0.3 ns) | 0.101 ns (own), 0.084 ns (sign-off) | signoff-5 |
| non-leaf clock wire on Metal4 and Metal5 at double width | 100% | 99.99% (16.6 um of default-width wire near pins; open) | route-6 |
| idle over full-load standard-cell power | 15% | 4.1% (5.3 / 129.3 mW) | signoff-5 |
| power on the full-load workload, typical corner | reported | 127.0 mW | signoff-5 |
| static IR drop per rail, sources at the chip's TopMetal2 rail crossings | 2% | 0.060% VDD, 0.056% VSS | signoff-5 |
| outline | 3:2 at 53% | 1.499:1, 52.9% at the floorplan, 58.6% routed | signoff-5 |
| synthesized cells | 32,000 planned, 96,000 at most | 92,232 | signoff-5 |
| DRC, LVS, routing, antennas, equivalence, RTL match, crossings | pass | pass | signoff-5 |
| reset: no control output unknown after the minimum reset; scan shift through every chain | pass | pass | signoff-5 |

What is closed: the specification and its review, the reference model and its cases, the RTL at full size,
the testbench on the RTL and on both netlists, the constraints by mode, the whole flow to GDS with its ECO
and touch-up stages, timing, slew, DRC, LVS, power and IR drop. What is open is listed in
`signoff/pending`: the 0.01% of trunk wire that the project's own check finds at the default width, and the
throughput goal that the locked limits give for four lanes (the specification restates it as 1,080 ksps for
the three lanes built). The surviving mutants (0, 5 and 92) and the reasons found for them are in
runs/mutants-2.rst and runs/mutants-3.rst.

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
    make cases          # regenerate tests/cases from the model

`signoff run signoff/baobab_rake.toml` is the sign-off; only SIGNOFF PASS counts as signed off.
