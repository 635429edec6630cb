views-1: hand-off timing views against an independent timer
============================================================

The hand-off Liberty views of rel4 (commit 36770a9) were made in the layout tool's own timer. Their port arcs
were compared here with OpenSTA (the standalone build; the worst slacks also in OpenROAD's build) reading the
kit's Liberty of the corner (cells and the two SRAMs, as the flow's library lists), the hand-off netlist, the
hand-off SPEF of the corner and the hand-off SDC of the mode and corner, clocks propagated as that SDC sets
them. Corners and modes: func at slow, typical and fast, scan_shift at slow and fast. Nothing in the
repository or the build was changed.

Method. The views' arcs are measured from the block's clock pins, include the clock insertion delay and leave
out the clock uncertainty (baobab-rake integration, Views). So, after the SDC was read, every port's input or
output delay was replaced by 0 against the port's own clock without a reference pin, and the uncertainty was
set to 0. The SDC's ``sg13g2_buf_4`` driving cells were replaced by the input transitions they give at each
port in OpenSTA with the SDC as written: a driving cell adds its own delay in front of the pin (27 to 30 ps at
a clock port at slow), which a chip timer computes itself, and the views were made with the driving cells
dropped as well. Then, per pin and per edge: setup = period - worst setup slack, hold = - worst hold slack,
clock-to-output = arrival at the port, latest and earliest, counting only paths to or from the port's own
clock. Each view table (``setup_rising``, ``hold_rising``, ``rising_edge``) was interpolated at OpenSTA's
clock-port transition and at the pin's transition (setup and hold) or load (clock-to-output). The load is the
SDC's 20 fF or 30 fF plus the view pin's own 1.7 fF, which a timer reading the view adds to the net; at the
bare 20 or 30 fF the view's clock-to-output figures are 3 to 7 ps lower at slow. The ``rising_edge`` group
with an ``sdf_cond`` is the early one, as the view's header says. Each table row gives the worst pin of the
group; differences are view minus OpenSTA in ns, and the last column is the spread over the group's pins
against the matching reference (with derates for setup and hold, without for clock-to-output). A negative
difference on setup, hold or clock-to-output max, and a positive one on clock-to-output min, is optimistic.

With the same parasitics the views agree with OpenSTA. The setup and hold arcs match OpenSTA with the SDC's
derates to within 7 ps (AHB hold at slow, on the pessimistic side), and 4 ps or better elsewhere. The
clock-to-output arcs match OpenSTA without derates to within 3 ps; against OpenSTA with derates they are
0.41 ns early (max) and 0.19 ns late (min) at slow, 0.11 and 0.11 ns at typical, 0.07 and 0.07 ns at fast.
Multiplied by the SDC's cell derate (late 1.113 at slow, 1.05 at typical and fast, early 0.95) they come
within 6 ps of OpenSTA with derates. This confirms the integration notes' statement that setup and hold arcs
carry the derates and clock-to-output arcs do not. The chip timing section of the same notes says the slow
view "already carries the derate on its arcs"; that holds only for the setup and hold arcs. scan_shift gives
the same arcs as func to the picosecond at both corners, scan_in and scan_out included.

There is no 0.1 ns offset between the views and OpenSTA on the hand-off files. OpenSTA reads 0.299 ns of worst
func setup slack at slow from the hand-off netlist, SPEF and SDC, 2 ps from the layout tool's 0.297 ns. It
reads 0.179 ns only when the hand-off SPEF is replaced by the SPEF of the flow's own checks, which has the
same sum of net capacitances as the sign-off's parasitics. Both SPEF files carry ``*C_UNIT 1.12 PF``, and
OpenSTA applies it. The gap lies between the two extractions, on an internal path (worst endpoint
``u_covariance.magnitude[25]$_DFFE_PP_/D`` with the own checks' SPEF,
``u_power_iter.operand_sum[0][15]$_DFF_P_/D`` with the hand-off SPEF), so the views inherit the layout tool's
extraction and not the one the sign-off reads. With the own checks' SPEF at func slow, the port arcs move
against the views by up to 0.06 ns per pin, in both directions (last table): AHB clock-to-output max 0.05 ns
optimistic (0.062 ns at the worst pin), AHB hold 0.031 ns optimistic at the group's worst pin and 0.056 ns at
the worst single pin, ant_* setup 0.011 ns optimistic (0.021 ns per pin), scan_in setup up to 0.028 ns
optimistic per pin, AHB setup 0.041 ns pessimistic.

