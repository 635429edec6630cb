check-1: the flow's own checks on bad inputs
============================================

Each check that the flow and the floorplan script hold was run once on an input made to break it, in a build
folder of its own, and stopped as it should.

A constraint that matches nothing (``sym_valid`` misspelled in a copy of the functional constraints) stopped the
floorplan step, the first that reads the constraints::

    [WARNING STA-0366] port 'sym_valid_typo' not found. Near it: sym_valid.
    build/flow_bad1/logs/2_floorplan.log: a constraint or query matches nothing

An unconstrained endpoint (the output delays of the soft-symbol port left out) stopped global placement::

    Error: global_place.tcl, 15 50 endpoints are unconstrained

An illegal macro (a west corridor of -60 um, which pushes the chip buffers out of the core) stopped macro
placement::

    Error: macro_place.tcl, 149 macro gen_lane\[0\].u_cbuf.u_macro leaves the core

An unconnected supply (the global connection of the SRAMs' VDDARRAY! pins left out) stopped the grid step::

    grid: u_wgt.u_macro/VDDARRAY! has no supply net
    Error: grid_without_array.tcl, 49 8 macro supply pins are unconnected

The floorplan check failed on a copy of the placed DEF in which ``u_acc_dch`` faced its pins down::

    FAIL  u_acc_dch.u_macro faces its pins down (N)
    FAIL  u_acc_dch.u_macro has a 10 um halo on its three closed edges
    2 failed

It also failed on a four-lane layout read against the three-lane settings (``9 SRAMs for LANES = 3 (8)``), and
on a missing DEF, which it cannot read (``FAIL  cannot check: missing file``, exit 2).
