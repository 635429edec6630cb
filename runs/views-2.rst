views-2: hand-off views on the sign-off's extraction, with derated clock-to-output arcs
=======================================================================================

The hand-off views of release 1.0 (layout of commit 5daa0b7, unchanged here) had two faults found in views-1.
Their SPEF was the layout tool's own extraction, which reads the worst internal setup 0.12 ns optimistic
against the sign-off's, and their clock-to-output arcs carried no derate, so the slow view's ``sym_*`` outputs
were 0.41 ns early against derated timing. Both are fixed in ``make handoff``, and the views were compared
again with standalone sta on the hand-off files alone.

Parasitics. The sign-off's parasitics step reads the layout database that it builds from the released DEF and
the kit's LEF, sets the cut layers' resistances to the values that the technology LEF already gives, defines
one process corner, runs OpenROAD's ``extract_parasitics`` with the kit's OpenRCX rules (the same file as the
flow's ``rcx_patterns.rules``, byte for byte) and writes one SPEF. Each corner's file is that SPEF with the
corner's factor in its capacitance unit. The project's own checks extract in the same way. The hand-off now
does too, in openroad from the routed DEF (``flow/handoff/parasitics.tcl``), and the views, the SDC figures
and the read-back are timed on the result. The hand-off SPEF of each corner differs from the sign-off's
parasitics of the release layout only in the date line (``diff``), and at typical also in how the unit is
spelt (``1.0 PF`` against ``1 PF``).

==========================================  ================  ================  ================
slow corner, ``compare_spef.py``            release 1.0       views-2           sign-off
==========================================  ================  ================  ================
writer                                      layout tool       openroad          openroad
nets                                        131,244           131,243           131,243
total capacitance                           1,468.1 pF        1,441.2 pF        1,441.2 pF
``clk_core``                                5.750 fF          4.765 fF          4.765 fF
``hclk``                                    6.143 fF          5.149 fF          5.149 fF
``_000001_``                                33.086 fF         32.170 fF         32.170 fF
largest net difference against sign-off     44.06 fF          0
worst setup / hold slack, func slow, sta    0.299 / 0.331     0.179 / 0.367     0.179 / 0.367
worst setup / hold slack, func typical      not read          3.293 / 0.223     3.293 / 0.223
worst setup / hold slack, func fast         not read          3.872 / 0.107     3.872 / 0.107
==========================================  ================  ================  ================

The slacks are sta's on the hand-off netlist and SDC of the corner with each SPEF. The sign-off's own run
reads 0.179 / 0.367 at slow and 3.872 / 0.107 at fast. At typical it reads 3.317 ns of setup where sta reads
3.293 ns with either SPEF. The worst endpoint is the same in both (``u_combiner.u_fifo.skid_data[5]``, from
``sym_ready``), and the sign-off's typical Liberty gives the same 3.293 ns, so the 24 ps lie in how the input
delay's reference pin is timed and not in the parasitics.

Clock-to-output arcs. The model writer leaves these arcs underated whatever derates are in force, so they are
timed again. After ``write_timing_model``, ``output_arcs.py grid`` lists every ``rising_edge`` table of the
model (368 per view, 5 clock transitions by 4 loads, rise and fall, late and early). ``output_arcs.tcl`` then
reads the final database, the model SDC and the hand-off SPEF in the layout tool, sets each clock port's input
transition to a table row and each output's load to a table column less the view pin's own capacitance, and
takes the latest (late group) and earliest (early group, with ``sdf_cond``) arrival at the port from its
clock's rising edge with the SDC's derates. ``output_arcs.py patch`` writes those 7,360 times into the
tables. Setup, hold and reset arcs are kept as written, since they already carry the derates. The largest
change against the writer's table was 0.560 ns at slow, 0.163 ns at typical and 0.106 ns at fast. The
read-back's black box now gives the block instance a cell derate of 1.0, and its outputs agree with the
netlist to 3.3 ps (6 ps before).

Comparison. ``make handoff-check`` (``flow/handoff/check_views.py`` with ``port_arcs.tcl``) repeats the method
of views-1 for every mode and corner, in sta with the SDC's derates. It reads only the hand-off netlist, the
SPEF of the corner, the SDC of the mode and corner and the kit's Liberty of the corner. A first session with
the SDC as written gives each input's transition. A second session drops the driving cells for those
transitions, sets every port delay to 0 at its own clock without the reference pin and the uncertainty to 0,
and gives setup (period less the worst setup slack), hold (less the worst hold slack) and clock-to-output
(arrival at the port, latest and earliest) for each pin, edge and own clock. The resets are timed as setup
checks from the port at each clock's edge of the view, after their ``set_max_delay -ignore_clock_latency``
and hold false path are unset. The view tables are interpolated at the clock port's transition and at the
pin's transition or at the SDC load plus the view pin's capacitance. A difference over 10 ps, an arc that
sta times and the view lacks, an arc of the view that sta cannot time and a missing file each fail the check.

Every one of the 874 arcs of each func view and 878 of each scan_shift view agrees with sta within 7.5 ps,
with derates. Each row gives the worst pin of the group and the difference (view less sta, ns) at that pin at
each corner, the spread over the group's pins at slow, and at slow the difference from sta run with every
derate set to 1.0 (``--no-derates``). That last column shows that each group, the resets included, carries
the derates: without them in sta every one of the 874 arcs is 0.08 to 0.41 ns apart. A negative difference on
setup, hold or clock-to-output max, and a positive one on clock-to-output min, is optimistic.

===============  ===================  ========  ========  ========  ================  ================
port group       arc                  slow      typical   fast      per pin, slow     slow, no derates
===============  ===================  ========  ========  ========  ================  ================
ant_* (in)       setup                +0.000    -0.001    -0.000    -0.001 to +0.000  +0.208
ant_* (in)       hold                 +0.000    -0.000    -0.000    -0.000 to +0.001  +0.245
sym_ready (in)   setup                -0.001    -0.000    +0.000    -0.001 to -0.000  +0.302
sym_ready (in)   hold                 +0.001    +0.001    +0.000    +0.000 to +0.001  +0.244
AHB (in)         setup                +0.000    +0.000    +0.001    -0.001 to +0.004  +0.283
AHB (in)         hold                 +0.007    +0.004    +0.002    -0.001 to +0.007  +0.091
scan_in (in)     setup                +0.000    -0.000    -0.001    -0.002 to +0.000  +0.138
scan_in (in)     hold                 +0.001    +0.000    -0.000    -0.000 to +0.001  +0.246
resets (in)      setup                +0.000    +0.000    +0.000    -0.000 to +0.000  +0.145
sym_* (out)      clock-to-output max  -0.002    -0.001    -0.001    -0.004 to +0.000  +0.400
sym_* (out)      clock-to-output min  +0.000    +0.000    +0.000    -0.003 to +0.000  -0.149
AHB (out)        clock-to-output max  -0.000    +0.000    -0.000    -0.001 to +0.000  +0.212
AHB (out)        clock-to-output min  -0.000    -0.000    -0.000    -0.001 to +0.000  -0.076
scan_out (out)   clock-to-output max  -0.003    -0.001    -0.002    -0.003 to +0.001  +0.406
scan_out (out)   clock-to-output min  -0.000    -0.000    -0.000    -0.003 to +0.001  -0.094
===============  ===================  ========  ========  ========  ================  ================

The table is func. scan_shift gives the same figures for every group but the resets, which in scan mode reach
every register straight from their pins and are checked against both clocks: worst difference +0.003 ns at
slow (``rst_core_n``, 5.993 ns in the view), +0.001 ns at typical and 0.000 ns at fast. The largest single
difference is the AHB hold at slow, +7.5 ps on the pessimistic side, as in views-1.

Before and after, func slow, against sta with derates on the sign-off's extraction (the release 1.0 figures
are the last table of views-1):

