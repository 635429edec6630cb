signoff-3: whole sign-off run on the staged FIFO and the stack repeaters
=========================================================================

``signoff run signoff/baobab_rake.toml --record`` on the layout of commit 8c708f0 (repeaters-2), run on an
otherwise idle machine in about 20 minutes. It wrote runs/signoff.csv (15 figures). The report's lines::

    PASS  lock, design, size, structure, antenna, crossings, equiv, placement, bench, grid, parasitics
    PASS  slack        39 of 39 items passed
    PASS  corners, coverage, macros, exceptions, constrained, clocks, sdc, routing
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 4 pins over; worst gen_lane[2].u_lane.rebuffer26762/A 0.6026 ns
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    FAIL  drc          3 of 4 items passed
            fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is
                 1.8 um' at (2314.00, 1450.35) in baobab_rake
    OPEN  goals        0 of 1 items passed
    SIGNOFF FAIL baobab_rake (not signed off): 25 passed; failed: drc; open: mutants, electrical, goals

    figures: setup_slack_ns=0.054059 hold_slack_ns=0.086728 power_mw=126.86 synth_cells=92232
             cell_area_um2=1.8996e+06 core_area_um2=4.852e+06 wire_length_um=7.958e+06

Diagnosis of the DRC marker: its polygon runs the width of ``u_ftab`` from y 1449.565 to 1451.13 um, between
the SRAM's NWell, 0.23 um past its top edge, and the NWell of the flipped row 2.18 um above that edge, which
reaches 0.39 um below the row. The rule needs 1.8 um, so rows must stop 2.42 um from the SRAMs; they now stop
at 2.5 um. Gate simulation of the final netlist, power and IR drop, open on signoff-1 and signoff-2, pass.

The project's own figures on this layout: timing func slow setup 0.377 ns, hold 0.365 ns; core skew
0.421 ns; 99.93 % of trunk wire at double width on Metal4 and Metal5; ``gen_lane[2].u_cbuf`` clocked 0.205 ns
after its capture registers (limit 0.15 ns) and the port registers within 0.238 ns of their mean (limit
0.2 ns). Next: a clock balance step in the ECO round, on the extracted routing.
