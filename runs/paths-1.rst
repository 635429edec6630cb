paths-1: worst paths and port clocks of the final layout
=========================================================

The project's timing script (``checks/timing_report.tcl``) and clock script (``checks/clock_skew.tcl``) were
run at commit c8d8027 on the final layout of commit 058673a, the DEF with sha256 cf7d7b22, which is the file
that signoff-5 to signoff-7 read. Parasitics were extracted from the routed wires with the flow's rules and
read back, at each corner. Both modes ran with their constraints and the long-life set-up in force (late
cell derate 1.113 at the slow corner and 1.05 at the fast corner, early 0.95, nets 1.05 and 0.95,
uncertainty 0.26 ns for setup and 0.05 ns for hold). Figures are in ns.

.. list-table:: Slack of the four runs against the sign-off (signoff-7)
   :header-rows: 1

   * - mode and corner
     - setup WNS / TNS, own
     - hold WNS / TNS, own
     - setup, sign-off
     - hold, sign-off
   * - func slow
     - 0.373 / 0.000
     - 0.374 / 0.000
     - 0.101
     - 0.369
   * - func fast
     - 3.705 / 0.000
     - 0.092 / 0.000
     - 3.767
     - 0.096
   * - scan_shift slow
     - 2.626 / 0.000
     - 0.374 / 0.000
     - 2.412
     - 0.369
   * - scan_shift fast
     - 6.331 / 0.000
     - 0.092 / 0.000
     - 6.411
     - 0.096

No endpoint violates setup or hold in any run. The sign-off finds the same worst setup endpoint in func at
the slow corner 0.27 ns tighter, because its own extraction at that corner gives the path's nets about 10%
more capacitance (46.8 fF against 42 fF on the output of ``rebuffer16773``, 55.2 fF against 50 fF on
``_089177_``). The flow extracts with one rule set at both corners. Every figure that a limit rests on is
the sign-off's, and the own figures serve to find and read the paths.


Setup, func, slow corner
------------------------

