views-5: the hand-off views of the closing release 2.0 layout
==============================================================

The views were built from the closing layout that ``make signoff`` wrote at commit c323731: final DEF sha256
8beaea94, GDS 725c8e1b, netlist e7a5e235. The manifest names that commit with one changed file in the checkout.
No synthesis or layout stage ran for the views::

    make handoff HANDOFF_LAYOUT=.../closing/final/baobab_rake        22:40:26 to 22:45:18 UTC, exit 0
    make handoff-check HANDOFF_LAYOUT=.../closing/final/baobab_rake  to 22:55:36 UTC, exit 0

The views, their work files and both logs were copied into the build folder, and everything below was read or
run on the copies, on one core.


Read-back
---------

Every view read back by its consumer::

    lef: ok   size 2647.68 x 1765.26 um is the die
    lef: ok   227 pins, the DEF's 227
    lef: ok   VDD is a power pin on TopMetal1 with 108 shapes
    lef: ok   VSS is a ground pin on TopMetal1 with 105 shapes
    lef: ok   nothing on TopMetal2
    lef: PASS
    gds: top cell baobab_rake, 351 cells below it, bounding box 0 0 2647.68 1765.26 um
    gds: PASS
    supply netlist: 120696 instances, supply pins on VDD 120704, VSS 120696, 0 open
    netlist: ok   func slow: setup 0.392 ns (flow 0.392), tns 0.000 ns (flow 0.000), hold 0.323 ns (flow 0.323), ...
    ports: ok   func slow hready      input    1  17.278   0.554  17.278   0.554     0.4
    ports: ok   func slow hsel        input    1  17.229   0.590  17.229   0.590     0.4
    ports: ok   func slow sym_q       output  16   4.324   2.791   4.324   2.791     4.3
    read-back: PASS
    manifest: 20 files at c32373122486 (dirty)

The pins lie 66, 51, 88 and 20 on the west, east, north and south edges, and the six SDC files are
self-contained. The netlist, SPEF and SDC of every mode and corner give the flow's own setup and hold to 0.0 ps.
The black box of each view agrees with the netlist within 4.3 ps on every port group in both modes at every
corner, against 10 ps. The AHB-Lite inputs that failed on the first layout at 44.8 ps now agree within 0.4 ps
at slow and 0.9 ps at fast. The two resets are shown and not compared, as on every build. The three SPEF files
equal the extraction of the same DEF by the project's own checks in ``make signoff`` but for the date line. No
sign-off has yet read this DEF, so they were not compared with the sign-off's parasitics.

``make handoff-check`` compared every port arc with standalone sta::

    func.slow: 874 arcs compared, largest difference 0.0090 ns
    func.typ: 874 arcs compared, largest difference 0.0059 ns
    func.fast: 874 arcs compared, largest difference 0.0035 ns
    scan_shift.slow: 878 arcs compared, largest difference 0.0090 ns
    scan_shift.typ: 878 arcs compared, largest difference 0.0059 ns
    scan_shift.fast: 878 arcs compared, largest difference 0.0035 ns
    views against sta: PASS

The 9.0 ps at slow lies in the hold arcs of the AHB-Lite inputs, where the view asks for more hold than sta,
as on release 1.2 (7.4 ps).


Port buffers
------------

views-4 traced its failure to ``haddr[7]`` and ``haddr[9]``, which drove logic gates without a port buffer. In
the closing netlist 131 of the 133 inputs drive one cell, a buffer (60, ``haddr[7]`` and ``haddr[9]`` on
sg13g2_buf_1) or a hold delay cell (71, the antenna inputs and ``scan_in[7:3]``). ``scan_en`` drives two
inverters and is held by case analysis in func, and ``htrans[0]`` is not read. The rule that views-4 set for
the closing layout therefore holds, and the integration notes now state it as a fact.


Timing against the sign-off
---------------------------

``scripts/handoff_slack.tcl`` in sta, with the kit's Liberty of each corner, on the hand-off netlist, SPEF and
SDC of each mode, against the slack figures of the last sign-off that timed the design, in ns::

    mode        corner  worst setup            worst hold             skid_data[5] setup
                        sign-off   hand-off    sign-off   hand-off    sign-off   hand-off
    func        slow    0.3920     0.3920      0.3206     0.3225      2.2806     2.2813
    func        typ     3.0914     3.0914      0.2358     0.2369      3.4444     3.4444
    func        fast    3.7644     3.7643      0.1303     0.1310      3.9779     3.9778
    scan_shift  slow    3.0199     3.0145      0.3203     0.3222      -          -
    scan_shift  typ     5.4097     5.4069      0.2358     0.2369      -          -
    scan_shift  fast    6.6014     6.6027      0.1303     0.1310      -          -

