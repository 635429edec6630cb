place-2.0: placement on release 2.0's outline
=============================================

The frozen RTL of release 2.0 (commit e2a3bb8) was placed on the die that ``make outline`` drew from its last
synthesis, 2,647.68 um by 1,765.26 um, with the flow's stages from the floorplan to detailed placement and the
placed report. The outline was accepted on this run, and its settings went in with commit fe535fb. Every figure
below is taken from the run's stage logs and reports, all written at 16:22 on 2026-12-24.

The placed report::

    placed slow corner: wns 0.117 ns, tns 0.00 ns, failing endpoints 0, hold -0.673 ns
    cells 113639, cell area 1674967 um2, macro area 973132 um2, core 4578664 um2, utilization 57.8%
    trial global route: 0 crowded routing cells

The specification asks for placed timing at the slow corner within about 5% of the period (0.434 ns at
8.68 ns) before routing starts. The placement meets setup outright. The report times the func mode at the slow
corner with ideal clocks, with the scan flip-flops and clock gates in place, the OCV and end-of-life derates of
the constraints and 0.26 ns setup uncertainty. Its limits report lists no slew, capacitance or fanout violator.


Stages
------

Floorplan. 461 rows of 5,474 sites give a core of 2,627.52 um by 1,742.58 um inside margins of 10.08 um and
11.34 um::

    floorplan: cells 1453412 um2 (1290479 as synthesized), macros 973132 um2
    floorplan: core 2627.52 x 1742.58 um, die 2647.68 x 1765.26 um, utilization 53.0%

The netlist holds 90,401 instances, eight of them macros. The floorplan counts 500 um2 more than the
1,289,979 um2 of run area-1, as it did on release 1.2 (1,394,666 against 1,394,175 um2), and the logs do not
show where the difference comes from.

Macros. The eight SRAMs are placed at the places that the specification's section Release 2.0 lists, the chip
buffers at x 49.92 um and the east stack at x 1,852.80 um, with ``u_cbuf[0]``, ``u_cbuf[2]``, ``u_acc_dch``,
``u_cov`` and ``u_ftab`` mirrored about the x axis.

Pins. Each interface is placed in its window: west 1,013.52 to 1,313.52 um, east 807.48 to 1,149.12 um, north
1,852.80 to 2,637.60 um and south 844.40 to 1,842.80 um. The counts are 66, 51, 88 and 20, as before.

Scan, grid and regions. 11,225 flip-flops are swapped for their scan twins, and both supply nets are connected
in every shape. The lane regions take 4,209, 4,189 and 4,240 cells, each SRAM gets its 64 capture registers
beside it, and the covariance update's region between ``u_cov`` and ``u_wgt`` holds 7,200 cells in 109,537 um2.

Global placement. The placement stopped at iteration 286 with an overflow of 0.098 and 5.46 m of half-perimeter
wire. Its timing-driven repairs added 146,667 um2 (13.4%), and its timing pass at iteration 189 estimated a worst
slack of +0.525 ns.

Stitch. Eight chains of 90 flip-flops (chain 0, hclk) and 1,590 to 1,594 (chains 1 to 7, clk_core) are
stitched, with seven synchronizer first stages kept ahead of their second stage and a scan-enable tree of 1,605
buffers in four levels.

Detailed placement::

    port registers: u_sample_writer.frame_q$_DFF_PP0_ moved 940 um to beside ant_frame
    port registers: u_sample_writer.sample_q\[26\]$_DFF_P_ moved 277 um to beside ant_sample[26]
    port registers: u_sample_writer.valid_q$_DFF_PP0_ moved 959 um to beside ant_valid
    spares: 185 clusters (154 on the lattice, 11 at units, 20 to cover the rest); farthest row sample 120.5 um
    spares: 2405 cells, 35244.7 um2
    stack repeaters (stack_repeater): 241 repeaters on 113 nets that cross the east SRAM stack
    reset tree: rst_core_n from _078394_, 1286 loads, 253 old buffers removed, levels (leaf first) 164 sg13g2_buf_8, 21 sg13g2_buf_16, 4 sg13g2_buf_16, root sg13g2_buf_16 driving 4, 17 repeaters

