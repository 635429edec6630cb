checks-1: the back-end figure scripts on bad inputs
===================================================

Each script that measures a figure of the routed design was run once on an input that must make it fail,
and each stopped with a non-zero exit. The inputs were copies or other checkpoints, never the sources.

==================  ==========================================  =================================================
script              bad input                                   what it printed (exit 1 each)
==================  ==========================================  =================================================
timing_report.tcl   the placed DEF (``10_detail``), no wires    ``cannot read file .../slow.spef`` after
                                                                ``RCX-0134 ... no extraction data``
load_routed.tcl     a routed DEF whose names still held the     ``no parasitics on gen_lane[0].u_lane/net36623``,
                    hierarchy divider (route run before the     ``N loaded nets have no parasitics``
                    renaming)
clock_trunk.py      the placed DEF, no clock tree               ``no clock net above the leaf level found``
clock_skew.tcl      the routed design itself (SRAM against      ``sram gen_lane[2].u_cbuf.u_macro: ... within
                    its capture registers)                      0.227 ns ..., limit 0.15``, ``FAIL: 3 clock skew
                                                                limits missed at slow``
utilization.py      the routed DEF given as the starting one    ``FAIL: starting utilization 58.5 % against 53.0 %``
power_ratio.tcl     an idle activity file that does not exist   ``cannot read build/backend/fail/none.vcd``
reset_x_tb.sv       a copy of the final netlist with the        ``at 355.9 ns: sym_valid 0 hreadyout z hresp 0``,
                    driver of ``hreadyout`` cut                 ``RESET X FAIL: control outputs unknown in 400 of
                                                                400 samples``
scan_shift_tb.sv    chain 3 given one flop short (1947 for      ``SCAN SHIFT FAIL: 2002 mismatches``
                    1948)
gds.py              the first merge, whose SRAM placeholder     ``cells without layout:
                    cells came in numbered                      RM_IHPSG13_1P_BITKIT_16x2_CORNER$1, ...``
==================  ==========================================  =================================================

The GDS merge first stopped on that fault with exit 0, because KLayout reports a ``SystemExit`` with text as
success. The script now prints the fault and exits with a code, and the numbered copies of the empty
placeholder cells are accepted.

The reset check passed on the unmodified netlist even with the resets never asserted: every control output
comes from logic that settles within the first clock cycles. The cut driver was used instead to show that an
unknown or floating output is caught.