===============  ===================  ===========  ========  ======  ===========  ==========
port group       arc                  release 1.0  views-2   sta     before       after
===============  ===================  ===========  ========  ======  ===========  ==========
ant_* (in)       setup                -0.550       -0.539    -0.539  -0.011       0.000
AHB (in)         setup                2.322        2.281     2.281   +0.041       0.000
AHB (in)         hold                 0.033        0.071     0.064   -0.031       +0.007
scan_in (in)     setup                0.922        0.939     0.939   -0.016       0.000
sym_* (out)      clock-to-output max  3.656        4.056     4.058   -0.402       -0.002
sym_* (out)      clock-to-output min  2.980        2.834     2.834   +0.146       0.000
AHB (out)        clock-to-output max  1.895        2.159     2.159   -0.264       0.000
AHB (out)        clock-to-output min  1.469        1.444     1.444   +0.024       0.000
scan_out (out)   clock-to-output max  3.733        4.159     4.162   -0.428       -0.003
scan_out (out)   clock-to-output min  1.805        1.771     1.772   +0.033       0.000
===============  ===================  ===========  ========  ======  ===========  ==========

The check was seen to fail on a bad input. In a copy of the hand-off folder, ``hreadyout``'s late rising
clock-to-output table of the func slow view was raised by 20 ps at every point and ``ant_frame``'s hold group
was deleted, and ``check_views.py`` was run on the copy for func at slow::

    FAIL func.slow: ant_frame hold fall against clk_core: timed by sta, no table in the view
    FAIL func.slow: ant_frame hold rise against clk_core: timed by sta, no table in the view
    FAIL func.slow: hreadyout max rise against hclk: view 1.7960, sta 1.7763
    views against sta: FAIL, 3 arcs or files