Lines from ``timing_func_slow.rpt`` (launch and capture are the clock latencies at the two clock pins,
start is the clock-to-output delay, span the path's length from pin to pin in um)::

     # slack ns  clock      launch capture  start  cells  wires lvl   span    hop
     1    0.373  clk_core    1.786   1.520  0.498  7.004  0.081  40   2193    254
     2    0.389  clk_core    1.786   1.520  0.498  6.985  0.081  40   2190    254
     3    0.391  clk_core    1.786   1.514  0.555  6.847  0.160  47   2728    591
     4    0.441  clk_core    1.786   1.515  0.555  6.783  0.159  47   2728    591
     5    0.507  clk_core    1.862   1.525  0.431  6.895  0.103  39   1285    439

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 8 8 20

   * - #
     - start
     - end
     - launch
     - capture
     - limited by
   * - 1
     - ``u_power_iter.stage_converge[0]``
     - ``u_power_iter.operand_sum[3][15]``
     - 1.786
     - 1.520
     - 40 levels of source select and adder, and a launch clock 0.266 ns late
   * - 2
     - ``u_power_iter.stage_converge[0]``
     - ``u_power_iter.operand_sum[3][16]``
     - 1.786
     - 1.520
     - as 1, one bit up
   * - 3
     - ``u_power_iter.stage_converge[0]``
     - ``u_power_iter.operand_sum[0][15]``
     - 1.786
     - 1.514
     - 47 levels over 2.7 mm, with one 591 um hop
   * - 4
     - ``u_power_iter.stage_converge[0]``
     - ``u_power_iter.operand_sum[0][16]``
     - 1.786
     - 1.515
     - as 3
   * - 5
     - ``u_power_iter.operand_c[5]``
     - ``u_power_iter.v_re[1][30]``
     - 1.862
     - 1.525
     - 39 levels of the 12 by 17 multiply into ``v``, launch clock 0.337 ns late

All five stay inside the power-iteration unit. Four of them start at the convergence flag
``stage_converge[0]`` (fanout 6), which chooses between the held covariance copy and the SRAM read for all
four rows, ahead of the 17-bit operand adders. Its Q pin leaves at 2.284 ns and the path spends 7.0 ns in cells against 0.08 ns on wires, so
depth dominates. The clock adds to it: the flag sits on a leaf of the ``u_cg_pi`` tree at 1.786 ns, while
the sum registers are clocked at 1.520 ns. The reconvergence credit of 0.131 ns gives back only half of
that, because the two branches part just below ``clkbuf_0__001062_``. The setup time of the
sg13g2_sdfrbp_1 capture is 0.327 ns. Paths 3 and 4 reach the far row, over 2.7 mm of path with one hop
of 591 um.

The next step on path 1 is to take the flag's lateness out of the path: an ECO that gives
``stage_converge[0]`` a copy for each row, placed beside that row's operand registers, and moves the copies
onto the earlier leaves of those registers. That is worth up to 0.13 ns of skew and part of the 0.37 ns spent in the
flag's two buffers (``rebuffer21080``, ``rebuffer21075``). The flag is a plain register
of the frozen RTL, so the copies are an ECO on the database with equivalence, not an RTL change.


Setup, scan_shift, slow corner
------------------------------

::

     # slack ns  clock      launch capture  start  cells  wires lvl   span    hop
     1    2.626  clk_core    0.660   1.522  0.539  5.144  0.032  24    997    178
    u_ahb.addr_q[6]$_DFFE_PP_/Q -> u_regs.rdata_q[17]$_DFFE_PP_/D  (u_ahb -> u_regs)
                                8.680    8.680   max_delay
                               -0.340    8.340   library setup time

The worst path in scan_shift is the bus crossing from the held address register in the hclk domain to
the read-data register in the core domain. It is bounded by the functional crossing's maximum delay of
8.68 ns, without clock latency, so the 40 ns shift period does not help it. The address decode and read
multiplexer take 24 levels, and the data arrives 5.7 ns after the launch clock pin.


Hold, func, fast corner
-----------------------

::

     # slack ns  clock      launch capture  start  cells  wires lvl   span    hop
     1    0.092  clk_core    0.702   0.837  0.143  0.000  0.001   0     40     40
     2    0.106  clk_core    0.702   0.835  0.152  0.000  0.001   0     50     50
     3    0.107  clk_core    0.705   0.838  0.153  0.000  0.001   0     33     33
     4    0.112  clk_core    0.701   0.835  0.157  0.000  0.001   0     56     56
     5    0.115  clk_core    0.718   0.826  0.149  0.000  0.001   0     17     17

.. list-table::
   :header-rows: 1
   :widths: 4 30 30 8 8 20

   * - #
     - start
     - end
     - launch
     - capture
     - limited by
   * - 1
     - ``u_accumulator.din_dch[56]``
     - ``u_accumulator.din_dch[50]``, SCD
     - 0.702
     - 0.837
     - one scan hop with no logic, capture clock 0.135 ns later
   * - 2
     - ``u_accumulator.din_dch[54]``
     - ``u_accumulator.din_dch[2]``, SCD
     - 0.702
     - 0.835
     - as 1
   * - 3
     - ``u_accumulator.din_dch[59]``
     - ``u_accumulator.din_dch[48]``, SCD
     - 0.705
     - 0.838
     - as 1
   * - 4
     - ``u_accumulator.din_dch[60]``
     - ``u_accumulator.din_dch[33]``, SCD
     - 0.701
     - 0.835
     - as 1
   * - 5
     - ``u_regs.drain_second_q[56]``
     - ``u_regs.active_q[20]``, SCD
     - 0.718
     - 0.826
     - as 1, in the register file

The five worst hold paths at the fast corner are scan hops, Q straight to the next flop's scan data pin,
which stay timed in func because only the enable is held low. Each margin is the clock-to-output delay
(0.14 to 0.16 ns) and the library's negative hold time (0.085 ns on path 1) less the later capture clock,
the 0.05 ns uncertainty and the early derate. The same five lead scan_shift at the fast corner.


Port registers
--------------

``port_clocks_slow.txt`` and ``port_clocks_fast.txt`` give the clock arrival at the registers behind each
interface, late (the setup derate) and early (the hold derate). The port-register check itself printed::

    port registers: 117 within 0.101 ns of their mean 1.708 ns, limit 0.2   (slow)
    port registers: 117 within 0.035 ns of their mean 0.785 ns, limit 0.2   (fast)

The two files (ns)::

    # group registers early_min early_max late_min late_mean late_max (ns, clock pins at slow)
    antenna        66   1.475   1.554   1.715   1.725   1.809
    sym_ready       8   1.439   1.454   1.676   1.682   1.694
    symbols        50   1.439   1.455   1.676   1.687   1.695
    bus_inputs     41   0.562   0.578   0.654   0.664   0.671
    bus_outputs    34   0.570   0.576   0.663   0.666   0.670

    # group registers early_min early_max late_min late_mean late_max (ns, clock pins at fast)
    antenna        66   0.728   0.735   0.805   0.809   0.813
    sym_ready       8   0.678   0.684   0.749   0.751   0.756
    symbols        50   0.678   0.685   0.749   0.753   0.757
    bus_inputs     41   0.268   0.284   0.296   0.308   0.314
    bus_outputs    34   0.275   0.282   0.304   0.306   0.312

The integration notes take the late figures at the slow corner and the early ones at the fast corner.
The core skew was 0.277 ns at the slow corner and 0.174 ns at the fast corner, as in signoff-5.


The deliverable reports
-----------------------

``make reports`` (commit 39df696, on the same layout in a build of its own) wrote ``build/reports/timing.rpt``,
``clock_trunk.rpt`` and ``power_ratio.rpt`` in 17.5 minutes, most of it the four timing runs (7 minutes),
the workload simulation and the power run. A second call found them up to date. Lines from the three::

    mode        corner setup wns setup tns  count  hold wns  hold tns  count
    func        slow       0.373     0.000      0     0.374     0.000      0  met
    func        fast       3.705     0.000      0     0.092     0.000      0  met
    scan_shift  slow       2.626     0.000      0     0.374     0.000      0  met
    scan_shift  fast       6.331     0.000      0     0.092     0.000      0  met

    clock trunk: 99.98 % of the wire on Metal4 and Metal5 at double width (20.0 um elsewhere), limit 100 %
    share 99.98 %, limit 100 %: missed

    idle activity: testbench run idle, build/flow/checks/idle.vcd
    full load activity: testbench run workload, build/flow/checks/workload.vcd
    power: standard cells 5.287 mW idle, 129.265 mW under full load, ratio 4.1 %
    ratio 4.1 %, limit 15 %: met

The trunk share is the open item already listed in the pending list, 20 um of pin stubs off Metal4 and
Metal5.


Reports on bad inputs
---------------------

``make reports`` writes the three deliverable reports with ``scripts/write_report.py``, which fails when a
figure is missing. It was run once on each of three bad inputs, and each stopped with exit 1 and wrote no
report::

    write_report: no timing figure for scan_shift at fast in its log      (the run's figure line removed)
    write_report: no trunk share in .../clock_trunk.log                     (the placed DEF, no clock tree)
    write_report: no power figure in .../power_ratio.log                    (a log without the power line)


Not checked
-----------

The units of a path are named from its start and end registers, because the flattened netlist gives
combinational cells no hierarchy. Hold at the slow corner and setup at the fast corner are listed in the
report but not analysed here. The new table of port-register clocks stops with an error when a group finds
no register, but that case was not run.
