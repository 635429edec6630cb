views-4: the hand-off views built from the first release 2.0 layout
====================================================================

The hand-off views were built from the layout of run first-2.0 before a closing layout exists, to find what
the new die breaks in them. The final DEF (sha256 b3063f04) and GDS (8792ec5b) are the files that the sign-off
of first-2.0 read. They were copied with the rest of the final folder into the build folder, and the views were
made from that copy at commit 0a21560, on two cores with two threads::

    make handoff HANDOFF_LAYOUT=$PWD/build/first20/final/baobab_rake        20:02:56 to 20:08:32 UTC, exit 2
    make handoff-check HANDOFF_LAYOUT=$PWD/build/first20/final/baobab_rake  20:23:13 to 20:37:02 UTC, exit 2

``make -n`` had listed no synthesis or layout stage, since no rule makes a layout in that folder, and none ran.
Both runs failed on the same twelve arcs, and nothing in the flow broke on the new die.


Read-back
---------

The abstract, the GDS, the constraints and the netlists read back as before:

* ``lef: PASS``: the size 2647.68 x 1765.26 um is the die, 227 pins as placed in the DEF, 66, 51, 88 and 20 on
  their edges, VDD and VSS on TopMetal1 only, every layer blocked outside one spacing of the pins, and nothing on
  TopMetal2.
* ``gds: PASS``: bounding box 0 0 2647.68 1765.26 um, 0 shapes on TopMetal2.
* The six SDC files are self-contained, and the supply netlist has 0 open supply pins.
* The netlist, SPEF and SDC of every mode and corner give the flow's own setup and hold figures to 0.0 ps.
* The three SPEF files equal the sign-off's parasitics of first-2.0 but for the date line (the typical one
  writes its unit as ``1.0 PF`` against ``1 PF``).

The black box of each view, timed against the netlist with every port delay at 0, failed on four port groups in
both modes at every corner::

    ports: FAIL func slow hready      input    1  17.372   0.503  17.327   0.503    44.8
    ports: FAIL func slow hsel        input    1  17.331   0.533  17.286   0.533    44.8
    ports: FAIL func slow hsize       input    3  17.378   0.603  17.334   0.603    44.8
    ports: FAIL func slow htrans      input    2  17.370   0.517  17.325   0.517    44.7
    ports: FAIL func typ hready      input    1  18.436   0.266  18.398   0.266    37.4
    ports: FAIL func fast hready      input    1  18.944   0.126  18.912   0.126    32.1
    ...
    read-back: FAIL
    make: *** [mk/handoff.mk:86: build/flow/handoff/readback.pass] Error 1

The columns are the netlist's setup and hold slack, the black box's, and the largest difference in ps, against
a tolerance of 10 ps. Every other port group agrees within 3.8 ps. The two resets, bounded only by their
maximum delay, are shown and not compared, as on every build.

``make handoff-check`` compared 874 arcs in func and 878 in scan_shift at each corner with standalone sta, and
72 arcs failed, the setup arcs of ``hready``, ``hsel``, ``hsize[2:0]`` and ``htrans[1]``, rise and fall, in the six
views::

    func.slow: 874 arcs compared, largest difference 0.0461 ns
    func.typ: 874 arcs compared, largest difference 0.0399 ns
    func.fast: 874 arcs compared, largest difference 0.0322 ns
    scan_shift.slow: 878 arcs compared, largest difference 0.0461 ns
    scan_shift.typ: 878 arcs compared, largest difference 0.0399 ns
    scan_shift.fast: 878 arcs compared, largest difference 0.0322 ns
    FAIL func.slow: hready setup fall against hclk: view 1.9581, sta 1.9121
    FAIL func.slow: hsel setup rise against hclk: view 2.4461, sta 2.4095
    FAIL func.slow: hsize[0] setup rise against hclk: view 1.9049, sta 1.8588
    FAIL func.slow: htrans[1] setup fall against hclk: view 1.9746, sta 1.9286
    ...
    views against sta: FAIL, 72 arcs or files
    make: *** [mk/handoff.mk:99: handoff-check] Error 1


Cause
-----

The worst setup path of each failing input ends at ``u_ahb.addr_q[7]``, through gates that ``haddr[7]`` and
``haddr[9]`` also drive. These are the two ports that the first layout left without a
port buffer (first-2.0, sign-off item ``port_buffers``). The timer carries the worst slew of a gate's inputs to
its output, so the slew at those two ports reaches the hsel path. With ``haddr[7]`` and ``haddr[9]`` set to the
maximum transition of their pins in the view (0.483 ns and 0.468 ns), sta on the netlist gives the black box's
slack within 0.6 ps::

    hsel: setup slack 17.2866        (black box 17.286, netlist as read 17.3313)
    hready: setup slack 17.3279      (black box 17.3273)
    hsize[0]: setup slack 17.3337    (black box 17.3337)
    htrans[1]: setup slack 17.3254   (black box 17.3249)

The views therefore time these arcs with the neighbouring unbuffered inputs at their slowest edge. The error is
pessimistic, by 46 ps at slow, so a chip timed against these views stays safe. With a buffer at every port, as
on release 1.2, no port's slew reaches the gates of another input's path, and the same ports agreed within
0.6 ps. The fix belongs to the closing layout, which must keep the port buffers through the clock tree stage's
repair. No flow file was changed, and no release 1.2 size was found in the hand-off scripts, whose die checks
read the flow's outline.


Timing against the sign-off
---------------------------

``scripts/handoff_slack.tcl`` in sta, with the kit's Liberty of each corner, on the hand-off netlist, SPEF and
func SDC, against the slack figures of first-2.0's sign-off report, in ns. The scan_shift figures come from a
copy of the script that reads the scan_shift SDC::

    mode        corner  worst setup            worst hold             skid_data[5] setup
                        sign-off   hand-off    sign-off   hand-off    sign-off   hand-off
    func        slow    0.3992     0.3992      0.2958     0.2957      2.2066     2.2062
    func        typ     3.0516     3.0515      0.2110     0.2112      3.4003     3.4002
    func        fast    3.7337     3.7337      0.1157     0.1157      3.9499     3.9498
    scan_shift  slow    2.9443     2.9443      0.2958     0.2957      -          -
    scan_shift  typ     5.3634     5.3634      0.2110     0.2112      -          -
    scan_shift  fast    6.5787     6.5787      0.1157     0.1157      -          -

Every figure agrees within 0.5 ps. The layout tool's own session on the same database, SPEF and constraints
reads the func setup at slow 1.6 ps lower (0.3976 ns).


Port arcs of the first layout
-----------------------------

The func view at the slow corner, against release 1.2's (release-1.2), in ns. These views are not for release,
and the AHB inputs' setup carries the error above::

    port group      arc                  release 1.2  first-2.0
    ant_* (in)      setup                -0.291       -0.530
    ant_* (in)      hold                 1.154        1.342
    sym_ready (in)  setup                1.198        1.334
    sym_ready (in)  hold                 0.678        0.773
    AHB (in)        setup                2.457        2.446
    AHB (in)        hold                 0.046        -0.098
    sym_* (out)     clock-to-output max  4.086        4.105
    sym_* (out)     clock-to-output min  2.806        2.819
    AHB (out)       clock-to-output max  2.706        2.443
    AHB (out)       clock-to-output min  1.414        1.333
    scan_out (out)  clock-to-output max  3.809        4.002
    scan_out (out)  clock-to-output min  1.958        1.806
    worst setup / hold of the SDC as written    0.371 / 0.350    0.399 / 0.296

Not run: the manifest, which ``make handoff`` writes only after a passing read-back, and any check of the views
against a chip-level integration.
