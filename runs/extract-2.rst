extract-2: the transition spread between the touch-up's reading and sign-off, on first-2.0's layout
===================================================================================================

First-2.0 failed sign-off's transition check at one pin, at the slow corner in both modes::

    load_slew36834/A                        0.500000    0.510021   -0.010021 (VIOLATED)

This run measured how far sign-off's transitions lie from the touch-up's reading, on a copy of first-2.0's layout (the final
DEF, the ECO round's DEF and 13_eco.slow.spef, and sign-off's SPEF of the final layout). Every timing ran in
openroad with the committed func SDC, the slow Liberty of the flow's settings, propagated clocks and on-chip
variation, as sign-off's own sessions do (``scripts/slew_spread.tcl``), and the runs were compared with
``scripts/slew_spread.py``. Four timings of 395,650 pins on 119,840 nets each:

=========  ========================  ==============================================================
run        netlist and wires         parasitics
=========  ========================  ==============================================================
flow       final DEF                 the flow's extraction of the final DEF (parasitics.tcl, slow)
signoff    final DEF                 sign-off's slow_1p08V_125C.spef
judged     final DEF                 13_eco.slow.spef, the touch-up's view after its last round
eco        ECO round's DEF           13_eco.slow.spef, the touch-up's input
=========  ========================  ==============================================================

The judged run holds the touch-up's own cells on the wires it judged them with, because the touch-up only
resizes, and sizes against the ECO round's parasitics before it routes again. Its nets over 0.4 ns (0.25 ns
for clock pins) have exactly the six drivers that the touch-up log leaves after round 3.

The extraction is not the cause. The flow's extraction of the final DEF and sign-off's SPEF are the same file
apart from the ``*DATE`` line (the same rule file, the same via resistances, 1.12 pF as the capacitance unit),
and every pin has the same transition under both. The flow run gives sign-off's 0.510021 ns at
``load_slew36834/A``. On the 40 pins of the touch-up's input report (``touchup_in.rpt``, three digits),
openroad reads 0.995 to 1.003 times what the touch-up's own timer reads.

The miss comes from a net that sizing cannot repair. ``load_slew36247`` drives ``load_slew36834/A`` over
1,039 um of wire for a pin span of 152 um (310 um on Metal5, 305 um on Metal4, 297 um on Metal2, fan-out 1).
The touch-up grew it from ``sg13g2_buf_2`` to ``sg13g2_buf_16`` and still read the net over its limit::

    touch-up: load_slew36247 from sg13g2_buf_8 to sg13g2_buf_16
    touch-up: round 3 leaves 6 drivers of nets over 0.4 ns

The judged run reads 0.512 ns at the pin and sign-off 0.510 ns, so sign-off read this net slightly lower than
the touch-up did. The stage then ended without an error. The router laid the net again along nearly the
same detour (1,038 um before, 1,039 um after), while other resized nets came back far shorter.

Spread of sign-off over the touch-up's reading (judged run), on the 350 pins that are among the worst 300 in
either run or at 0.3 ns or more in either:

================  =========================  ===========================
figure            selected pins              at 0.3 ns or more, touch-up
================  =========================  ===========================
pins              350                        285
largest ratio     1.183 (``_090588_/B2``)    1.136 (``_070246_/C``)
99th percentile   1.081                      1.048
95th percentile   1.042                      1.023
median            1.000                      0.999
smallest          0.099                      0.099
================  =========================  ===========================

Both of the largest ratios occur on fan-out-1 nets that the touch-up did not resize but routed again. The
worst of them is ``net12585`` (``gen_lane[2].u_lane.rebuffer12585``, ``sg13g2_inv_4``), which went from 865 um,
mostly on Metal4 and Metal5, to 737 um with 387 um on Metal4 and 157 um on Metal2, and from 150.9 fF to
163.1 fF. The smallest ratios are resized nets whose new route is short. The touch-up's reroute changed the
total capacitance of 2,328 nets by more than 1%, 628 by more than 5% and 120 by more than 20%.

The worst nets at sign-off:

=======================================  ===========  ===========  =====  ===========  =======  ============  ====================  =============
worst pin of the net                     touch-up ns  sign-off ns  ratio  sign-off fF  span um  wire um       main layers, um       driver
=======================================  ===========  ===========  =====  ===========  =======  ============  ====================  =============
``load_slew36834/A``                     0.512        0.510        0.996  230.1        152      1038 to 1039  M5 310 M4 305 M2 297  buf_16
``hold38465/A``                          0.446        0.446        1.000  67.6         139      327           M4 195 M5 116 M2 9    dlygate4sd1_1
``rebuffer5887/A``                       0.399        0.402        1.007  172.4        356      1153 to 1164  M5 493 M4 378 M3 150  buf_4
``gen_lane[2].u_lane.load_slew36641/A``  0.393        0.399        1.016  110.8        292      456 to 467    M2 169 M3 137 M4 110  buf_2
``gen_lane[2].u_lane.load_slew36696/A``  0.388        0.392        1.010  109.8        105      498 to 507    M5 229 M3 162 M4 92   inv_2
``load_slew36266/A``                     0.395        0.391        0.991  114.0        186      625 to 624    M5 256 M4 168 M3 131  buf_2
``gen_lane[2].u_lane.load_slew36132/A``  0.399        0.389        0.974  169.5        306      888           M5 230 M2 230 M3 224  buf_4
``load_slew36261/A``                     0.384        0.389        1.013  112.7        275      480           M4 169 M5 106 M2 106  buf_2
``gen_lane[2].u_lane.rebuffer13253/A``   0.392        0.385        0.981  172.6        316      848 to 850    M4 328 M5 204 M2 146  buf_4
``gen_lane[2].u_lane.load_slew36547/A``  0.378        0.377        0.997  103.4        102      443 to 447    M5 247 M3 77 M2 70    buf_2
``rebuffer4708/A``                       0.380        0.376        0.989  187.5        198      829 to 830    M5 368 M4 311 M3 102  buf_4
``load_slew36296/A``                     0.397        0.375        0.945  203.4        153      1011 to 1005  M4 430 M5 339 M2 115  buf_16
=======================================  ===========  ===========  =====  ===========  =======  ============  ====================  =============