The stage also buffers every port (101 inputs and 92 outputs), legalizes with at most 642 um of displacement,
repairs slew and fanout with 809 resized cells and 1,770 buffers, adds 1,588 tie cells and removes 342 buffers
behind them. The repair warns that the net ``rst_core_n_tree_repeater_2_net`` could be moved by 0.65 of the
supply by switching neighbours, as on release 1.2 (0.67).


Timing by path group
--------------------

================  ==========  =========  ===============================================================
group             setup (ns)  hold (ns)  worst setup path
================  ==========  =========  ===============================================================
``clk_core``      +0.117      -0.673     ``u_covariance.round_exp[0]`` to ``u_covariance.magnitude[19]``
bounded paths     +2.395      -          -
``asynchronous``  +5.989      +0.914     -
``hclk``          +7.739      +0.482     -
================  ==========  =========  ===============================================================

The worst setup path arrives at 7.930 ns against a required time of 8.046 ns (0.26 ns uncertainty and 0.374 ns
library setup). The next is the power iteration's multiply, ``u_power_iter.operand_c[1]`` to
``u_power_iter.v_re[3][29]``, at +0.289 ns. The ten worst hold paths of ``clk_core`` end at data inputs of
``u_wgt`` and ``u_acc_cch``, whose library hold time is 0.93 ns against ideal clocks. The clock tree stage
repairs them, as on the earlier placements.


Before and after
----------------

Release 1.2's column comes from the stage logs of its release build. That build ran ``make signoff``, which
writes no placed report, so its placed timing is not known. The last placed report on the old die is place-3
(+0.483 ns).

=========================================  ======================  ======================
figure                                     release 1.2             place-2.0
=========================================  ======================  ======================
die (um)                                   2,716.80 x 1,821.96     2,647.68 x 1,765.26
core (um)                                  2,696.64 x 1,799.28     2,627.52 x 1,742.58
instances at the floorplan                 92,240                  90,401
standard cells as synthesized (um2)        1,394,666               1,290,479
with scan twins (um2)                      1,595,977               1,453,412
utilization at the floorplan               52.9%                   53.0%
scan flip-flops                            12,328                  11,225
global placement, overflow and wire        0.097, 6.02 m           0.098, 5.46 m
spare clusters, cells                      189, 2,457              185, 2,405
stack repeaters, nets                      414, 200                241, 113
repair, resized and buffers                925, 2,184              809, 1,770
placed setup, slow corner                  not reported            +0.117 ns
placed hold, ideal clocks                  not reported            -0.673 ns
placed cells, cell area (um2)              not reported            113,639, 1,674,967
crowded routing cells, trial route         not reported            0
=========================================  ======================  ======================


Run time
--------

The logs give the wall time of the main commands: pin placement 1.0 s, grid 0.14 s, global placement 12.3 s,
the commands of the detailed placement stage 5.3 s together (the slew and fanout repair 3.7 s of it), and the
trial global route of the report 4.9 s. The log files were written from 16:22:09 (floorplan) to 16:22:34
(detailed placement) and 16:22:40 (report), so the stages after the floorplan took about 31 s with the report.
Release 1.2's build took 32 s for the same stages without the report.


What the logs do not show
-------------------------

The start of the floorplan stage, and so its own run time, is not logged. The synthesis log kept with the run was
written at 18:09, after it, by a later synthesis, so the netlist's own log is missing. Its counts match the
floorplan's (90,401 instances, 11,225 registers). The logs name no commit and no thread count. The placed report
covers the func mode at the slow corner only: scan_shift, the fast corner and hold with a real clock tree were
not timed on this placement. No result of the floorplan check, the equivalence proof or the early sign-off for
this placement is kept with these logs. The trial route's congestion report was not written, because it found
no crowded cell.
