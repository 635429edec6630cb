views-6: the hand-off views of fifth-3.0 with each gate input timed alone
=========================================================================

The hand-off views of fifth-3.0's layout (final DEF 56af8b3c) failed the check against an independent timer on
the 36 hold arcs of ``hsize[0]`` to ``hsize[2]``, in both modes at every corner, up to 35.6 ps apart against the
10 ps tolerance, with the view asking the longer hold in each (fifth-3.0). This run found the cause and built
the views again.

Cause
-----

On the path from ``hsize[0]`` to ``u_ahb.addr_q[0]`` at the slow corner, with the hand-off netlist, SPEF and
SDC read by both timers in sessions of their own, every gate agreed to 0.1 ps but the ``sg13g2_a22oi_1`` gate
``_084697_`` and the inverter behind it. The gate's ``A1`` and ``B2`` are the register's load enable and its
complement, both from the bus inputs, ``hsize[0]`` among them (their start points, listed by the independent
timer). Its ``A1`` arc, reported by each timer's delay calculator, has the same table value in both (0.1452 ns
falling at an input slew of 0.1570 ns); on the path the layout tool read 0.1089 ns with an output slew of
0.0656 ns and the independent timer 0.1379 ns and 0.0812 ns, with the early derate. The layout tool's own help
names a setting for this: by default it times the inputs of a gate that carry one signal as switching
together (``tools/README.rst`` names the setting). With it turned off, its path equals the independent timer's
(output slew 0.0812 ns, slack 0.9444 ns against 0.9442 ns without derates); the layout tool's timing model is
written by that timer, so the views carried the faster early delay into the hold arcs.

Change
------

Commit eb603ee adds the setting in a hook file of the tools folder, and commit 40117c5 has every hand-off
session of the layout tool source it (``flow/handoff/corner.tcl``), while the check's independent timer runs
without it. The layout steps keep the tool's default.

Views
-----

The views were built again from the same layout, in the build folder of fifth-3.0's views, from a checkout of
commit e1c06fb with the two commits' files (its manifest says dirty), with ``make handoff handoff-check
HANDOFF_LAYOUT=.../final/baobab_rake``: the constraints, timing models, clock-to-output times and the read-back
were made again; the GDS, abstract, netlists and SPEF files were not, since their inputs had not changed.

Every view read back by its consumer, as before::

    lef: ok   size 2784 x 1855.98 um is the die
    lef: ok   227 pins, the DEF's 227
    gds: top cell baobab_rake, 352 cells below it, bounding box 0 0 2784 1855.98 um
    supply netlist: 130655 instances, supply pins on VDD 130664, VSS 130655, 0 open
    netlist: ok   func fast: setup 3.736 ns (flow 3.736), tns 0.000 ns (flow 0.000), hold 0.102 ns (flow 0.102), ...
    read-back: PASS

The black box of each view agrees with the netlist within 3.6 ps on every compared port group in both modes at
every corner (``sym_i`` at slow); the two resets are shown and not compared, as on every build.

The check against the independent timer::

    func.slow: 874 arcs compared, largest difference 0.0039 ns
    func.typ: 874 arcs compared, largest difference 0.0026 ns
    func.fast: 874 arcs compared, largest difference 0.0017 ns
    scan_shift.slow: 878 arcs compared, largest difference 0.0038 ns
    scan_shift.typ: 878 arcs compared, largest difference 0.0026 ns
    scan_shift.fast: 878 arcs compared, largest difference 0.0017 ns
    views against sta: PASS

The views of fifth-3.0 written before the change are the check's failing input: the same script failed them on
the 36 ``hsize`` hold arcs (fifth-3.0).

An OpenROAD timing model of the same files, written as a stand-in, gave scalar values, for example a hold of
-0.484 ns rising at ``hsize[0]`` at the slow corner in ``func``, where the independent timer reads -0.3718 ns
at the port's slew, and was not used.

The clock-pin row tried again
-----------------------------

The pending row ``clock_pin_transition`` was tried again on the same layout: a scratch copy of the sign-off's
checkout of fifth-3.0 with the constraints' clock-path transition limit lowered from 0.25 ns to 0.20 ns ran
``signoff run --only electrical`` (sign-off 1.6d, own output folder). The electrical check passed 19 of 19 items,
with every slew item held to 0.5 ns (worst ``rebuffer5285/A`` at 0.3977 ns, slow), while the own timing report
reads 0.2315 ns at the clock pin ``clkbuf_3_2__f__001287_/A`` (fifth-3.0). The row stays.