func, slow (hand-off SPEF; clock ports at 0.058 ns, clk_core, and 0.059 ns, hclk)

==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================
port group      arc                  clock           view    OpenSTA, derates  difference  OpenSTA, no derates  difference  per pin, matching
==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================
ant_* (in)      setup                clk_core        -0.551  -0.551            0.000       -0.760               +0.209      0.000 to 0.000
ant_* (in)      hold                 clk_core        1.464   1.464             0.000       1.227                +0.237      0.000 to 0.000
sym_ready (in)  setup                clk_core        0.563   0.563             0.000       0.259                +0.304      0.000 to 0.000
sym_ready (in)  hold                 clk_core        1.231   1.231             0.000       0.979                +0.252      0.000 to 0.000
AHB (in)        setup                hclk            2.321   2.320             +0.001      2.037                +0.284      -0.001 to +0.004
AHB (in)        hold                 hclk            0.034   0.027             +0.007      -0.056               +0.090      -0.001 to +0.007
scan_in (in)    setup                clk_core, hclk  0.922   0.922             0.000       0.789                +0.133      -0.002 to 0.000
scan_in (in)    hold                 clk_core, hclk  1.484   1.484             0.000       1.230                +0.253      0.000 to +0.001
sym_* (out)     clock-to-output max  clk_core        3.657   4.066             -0.409      3.657                0.000       0.000 to +0.001
sym_* (out)     clock-to-output min  clk_core        2.981   2.832             +0.149      2.981                0.000       -0.003 to 0.000
AHB (out)       clock-to-output max  hclk            1.896   2.108             -0.211      1.896                0.000       0.000 to +0.001
AHB (out)       clock-to-output min  hclk            1.469   1.396             +0.073      1.470                0.000       -0.001 to 0.000
scan_out (out)  clock-to-output max  clk_core, hclk  3.734   4.151             -0.416      3.734                0.000       0.000 to +0.001
scan_out (out)  clock-to-output min  clk_core, hclk  1.805   1.716             +0.090      1.806                -0.001      -0.003 to 0.000
==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================

func, typical (hand-off SPEF)

==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================
port group      arc                  clock           view    OpenSTA, derates  difference  OpenSTA, no derates  difference  per pin, matching
==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================
ant_* (in)      setup                clk_core        -0.388  -0.388            0.000       -0.479               +0.091      -0.001 to 0.000
ant_* (in)      hold                 clk_core        0.821   0.821             0.000       0.749                +0.073      0.000 to 0.000
sym_ready (in)  setup                clk_core        0.256   0.256             0.000       0.139                +0.116      0.000 to 0.000
sym_ready (in)  hold                 clk_core        0.705   0.705             0.000       0.625                +0.081      0.000 to 0.000
AHB (in)        setup                hclk            1.290   1.290             +0.001      1.204                +0.086      -0.002 to +0.003
AHB (in)        hold                 hclk            0.005   0.001             +0.004      -0.029               +0.034      0.000 to +0.004
scan_in (in)    setup                clk_core, hclk  0.479   0.479             0.000       0.434                +0.045      -0.002 to 0.000
scan_in (in)    hold                 clk_core, hclk  0.835   0.836             0.000       0.755                +0.080      0.000 to +0.001
sym_* (out)     clock-to-output max  clk_core        2.219   2.329             -0.111      2.218                0.000       0.000 to +0.001
sym_* (out)     clock-to-output min  clk_core        1.829   1.738             +0.091      1.829                0.000       -0.001 to 0.000
AHB (out)       clock-to-output max  hclk            1.169   1.227             -0.058      1.168                0.000       0.000 to 0.000
AHB (out)       clock-to-output min  hclk            0.899   0.854             +0.044      0.899                -0.001      -0.001 to 0.000
scan_out (out)  clock-to-output max  clk_core, hclk  2.276   2.390             -0.114      2.276                0.000       0.000 to +0.001
scan_out (out)  clock-to-output min  clk_core, hclk  1.097   1.043             +0.055      1.098                0.000       -0.002 to 0.000
==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================

