final-1: first routed design in the build tree
==============================================

The three-lane placement (``10_detail``, 117,304 cells, 0.512 ns of placed slack) went through the clock
tree, routing, extraction and the ECO stage by ``make eco``. Routing ended without a marker or antenna
fault, and the ECO stage found nothing to repair on its own extracted wires (setup 0.222 ns, hold
0.022 ns), so the final design is the routed one.

The project's scripts on the final design:

=================================  ===============================  ==========
figure                             measured                         target
=================================  ===============================  ==========
setup, func, slow                  0.324 ns                         >= 0
hold, func, slow                   0.145 ns                         >= 0
setup / hold, scan_shift, slow     1.358 / 0.145 ns                 >= 0
setup / hold, scan_shift, fast     5.835 / 0.034 ns                 >= 0
trunk wire on Metal4 and Metal5    99.98 % (25.3 um elsewhere)      100 %
at double width
core skew, SRAM pins included      0.544 ns slow, 0.425 ns fast     0.6 ns
SRAM against capture registers     0.227 ns worst (chip buffer 2)   0.15 ns
port registers about their mean    0.108 ns                         0.2 ns
utilization at the start, outline  53.0 %, 1.4998:1                 53 %, 3:2
utilization routed                 58.5 %                           --
idle over full-load cell power     4.2 % (5.42 / 127.83 mW)         15 %
reset check, four states           pass                             pass
scan shift, 8 chains               pass (90 and 1747 to 1749 flops) pass
=================================  ===============================  ==========

The func run at the fast corner was stopped by hand, together with the power run, when the annotation check
of the loader took minutes on pattern lookups; the loader now looks names up in the database.

Sign-off's own timing and electrical checks on this design (``signoff run --only slack,electrical``)::

    fail hold/func/fast_1p32V_m40C: -0.03353 ns ... u_power_iter.vn_delay[2][31]$_DFF_P_/Q to
         u_power_iter.vn_delay[3][31]$_DFF_P_/D; 10 of 25321 endpoints miss
    fail slew/func/slow_1p08V_125C: 593 pins over; worst u_power_iter.scaled_i[19]$_DFF_P_/RESET_B 1.479 ns
    fail slew/func/typ_1p20V_25C: 80 pins over; worst load_slew41154/A 1.033 ns
    fail port_buffers: 13 ports meet logic with no buffer or pad between: haddr[0], haddr[1], hready, hsel ...
    figures: period_ns=8.68 setup_slack_ns=0.04486 hold_slack_ns=-0.03353

Diagnosis:

- Hold. The routed hold margin was 0.022 ns on the flow's nominal rules, and sign-off times the fast corner
  on minimum RC. The ECO stage now repairs hold to 0.08 ns whenever less than 0.06 ns is left.
- Slew at the reset pins. The 593 pins are constant inputs (reset pins of registers that have no reset)
  behind buffer chains that placement and the tree hung on tie cells. The layout tool times those chains as
  constants, with no edge at all, so its repairs never see them. Routing now gives each constant input a
  tie cell shared by at most eight pins within 20 um and removes the chains (route-5).
- ``load_slew41154`` and its kind are real slow edges that the layout tool reads faster than sign-off.
- The 13 port faults come from placement, which drove those inputs into inverters. They stand in
  ``10_detail`` already.

The setup slack that sign-off reads (0.045 ns) is well below the 0.324 ns of the project's script, because
the script extracts the slow corner on the nominal rules.