Raw lines (``diff`` of the slow SPEF against the sign-off's, the read-back and the check)::

    3c3
    < *DATE "15:54:41 Wednesday December 23, 2026"
    ---
    > *DATE "10:18:20 Wednesday December 23, 2026"

    netlist: ok   func slow: setup 0.178 ns (flow 0.178), tns 0.000 ns (flow 0.000), hold 0.367 ns (flow 0.367), ...
    ports: ok   func slow hreadyout   output   1  18.001   1.384  18.001   1.383     0.3
    clock-to-output: 368 tables timed, largest change 0.5604 ns
    func.slow: 874 arcs compared, largest difference 0.0075 ns
    scan_shift.slow: 878 arcs compared, largest difference 0.0075 ns
    views against sta: PASS

To run it on a build folder that holds a routed layout (``build`` linked to it), ``make handoff`` and then
``make handoff-check``, with ``BACKEND_CPUS`` for the cores. The check's tables are written to
``build/flow/handoff/check/views.txt``. Two SPEF files are compared with
``python3 flow/handoff/compare_spef.py FIRST SECOND --nets NAME...``. On the release layout ``make handoff``
took 3 min 23 s from an empty hand-off folder (the extraction 1 min 15 s of it), and ``make handoff-check``
8 min 16 s, on four cores.

Not compared, as in views-1: ``scan_en`` and ``scan_mode`` (held by case analysis), ``htrans[0]`` (no timing
path and no arc), paths between the two clocks, the transition tables, pin capacitances and design rules, the
clock pins' pulse-width, period and clock-tree-path arcs, and the views read as a black box by sta (the
read-back does that in the layout tool). The independent check reads each table at the SDC's operating point
only. The other points of the clock-to-output tables are the timer's own times with derates, and the other
points of the setup and hold tables are the model writer's. The resets' hold is a false path in the SDC and
has no arc. The 24 ps at typical between the sign-off's figure and sta's on the hand-off SDC, on the
``sym_ready`` input path, is left open.
