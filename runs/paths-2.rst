paths-2: worst paths of the closing layout
==========================================

The project's timing script (``checks/timing_report.tcl``) was run at commit 36770a9 on that commit's final
layout, the DEF with sha256 49d26e0e, with a scratch script of added path reports. Parasitics were extracted
from the routed wires and read back at the corner's capacitance factor (1.12 slow, 0.88 fast). The
long-life set-up was in force: late cell derate 1.113 at slow (OCV 1.05 times the 6% end-of-life derate) and
1.05 at fast, early 0.95, nets 1.05 and 0.95, uncertainty 0.26 ns setup and 0.05 ns hold. Method and columns
are those of paths-1. Figures are in ns.

=====================  ===============  ===============
mode and corner        setup WNS / TNS  hold WNS / TNS
=====================  ===============  ===============
func slow              0.179 / 0.000    0.367 / 0.000
func fast              3.867 / 0.000    0.107 / 0.000
scan_shift slow        0.680 / 0.000    0.367 / 0.000
=====================  ===============  ===============

The figures match the project's own check reports for this layout and the sign-off slack check figures
that extract-1 gives for it (0.179 and 0.107). No endpoint violates, and no slew, capacitance or fanout
limit is exceeded.

The command, once for each mode and corner (the kit variables of the flow's configuration set in the
environment; ``extra.tcl`` sources the project's timing script, then runs ``report_checks -path_delay max|min
-group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {input_pin slew cap fanout} -format
full_clock_expanded -digits 3``)::

    FINAL_DEF=build/flow/final/baobab_rake.def CHECK_DIR=build/paths2 MODE=func \
      MODE_SDC=constraints/func.sdc CORNER=slow taskset -c 4-7 openroad -no_init -exit build/paths2/extra.tcl

Each run took under two minutes in OpenROAD and under 1.5 GB. The figures at nominal capacitance come from
the same session at slow, reading the SPEF back once more with a capacitance unit of 1 pF.


Setup, func, slow corner
------------------------

::

     # slack ns  clock      launch capture  start  cells  wires lvl   span    hop
     1    0.179  clk_core    2.473   1.949  0.420  6.965  0.238  42   2876    811
     2    0.216  clk_core    2.473   1.924  0.420  6.870  0.242  38   3036    811
     3    0.225  clk_core    2.473   1.950  0.420  6.892  0.240  38   3019    811
     4    0.227  clk_core    2.473   1.936  0.420  6.871  0.240  37   3044    811
     5    0.230  clk_core    2.473   1.943  0.420  6.900  0.241  38   3044    811

.. list-table::
   :header-rows: 1
   :widths: 4 26 26 8 8 6 22

   * - #
     - start
     - end
     - launch
     - capture
     - levels
     - limited by
   * - 1
     - ``u_covariance.capture[49]``
     - ``u_covariance.magnitude[25]``
     - 2.473
     - 1.949
     - 42
     - crossing of the east SRAM stack (1.6 ns), the launch clock on the SRAM's branch (0.28 ns net of
       reconvergence), and the update logic's depth
   * - 2
     - ``u_covariance.capture[49]``
     - ``u_covariance.magnitude[14]``
     - 2.473
     - 1.924
     - 38
     - as 1
   * - 3
     - ``u_covariance.capture[49]``
     - ``u_covariance.magnitude[15]``
     - 2.473
     - 1.950
     - 38
     - as 1
   * - 4
     - ``u_covariance.capture[49]``
     - ``u_covariance.magnitude[20]``
     - 2.473
     - 1.936
     - 37
     - as 1
   * - 5
     - ``u_covariance.capture[49]``
     - ``u_covariance.magnitude[19]``
     - 2.473
     - 1.943
     - 38
     - as 1