func, fast (hand-off SPEF; clock ports at 0.025 ns)

==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================
port group      arc                  clock           view    OpenSTA, derates  difference  OpenSTA, no derates  difference  per pin, matching
==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================
ant_* (in)      setup                clk_core        -0.248  -0.248            0.000       -0.306               +0.058      0.000 to 0.000
ant_* (in)      hold                 clk_core        0.527   0.526             0.000       0.479                +0.047      0.000 to 0.000
sym_ready (in)  setup                clk_core        0.158   0.158             0.000       0.082                +0.075      0.000 to 0.000
sym_ready (in)  hold                 clk_core        0.466   0.466             0.000       0.413                +0.053      0.000 to 0.000
AHB (in)        setup                hclk            0.792   0.791             +0.001      0.737                +0.055      -0.001 to +0.002
AHB (in)        hold                 hclk            0.015   0.013             +0.002      -0.006               +0.022      0.000 to +0.002
scan_in (in)    setup                clk_core, hclk  0.253   0.253             0.000       0.226                +0.027      -0.001 to 0.000
scan_in (in)    hold                 clk_core, hclk  0.529   0.528             0.000       0.479                +0.050      0.000 to +0.001
sym_* (out)     clock-to-output max  clk_core        1.397   1.466             -0.069      1.397                0.000       0.000 to +0.001
sym_* (out)     clock-to-output min  clk_core        1.183   1.124             +0.059      1.183                0.000       -0.001 to 0.000
AHB (out)       clock-to-output max  hclk            0.739   0.776             -0.037      0.739                0.000       0.000 to 0.000
AHB (out)       clock-to-output min  hclk            0.585   0.556             +0.029      0.585                0.000       0.000 to 0.000
scan_out (out)  clock-to-output max  clk_core, hclk  1.439   1.511             -0.072      1.439                0.000       0.000 to +0.001
scan_out (out)  clock-to-output min  clk_core, hclk  0.711   0.676             +0.035      0.711                0.000       -0.001 to 0.000
==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================

scan_shift, slow (hand-off SPEF)

==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================
port group      arc                  clock           view    OpenSTA, derates  difference  OpenSTA, no derates  difference  per pin, matching
==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================
ant_* (in)      setup                clk_core        -0.551  -0.551            0.000       -0.760               +0.209      0.000 to 0.000
ant_* (in)      hold                 clk_core        1.464   1.464             0.000       1.227                +0.237      0.000 to 0.000
sym_ready (in)  setup                clk_core        0.563   0.563             0.000       0.259                +0.304      0.000 to 0.000
sym_ready (in)  hold                 clk_core        1.231   1.231             0.000       0.979                +0.252      0.000 to 0.000
AHB (in)        setup                hclk            2.321   2.320             +0.001      2.037                +0.284      -0.001 to +0.004
AHB (in)        hold                 hclk            0.034   0.027             +0.007      -0.056               +0.090      -0.001 to +0.007
scan_in (in)    setup                clk_core, hclk  0.922   0.922             0.000       0.789                +0.133      -0.002 to 0.000
scan_in (in)    hold                 clk_core, hclk  1.484   1.484             0.000       1.230                +0.253      0.000 to +0.001
sym_* (out)     clock-to-output max  clk_core        3.657   4.066             -0.409      3.657                0.000       0.000 to +0.001
sym_* (out)     clock-to-output min  clk_core        2.981   2.832             +0.149      2.981                0.000       -0.003 to 0.000
AHB (out)       clock-to-output max  hclk            1.896   2.108             -0.211      1.896                0.000       0.000 to +0.001
AHB (out)       clock-to-output min  hclk            1.469   1.396             +0.073      1.470                0.000       -0.001 to 0.000
scan_out (out)  clock-to-output max  clk_core, hclk  3.734   4.151             -0.416      3.734                0.000       0.000 to +0.001
scan_out (out)  clock-to-output min  clk_core, hclk  1.805   1.716             +0.090      1.806                -0.001      -0.003 to 0.000
==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================

