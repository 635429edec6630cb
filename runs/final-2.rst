final-2: rebuilt with local tie cells and the ECO hold margin
=============================================================

The build tree was rebuilt from the cts stage with the routing changes of route-5 and an ECO stage that
repairs hold to 0.1 ns whenever less is left. The ECO round added 2,511 hold buffers and rerouted without a
marker or antenna fault.

Sign-off's timing and electrical checks::

    PASS  slack        39 of 39 items passed
    fail slew/func/slow_1p08V_125C: 88 pins over; worst _083308_/C 0.7675 ns (at most 0.5)
    fail slew/func/typ_1p20V_25C: 23 pins over; worst _083308_/C 0.6074 ns (at most 0.5)
    fail port_buffers: 11 ports meet logic with no buffer or pad between: hready, hsel, htrans[1], ...
    figures: period_ns=8.68 setup_slack_ns=0.20424 hold_slack_ns=0.031259

The project's scripts:

=================================  ===============================  ==========
figure                             measured                         target
=================================  ===============================  ==========
setup / hold, func, slow           0.366 / 0.217 ns                 >= 0
setup / hold, func, fast           3.292 / 0.030 ns                 >= 0
setup / hold, scan_shift, slow     1.277 / 0.217 ns                 >= 0
setup / hold, scan_shift, fast     5.780 / 0.030 ns                 >= 0
trunk wire on Metal4 and Metal5    99.98 % (22.7 um elsewhere)      100 %
at double width
core skew, SRAM pins included      0.299 ns slow, 0.245 ns fast     0.6 ns
SRAM against capture registers     0.119 ns slow, 0.047 ns fast     0.15 ns
port registers about their mean    0.138 ns slow, 0.100 ns fast     0.2 ns
utilization at the start, outline  52.9 %, 1.4987:1                 53 %, 3:2
utilization routed                 58.9 %                           --
reset check, four states           pass                             pass
scan shift, 8 chains               pass                             pass
=================================  ===============================  ==========

=================================  ==========  ==========
sign-off figure                    final-1     final-2
=================================  ==========  ==========
setup slack                        0.045 ns    0.204 ns
hold slack                         -0.034 ns   0.031 ns
slew pins, slow corner             593         88
slew pins, typical corner          80          23
ports without a buffer             13          11
=================================  ==========  ==========

The 88 remaining pins carry real slow edges. The layout tool reads them at 0.457 ns where sign-off reads
0.768 ns (``_083308_/C``), so its repairs stop short. The ECO stage now repairs slew against 0.3 ns (eco-1).
The ports are driven into inverters by placement and stand in ``10_detail``.