Every one of them has fan-out 1 and a route three to seven times its pin span. ``hold38465`` is driven by a
hold delay cell, which has no larger size.

The touch-up resized 64 drivers. The nets of those that grew to ``sg13g2_buf_16``, before and after the
touch-up's routing:

======================  ====================  ===========  ===========  =======  ============
driver                  worst pin of the net  touch-up ns  sign-off ns  span um  wire um
======================  ====================  ===========  ===========  =======  ============
``load_slew36848``      ``load_slew36849/A``  0.541        0.054        180      1653 to 226
``load_slew36247``      ``load_slew36834/A``  0.512        0.510        152      1038 to 1039
``load_slew36242``      ``load_slew36243/A``  0.460        0.101        317      1446 to 391
``load_slew36241``      ``rebuffer5868/A``    0.406        0.142        314      1365 to 464
``load_slew36830``      ``load_slew36296/A``  0.397        0.375        153      1011 to 1005
``load_slew36253``      ``rebuffer5964/A``    0.388        0.082        323      1330 to 356
======================  ====================  ===========  ===========  =======  ============

Limits at the pin and on the clock nets
---------------------------------------

At ``load_slew36834/A`` (``sg13g2_buf_4``) the SDC's ``set_max_transition 0.5`` on the design is the limit
that binds. The slow Liberty gives the pin 2.5074 ns, which is also the library's default.

The worst clock transition is 0.2595 ns at ``gen_lane[2].u_cg.u_cell/CLK`` under both extractions, on
``clknet_leaf_2_clk_core``. That net is driven by ``clkbuf_leaf_2_clk_core`` (``sg13g2_buf_16``, with no larger
size) over 2,225 um of Metal4 and Metal5 to the three lane clock gates and three level-3 tree buffers.

=================================  ===========  ===========  ==============
clock pin (slow corner)            touch-up ns  sign-off ns  margin to 0.25
=================================  ===========  ===========  ==============
``gen_lane[2].u_cg.u_cell/CLK``    0.2630       0.2595       -9.5 ps
``clkbuf_3_1_0_clk_core/A``        0.2628       0.2593       -9.3 ps
``clkbuf_3_0_0_clk_core/A``        0.2615       0.2581       -8.1 ps
``clkbuf_5_33__f_clk_core/A``      0.2434       0.2434       +6.6 ps
=================================  ===========  ===========  ==============

On the 887 clock pins at 0.15 ns or more, sign-off reads 0.985 to 1.025 times the touch-up's reading. The
worst register clock pins read 0.221 ns (``clknet_leaf_428__001042_``). The router's timer puts the SDC's
``-clock_path`` limit of 0.25 ns on these pins (``touchup_in.rpt`` lists them against 0.250). openroad, which
sign-off's timing sessions run, reports the 0.5 ns design limit at every one of the 397,910 pins of its
``report_check_types -max_slew`` list, clock pins included. So sign-off passed the three clock pins over
0.25 ns. The clock slew that sign-off records (136.9 ps) is taken at register clock pins at the typical
corner. The worst data transition at sign-off is 0.510 ns (-10.0 ps to 0.5 ns).

Commands
--------

With the kit views and slow Liberty of ``flow/config.mk`` in ``TECH_LEF``, ``SC_LEF``, ``ADDITIONAL_LEFS`` and
``LIBS`` (``SLOW_LIB_FILES``), on CPUs 12 and 13::

    FINAL_DEF=/var/cache/first20/flow/final/baobab_rake.def CORNERS=slow SPEF_PREFIX=build/extract-2/final \
      RCX_RULES=$PLATFORM_DIR/rcx_patterns.rules EXTRACTION_CAP_SCALE="slow 1.12 typ 1.0 fast 0.88" \
      openroad -no_init -no_splash -exit -threads 2 flow/handoff/parasitics.tcl          # 53 s
    LAYOUT_DEF=... SPEF=... OUT=build/extract-2/signoff \
      openroad -no_init -no_splash -exit -threads 1 scripts/slew_spread.tcl              # 125 to 141 s, 1.5 GB
    scripts/slew_spread.py judged=build/extract-2/judged signoff=build/extract-2/signoff \
      --wires build/extract-2/eco --touchup-log /var/cache/first20/flow/logs/14_touchup.log --table ... --rst 20

Each script was seen to stop with an error: the Tcl script on a DEF that does not exist, and the comparison on
a missing run folder, a cut pin line, a line of text inside a SPEF net section and a touch-up line of unknown
form.

Not measured: the scan_shift mode and the typical and fast corners; the touch-up's reading in its own timer
beyond the 40 pins of its input report; any change to the flow. No layout was built, and the target derived
from this spread (the specification, section Release 2.0, Transition target of the touch-up) is not yet in
the flow.