scan_shift, fast (hand-off SPEF)

==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================
port group      arc                  clock           view    OpenSTA, derates  difference  OpenSTA, no derates  difference  per pin, matching
==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================
ant_* (in)      setup                clk_core        -0.248  -0.248            0.000       -0.306               +0.058      0.000 to 0.000
ant_* (in)      hold                 clk_core        0.527   0.526             0.000       0.479                +0.047      0.000 to 0.000
sym_ready (in)  setup                clk_core        0.158   0.158             0.000       0.082                +0.075      0.000 to 0.000
sym_ready (in)  hold                 clk_core        0.466   0.466             0.000       0.413                +0.053      0.000 to 0.000
AHB (in)        setup                hclk            0.792   0.791             +0.001      0.737                +0.055      -0.001 to +0.002
AHB (in)        hold                 hclk            0.015   0.013             +0.002      -0.006               +0.022      0.000 to +0.002
scan_in (in)    setup                clk_core, hclk  0.253   0.253             0.000       0.226                +0.027      -0.001 to 0.000
scan_in (in)    hold                 clk_core, hclk  0.529   0.528             0.000       0.479                +0.050      0.000 to +0.001
sym_* (out)     clock-to-output max  clk_core        1.397   1.466             -0.069      1.397                0.000       0.000 to +0.001
sym_* (out)     clock-to-output min  clk_core        1.183   1.124             +0.059      1.183                0.000       -0.001 to 0.000
AHB (out)       clock-to-output max  hclk            0.739   0.776             -0.037      0.739                0.000       0.000 to 0.000
AHB (out)       clock-to-output min  hclk            0.585   0.556             +0.029      0.585                0.000       0.000 to 0.000
scan_out (out)  clock-to-output max  clk_core, hclk  1.439   1.511             -0.072      1.439                0.000       0.000 to +0.001
scan_out (out)  clock-to-output min  clk_core, hclk  0.711   0.676             +0.035      0.711                0.000       -0.001 to 0.000
==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================

func, slow, the same views against OpenSTA with the SPEF of the flow's own checks in place of the hand-off
SPEF