All five stay in the covariance unit and start at one bit of the SRAM capture register, mantissa bit 1 of
word 3, which runs through the rounding shift, the update sum, the sign fold and the OR of the four words
into ``magnitude``. Lines of path 1::

    2.471 ^ clkbuf_leaf_7_u_cov_u_macro_clock_branch_net/X (sg13g2_buf_8)
    2.893 v u_covariance.capture[49]$_DFF_P_/Q (sg13g2_sdfrbp_1)
    3.164 ^ rebuffer24730/Y (sg13g2_inv_2)                      cap 0.072  slew 0.237
    3.436 ^ load_slew40152/X (sg13g2_buf_8)                     cap 0.125
    3.833 ^ cts_stack_repeater_112796_0/X (sg13g2_buf_4)        cap 0.109
    4.129 ^ cts_stack_repeater_112796_2/X (sg13g2_buf_8)        cap 0.209
    4.488 v rebuffer24729/Y (sg13g2_inv_4)
   10.097 v u_covariance.magnitude[25]$_DFFE_PP_/D (sg13g2_sdfrbp_1)
    1.949   capture clock (10.629 - 8.680), uncertainty -0.260, reconvergence +0.244, setup -0.338

The capture register is fixed beside the ``u_cov`` SRAM, in the channel above it (y 835 um), and the
``magnitude`` registers sit in the channel between ``u_acc_dch`` and ``u_acc_cch`` (y 302 um), 614 um away. No
layer below Metal5 crosses the stack, so the bit runs west 735 um to the stack's west end, south 417 um
through the two stack repeaters and back east 806 um (the 811 um hop) before the first gate: 1.6 ns in five
cells for registers 614 um apart. The remaining 5.6 ns are 37 levels
of logic. The launch register is clocked on the ``u_cov`` macro branch, 0.740 ns below the branch point
``clkbuf_leaf_0__001064_``, the ``magnitude`` registers 0.460 ns below it; the reconvergence credit of 0.244 ns
leaves 0.28 ns of skew against the path. Read back at nominal capacitance the same path has 0.418 ns, so the
sign-off factor costs it 0.24 ns.

The next step on path 1 is an ECO on the crossing: resize ``rebuffer24730`` (an inv_2 driving 72 fF at
0.237 ns slew), and split the 806 um run east from ``cts_stack_repeater_112796_2`` with one repeater, then
time again with the same report. If that is not enough, the lasting fix is in placement: keep the update
logic and the ``magnitude`` registers in the channel of the capture register, so the path does not go round
the stack. Moving the capture register off the macro branch would give back the 0.28 ns of skew, but its
effect on the capture of the SRAM output was not looked at.

Compared with paths-1: the paths are not the same. paths-1's worst path (``stage_converge[0]`` to
``operand_sum[3][15]``, 0.373 ns own) now has 0.480 ns, and 0.703 ns at nominal capacitance, so the ECO round
of rel4 (3613 pins repaired, extract-1) brought it up. On paths-1's layout the capture-to-magnitude paths were
not among the ten worst, so above 0.543 ns, with the same register placement and the same clock branch. On
this layout they are the worst even at nominal capacitance (0.418 ns): they lost at least 0.125 ns to the
new clock tree and repair, which were not told apart here, and the capacitance factor takes 0.24 ns more
from this wire-heavy path.

The asynchronous group is next in func: recovery from ``u_rst_core.stage2_q`` to ``u_power_iter.phase[0]``
has 0.431 ns, against 3.064 ns on paths-1's layout (see the scan_shift path below).


Setup, scan_shift, slow corner
------------------------------

::

     # slack ns  clock      launch capture  start  cells  wires lvl   span    hop
     1    0.680  clk_core        -   2.026      -  7.641  0.103  43   3712    272
    rst_core_n -> u_power_iter.phase[0]$_DFF_PP0_/RESET_B  (port -> u_power_iter)
       0.715 ^ _084065_/X (sg13g2_mux2_1)
       3.817 ^ load_slew36815/X (sg13g2_buf_2)
       7.743 ^ u_power_iter.phase[0]$_DFF_PP0_/RESET_B (sg13g2_sdfrbp_2)
       8.680   max_delay,  -0.257 library recovery time

The worst scan_shift path is now the core reset from its port to the clear pins of the power-iteration
phase register, bounded by the 8.68 ns maximum delay that scan mode gives the reset ports, without clock
latency. It is the reset fan-out itself: after the scan-mode reset mux (at the south edge, beside the reset
synchronizer) come 39 buffers, 33 of them buf_1 and buf_2. Most of the first 30 drive a single load, up to
272 um apart, on 3.7 mm of path that runs north, west to x 950 um and back east to the register at
(1809, 1538) um. The same chain carries the functional reset, so func recovery fell with it. On paths-1's
layout the mux drove a buf_8 and the path to ``phase[0]`` had 20 cells after the synchronizer, against 40
now. paths-1's worst scan_shift path, the bus crossing under the same 8.68 ns bound, has 2.302 ns in func
(``u_ahb.addr_q[5]`` to ``u_regs.en_req_q[55]``). What would be tried is a reset fan-out built as a tree of
strong buffers; paths-1's layout shows that about 2.6 ns rest on it.


