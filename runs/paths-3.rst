paths-3: the covariance update kept beside its SRAM
===================================================

In paths-2 the five worst setup paths started at ``u_covariance.capture[49]``, the capture register beside
the ``u_cov`` SRAM, and ended in ``u_covariance.magnitude[*]``, which the placer had put 614 um away in the
accumulator channel. No layer below Metal5 crosses the east SRAM stack, so each bit ran 1.6 ns round the
stack's west end before its first gate.

``flow/regions.tcl`` now makes a region ``covariance_update`` along the pin edge of ``u_cov``, from the
SRAM's west edge to the core's east edge, as tall as its cells need at the placement density (0.62), in
whole rows. Its cells are found from the SRAM's pins and the register names:

* the 64 capture registers on the ``A_DOUT`` pins (already fixed at the pins);
* the 31 ``magnitude`` registers and the logic behind them, back to registers;
* the 256 write data registers (each reaches exactly one ``A_DIN`` pin, where the word select reaches all
  of them), the rounding logic behind them and the input select of the SRAM;
* the 441 registers that start this logic and load nothing else (the delayed outer products
  ``outer_delay[3..7]``, the last stage of ``update_delay`` and the round settings), so that data from the
  accumulator channel crosses the stack between two registers.

A first try with the magnitude cone alone (70,157 um2 in a band of 147 um) moved the worst placed path to
``magnitude[19]`` to ``mantissa_new[95]`` at 0.060 ns, which went out of the channel to the rounding logic
and back through two pairs of stack repeaters. The write data and rounding were then added::

    region: covariance update, 7131 cells (6339 logic, 31 magnitude, 256 write data, 64 capture, 441 more
      registers), 113124 um2 in 1921.9 826.4 2706.7 1060.7

The layout was built at commit a5a50ee (build ``/var/cache/place-build``, final DEF sha256 ccab72b2) with
the reset trees of reset-1, and timed with ``make timing-report`` and, for the paths below, the same
method as paths-2 (the timing script, then ``report_checks -path_delay max -group_path_count 5
-endpoint_path_count 1 -sort_by_slack -fields {input_pin slew cap fanout} -format full_clock_expanded``).


Placement
---------

=======================================  ==============  ==============
figure                                   release 1.0     a5a50ee
=======================================  ==============  ==============
global placement overflow                0.097           0.097
placed worst setup (ideal clocks)        not run         0.152 ns
region cells moved by legalizing         none            mean 1.9 um, max 11.4 um
region cells inside the band, final      none            6682 of 6703
routed cells, cell area                  124,724         123,223
routed utilization                       58.7 %          58.5 %
router markers, route / ECO / touch-up   0, 0, 0         0, 0, 0
antenna violations                       0               0
=======================================  ==============  ==============

The band is a fence, so repair buffers added later on the group's nets are placed outside it, as for the
lane regions (21 of the 6703 group cells that reach the final layout lie outside). The largest legalizing
move of the detail stage (605 um, 597 um in release 1.0) is a stack repeater placed at a channel mouth,
not a region cell.


Setup, func, slow corner
------------------------

::

     # slack ns  clock      launch capture  start  cells  wires lvl   span    hop
     1    0.356  clk_core    2.012   1.663  0.434  7.088  0.029  38    618    132
     2    0.375  clk_core    2.012   1.692  0.434  7.093  0.029  38    623    132
     3    0.387  clk_core    1.915   1.637  0.423  7.167  0.035  46    847    146
     4    0.400  clk_core    1.915   1.636  0.423  7.152  0.035  44    840    151
     5    0.410  clk_core    2.012   1.670  0.426  7.008  0.059  48   1014    192

=  ====================================  ===================================  ======  =======  ======
#  start                                 end                                  launch  capture  levels
=  ====================================  ===================================  ======  =======  ======
1  ``u_power_iter.operand_c[2]``         ``u_power_iter.v_im[1][29]``         2.012   1.663    38
2  ``u_power_iter.operand_c[2]``         ``u_power_iter.v_im[1][30]``         2.012   1.692    38
3  ``u_power_iter.operand_cd[1]``        ``u_power_iter.v_re[3][28]``         1.915   1.637    46
4  ``u_power_iter.operand_cd[1]``        ``u_power_iter.v_re[3][30]``         1.915   1.636    44
5  ``u_power_iter.operand_c[1]``         ``u_power_iter.v_re[0][30]``         2.012   1.670    48
=  ====================================  ===================================  ======  =======  ======

The worst paths are now in the power iteration, in the 16x12 complex multiply of R w into ``v``, the family
of paths-1's fifth path (0.507 ns there). They are limited by depth and clock, not by wire: 7.1 ns in 38
cells against 0.03 ns of wire over 618 um. The launch register sits 0.349 ns later in the ``u_cg_pi``
tree than the capture register (leaves ``clkbuf_leaf_290__001062_`` and ``clkbuf_leaf_433__001062_``
below the common buffer ``clkbuf_2_1_0__001062_``), and the reconvergence credit of 0.172 ns gives back half
of it::

    2.012 ^ u_power_iter.operand_c[2]$_DFF_P_/CLK (sg13g2_sdfrbp_1)
    2.445 ^ u_power_iter.operand_c[2]$_DFF_P_/Q
    9.562   data arrival time
   10.343 ^ u_power_iter.v_im[1][29]$_DFF_P_/CLK (sg13g2_sdfrbp_2)
            -0.260 uncertainty, +0.172 reconvergence, -0.337 setup, 0.356 slack

The band took room in the channel above ``u_cov`` that the power iteration had used (77,000 um2 of its
cells lay there), so part of the unit moved west into the middle column and its gated tree was rebuilt with
other leaves. The skew, not the placement of the multiply, is what the path lost.

The covariance paths themselves, from the same session::

    u_covariance.capture[1]   -> u_covariance.magnitude[9]       0.893 ns  (0.179 ns in paths-2)
    u_covariance.round_init   -> u_covariance.magnitude[16]      0.435 ns
    (worst path into u_covariance.mantissa_new[*])               0.854 ns

The worst capture path has no stack repeater left. ``round_init`` is one register that selects the shift
of all 64 capture bits, and is the tenth path of the run.

=====================  ===============  ===============
mode and corner        setup WNS        hold WNS
=====================  ===============  ===============
func slow              0.356 (0.179)    0.345 (0.367)
func fast              3.731 (3.867)    0.068 (0.107)
scan_shift slow        2.042 (0.680)    0.345 (0.367)
scan_shift fast        6.281            0.068
=====================  ===============  ===============

Figures in ns, release 1.0 in parentheses (paths-2). TNS is 0 in every run and no slew, capacitance or
fanout limit is exceeded. The worst hold at fast is a scan hop from ``u_combiner.u_delay.stage_tag[1][6]``
to ``u_regs.active_q[12]`` (SCD, two cells, capture clock 0.216 ns later), 0.039 ns below release 1.0's
worst. scan_shift at slow is no longer limited by the reset (reset-1).


Not checked
-----------

Of the sign-off, only its slack and electrical checks were run on this layout (``signoff run --only
slack,electrical``, 266 s). Both passed, with the same worst slack as the project's check::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    figures: period_ns=8.68 setup_slack_ns=0.35581 hold_slack_ns=0.068423

The share of the 0.349 ns launch lateness that the new tree adds against
release 1.0's tree was not measured, because the same path was not timed on release 1.0's layout. The trunk
share of this layout is 99.91 % (108.1 um off the rule, 71.7 um in release 1.0), and was not looked at here.
Crosstalk and the power ratio were not run.