Ten figures differ by more than views-3's 0.5 ps, up to 5.4 ps, and the hand-off's hold is the higher in all six.
The cause is the layout, not the views. That sign-off read DEF 0018386f of the development build 42 minutes
before the closing layout, and the closing layout differs from it in the touch-up stages' results: seven
repeaters in place of two, one driver at sg13g2_buf_16 for sg13g2_buf_8, 30 cells moved and 1,610 nets routed
again, four of them ``clk_core`` leaf nets. The same script on that sign-off's own netlist and parasitics, with
the closing layout's hand-off SDC, gives the sign-off's worst setup and hold within 0.1 ps at every corner in
both modes. The endpoint behind ``sym_ready`` stays 0.7 ps apart at slow, as views-3 found for the reference pin
of the port budgets, which the hand-off SDC takes from the closing layout's clock arrivals::

    mode func corner slow worst setup 0.3920 hold 0.3206 endpoint setup 2.2813
    mode scan_shift corner slow worst setup 3.0199 hold 0.3203 endpoint setup 33.6013
    mode scan_shift corner typ worst setup 5.4097 hold 0.2358 endpoint setup 34.7644

The scan_shift setup path (``u_ahb.addr_q[6]`` to ``u_regs.rdata_q[8]``, the same on both layouts) passes net
``_030359_`` from ``_098499_`` to ``rebuffer10908``, which was routed again. Its two stages are 6.3 ps slower
on the closing layout and the path loses 5.4 ps. The hold path (``u_power_iter.valid_flags[33]`` to
``u_regs.drain_first_q[68]/SCD``) keeps all its nets' routes, and its launch clock, capture clock and
flip-flop delay each moved by 0.4 to 0.9 ps. The mean clock arrival over all 11,328 ``clk_core`` and 91 ``hclk``
registers moved by 0.2 ps at most between the two layouts. Halfway between early and late it is 1.8317 ns and
0.4790 ns at slow and 0.7812 ns and 0.2231 ns at fast on the closing layout, the sign-off's clock arrival figures
to 0.1 ps, so those stand in the integration notes.


Port arcs
---------

``scripts/liberty_arcs.py`` on the func views at the slow corner, against release 1.2's (release-1.2) and the
first layout's (views-4), in ns. On the first-2.0 views the script gives views-4's figures exactly::

    port group      arc                  release 1.2  first-2.0  closing
    ant_* (in)      setup                -0.291       -0.530     -0.411
    ant_* (in)      hold                 1.154        1.342      1.213
    sym_ready (in)  setup                1.198        1.334      1.266
    sym_ready (in)  hold                 0.678        0.773      0.808
    AHB (in)        setup                2.457        2.446      2.503
    AHB (in)        hold                 0.046        -0.098     -0.071
    sym_* (out)     clock-to-output max  4.086        4.105      4.130
    sym_* (out)     clock-to-output min  2.806        2.819      2.853
    AHB (out)       clock-to-output max  2.706        2.443      2.467
    AHB (out)       clock-to-output min  1.414        1.333      1.360
    scan_out (out)  clock-to-output max  3.809        4.002      4.096
    scan_out (out)  clock-to-output min  1.958        1.806      1.763
    worst setup / hold of the SDC as written    0.371 / 0.350    0.399 / 0.296    0.392 / 0.323

The antenna setup arc is 0.119 ns tighter than on the first layout and 0.120 ns looser than release 1.2's, and
the AHB-Lite setup figure no longer carries the unbuffered ports' slew.
The script was seen to stop on a truncated view, on a view that ends inside a group, on a view whose setup arcs
were renamed, and on a missing transitions file.


Not checked
-----------

* No sign-off has read the closing DEF yet, so the agreement above rests on the sign-off of the development
  build and on timing that build's files with the closing SDC.
* The views' clock tree path tables (``clk_core`` 1.669 to 2.054 ns, ``hclk`` 0.437 to 0.451 ns at slow, at the
  clock pins' transition) lie below the late arrivals that sta gives at the registers (``hclk`` 0.507 to
  0.521 ns by the project's skew check). They were not compared arc by arc. A chip flow that reads them for the
  block's insertion delay must take the figures of the integration notes' section Clocks.
* Any check of the views in a chip-level integration.

The release layout
------------------

The release build of commit 1f79f85 (release-2.0) has the final DEF sha256 35325ffd, with the spare clock step
c6 of closure-1. Its views were built and checked in the same way, from a copy of that layout, in a checkout of
1f79f85 whose only change was one line of the README (the manifest says "checkout dirty (1 changed files)")::

    lef: PASS
    gds: PASS
    read-back: PASS
    func.slow: 874 arcs compared, largest difference 0.0090 ns
    scan_shift.slow: 878 arcs compared, largest difference 0.0090 ns
    views against sta: PASS

``scripts/liberty_arcs.py`` on these views gives the integration notes' release 2.0 column, slow corner:
``ant_*`` setup -0.410 and hold 1.213 ns, ``sym_ready`` 1.267 and 0.808 ns, AHB-Lite inputs 2.503 and -0.071 ns,
``sym_*`` clock-to-output 4.129 and 2.852 ns, AHB-Lite outputs 2.467 and 1.360 ns, ``scan_out`` 4.096 and
1.763 ns, and the SDC as written 0.392 ns setup and 0.325 ns hold. The release run reads setup +0.392 ns at
slow and hold +0.3254 ns at slow and +0.1319 ns at fast, and mean insertions of 1.832 / 0.781 ns (``clk_core``)
and 0.479 / 0.223 ns (``hclk``) at slow / fast. The agreement table above (``scripts/handoff_slack.tcl``) was
not run again on these views.