Hold, func, fast corner
-----------------------

::

     # slack ns  clock      launch capture  start  cells  wires lvl   span    hop
     1    0.107  clk_core    0.845   1.000  0.168  0.000  0.002   0     93     93
     2    0.116  clk_core    0.808   1.074  0.176  0.146  0.006   1     90     78
     3    0.117  clk_core    0.793   0.910  0.131  0.000  0.000   0     18     18
     4    0.118  clk_core    0.810   0.910  0.145  0.000  0.000   0      6      6
     5    0.120  clk_core    0.791   0.910  0.136  0.000  0.000   0      6      6

.. list-table::
   :header-rows: 1
   :widths: 4 26 26 8 8 6 22

   * - #
     - start
     - end
     - launch
     - capture
     - levels
     - limited by
   * - 1
     - ``u_covariance.mantissa_new[233]``
     - ``u_covariance.mantissa_new[73]``, SCD
     - 0.845
     - 1.000
     - 0
     - scan hop with no logic, capture clock 0.155 ns later
   * - 2
     - ``u_power_iter.copy_r[1][165]``
     - ``u_covariance.capture[0]``, SCD
     - 0.808
     - 1.074
     - 1
     - scan hop into the late ``u_cov`` macro branch (0.266 ns later, 0.017 ns reconvergence), one delay
       cell already added
   * - 3
     - ``u_combiner.u_fifo.store[10][9]``
     - ``u_combiner.u_fifo.store[0][9]``, SCD
     - 0.793
     - 0.910
     - 0
     - as 1
   * - 4
     - ``u_regs.drain_first_q[18]``
     - ``u_combiner.u_delay.stage_data[10][17]``, SCD
     - 0.810
     - 0.910
     - 0
     - as 1, from the register file into the combiner
   * - 5
     - ``u_combiner.u_fifo.store[10][2]``
     - ``u_combiner.u_fifo.store[6][2]``, SCD
     - 0.791
     - 0.910
     - 0
     - as 1

Lines of path 2::

    0.808 ^ u_power_iter.copy_r[1][165]$_DFFE_PP_/CLK (sg13g2_sdfrbp_2)
    0.983 v u_power_iter.copy_r[1][165]$_DFFE_PP_/Q (sg13g2_sdfrbp_2)
    1.135 v hold38376/X (sg13g2_dlygate4sd2_1)
    1.074 ^ u_covariance.capture[0]$_DFF_P_/CLK   +0.050 uncertainty  -0.017 reconvergence  -0.088 hold

As in paths-1, the five worst hold paths are scan hops, Q to the next register's scan data pin, timed in
func because only the enable is held low. Each margin is the clock-to-output delay (0.13 to 0.18 ns) and
the negative hold time (0.082 to 0.090 ns), less the later capture clock, the 0.05 ns uncertainty and the
early derate. The registers differ from paths-1's (``u_accumulator.din_dch``, 0.092 ns) because the new
tree moved the leaf latencies. Path 2 is the only one with a clock-tree cause: it enters the ``u_cov``
macro branch, whose common point with the launch is at the top of the tree. The project's check report
gives scan_shift at fast the same worst hold (0.107 ns); that run was not repeated.


Not analysed
------------

The sign-off was not rerun; its figures are those extract-1 gives. The timing read the DEF that the flow
wrote together with the database. Setup at fast, hold at slow and the hclk group are in the reports but
were not analysed, and neither were crosstalk delays, which the analysis does not model. The share of the
0.36 ns that the capture-to-magnitude paths lost between the new clock tree and the ECO round was not
separated, because paths-1's layout was not timed again. The ECO proposed for path 1 and the reset tree were
not tried. The units of a path are named from its end registers only, because the flattened netlist gives
combinational cells no hierarchy.