==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================
port group      arc                  clock           view    OpenSTA, derates  difference  OpenSTA, no derates  difference  per pin, matching
==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================
ant_* (in)      setup                clk_core        -0.550  -0.539            -0.011      -0.748               +0.197      -0.021 to +0.011
ant_* (in)      hold                 clk_core        1.463   1.447             +0.016      1.217                +0.246      -0.004 to +0.029
sym_ready (in)  setup                clk_core        0.564   0.562             +0.002      0.259                +0.304      -0.002 to +0.002
sym_ready (in)  hold                 clk_core        1.231   1.209             +0.022      0.965                +0.265      +0.019 to +0.022
AHB (in)        setup                hclk            2.322   2.281             +0.041      1.998                +0.324      -0.006 to +0.056
AHB (in)        hold                 hclk            0.033   0.064             -0.031      -0.020               +0.053      -0.056 to +0.006
scan_in (in)    setup                clk_core, hclk  0.922   0.939             -0.016      0.801                +0.122      -0.028 to +0.036
scan_in (in)    hold                 clk_core, hclk  1.483   1.474             +0.009      1.228                +0.255      -0.030 to +0.034
sym_* (out)     clock-to-output max  clk_core        3.656   4.058             -0.402      3.656                +0.001      -0.023 to +0.010
sym_* (out)     clock-to-output min  clk_core        2.980   2.834             +0.146      2.983                -0.003      -0.024 to +0.007
AHB (out)       clock-to-output max  hclk            1.895   2.159             -0.264      1.947                -0.051      -0.062 to -0.038
AHB (out)       clock-to-output min  hclk            1.469   1.444             +0.024      1.520                -0.052      -0.062 to -0.039
scan_out (out)  clock-to-output max  clk_core, hclk  3.733   4.162             -0.428      3.752                -0.019      -0.061 to +0.005
scan_out (out)  clock-to-output min  clk_core, hclk  1.805   1.772             +0.033      1.865                -0.060      -0.062 to +0.002
==============  ===================  ==============  ======  ================  ==========  ===================  ==========  =================

Raw lines::

    OpenSTA, hand-off netlist, SPEF and SDC, func slow:   worst slack max 0.299, min 0.331
    OpenROAD's build, the same inputs:                     worst slack max 0.299, min 0.331
    OpenSTA, the same with the own checks' SPEF:           worst slack max 0.179, min 0.367
    read-back:  netlist: ok   func slow: setup 0.297 ns (flow 0.297), ... hold 0.331 ns (flow 0.331)
    hand-off SPEF     *C_UNIT 1.12 PF   sum of *D_NET totals 1310.84, 131244 nets
    own checks' SPEF  *C_UNIT 1.12 PF   sum of *D_NET totals 1286.81, 131243 nets
    net _000001_: SPEF total 0.0295409; OpenSTA wire capacitance 0.03309 (1.12 times)
    SDC as written, clock port:  0.02238 0.05901 0.03019 0.03019 ^ hclk (in)       (cap, slew, delay, time)
    SDC as written, data port:   0.05509 0.10798 0.07677 0.07677 ^ ant_frame (in)
    ant_frame rise setup, func slow:  OpenSTA -0.78866; view -0.78881 at 0.0584 / 0.1080 ns
    hreadyout rise, func slow:  OpenSTA no derates 1.55108; view late 1.55142, early 1.55081 at 0.0590 ns, 31.7 fF
                                OpenSTA with derates max 1.72364, min 1.47353

What a chip timer must add to the views: the SDC's derates on the block instance as cell-delay derates
(late 1.113 at slow, 1.05 at typical and fast, early 0.95); as an SDC ``set_timing_derate`` without
``-cell_check`` they act on the clock-to-output arcs and leave the setup and hold arcs alone, which already
carry them. A derate on timing checks would count them twice. The clock uncertainty (0.26 ns setup,
0.05 ns hold) and the resets' 8.68 ns bound from their source also belong in the chip's own constraints, as
the integration notes say. On top of that, until the views are rebuilt from the sign-off's extraction, the
chip needs about 0.06 ns of margin on the port arcs at slow.

Not compared: the resets ``hresetn`` and ``rst_core_n`` (their view arcs count the insertion delay, and they
are bounded by ``set_max_delay -ignore_clock_latency``), ``scan_en`` and ``scan_mode`` (held by case
analysis), ``htrans[0]`` (no timing path in the netlist and no arc in the view), paths between the two clocks,
the output transition tables, pin capacitances and design rules, the clock pins' pulse-width, period and
clock-tree-path arcs, table points away from the SDC's operating point, and the views read as a black box by
OpenSTA (the tables were interpolated separately). scan_shift at typical was not run. The own checks' SPEF was
used at func slow only, so typical and fast against the sign-off's extraction, and the cause of the difference
between the two extractions, are open.