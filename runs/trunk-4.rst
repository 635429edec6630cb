trunk-4: the router's tapers drawn again at the trunk width
===========================================================

The first full pass of release 2.0 leaves 31.8 um of clock trunk wire off the trunk rule, in 81 pieces (99.98 %).
Sizing the trunk drivers up moved the tapers to other outputs and raised the port registers' spread (trunk-3), so
this attempt works on the taper itself after detailed routing, and no trunk buffer changes.

Cause
-----

Every piece is a path that the router writes without the rule, marked TAPER in the DEF. 70 of them (17.34 um) are
the first Metal4 wire from the Via3 by which a trunk net leaves a cell pin: 64 at ``sg13g2_buf_2`` outputs, five at
clock-gate CLK pins and one at a ``sg13g2_buf_4`` output. At 67 of them the stack ends on that Via3, because the
router has replaced the flow's stack to Metal5 with its own way into the pin, straight up or with a short Metal2
or Metal3 jog. From the Via3 the wire is tapered for 0.21 um (64 pieces) or 0.63 to 0.69 um (six pieces), and then
goes on at the rule's width. The driver of ``clknet_6_52__f__001044_`` shows the pattern (1,000 DEF units to
the micron)::

    NEW Metal1 TAPER ( 2626200 1010100 ) Via1_YY
    NEW Metal2 TAPER ( 2626080 1010100 ) ( 2626200 * )
    NEW Metal2 TAPER ( 2626080 1010100 ) Via2_YX
    NEW Metal3 TAPER ( 2626080 1010100 ) Via3_XY
    NEW Metal4 TAPER ( 2626080 1009890 ) ( * 1010100 )
    NEW Metal4 ( 2626080 1008420 ) ( * 1009890 )
    NEW Metal4 TAPER ( 2625870 1010100 ) ( 2626080 * )
    NEW Metal4 ( 2625600 1010100 ) ( 2625870 * )

The other eleven pieces (14.42 um) lie elsewhere:

================================================================  ======  ========
piece                                                             pieces  length
================================================================  ======  ========
Metal5 and Metal4 at one Via4 of ``clknet_3_5__f_clk_core``       2       12.12 um
Metal5 wire ends at a Via4, beside the grid's Metal5 fill         4       0.44 um
Metal4 joints at a Via4                                           3       0.06 um
Metal2 at a ``sg13g2_buf_4`` output and a ``sg13g2_buf_2`` input  2       1.80 um
================================================================  ======  ========

The piece of ``clknet_3_5__f_clk_core`` runs on Metal5 between two signal wires 0.84 um above and below it, and
on Metal4 from the same Via4.

``scripts/trunk_pieces.py`` puts every piece "away from pins" when it is given the technology LEF, which holds no
cell sizes. With the cell LEF it finds the groups above.

Fix
---

``flow/trunk_tapers.tcl`` holds ``widen_trunk_tapers BLOCK REPORT_DIR``. For each net with the ``clock_trunk``
rule it decodes the wire, gives every Metal4 and Metal5 path of wire without a rule the rule's width, and encodes
the wire again. Vias, patches and the lower layers stay as they were. The router's design rule check
(``drt::check_drc``) then runs on the whole block. Where it shows more than before, each changed net is checked in
a box 1 um around its new segments, a net with a violation or with metal inside the rule's spacing in its box gets
its old wire back, and the whole block is checked again. The check reports metal inside a non-default rule's
spacing only in its log, which a hook of the layout tool reads (see tools/).

Copying all 356 trunk wires unchanged writes the same DEF, byte for byte, so the decoding and encoding are exact.
A 12 um Metal4 bar drawn across one trunk net as a test gave 10 shorts in the check.

The procedure ran on the first-2.0 final database, sourced after ``flow/backend.tcl`` as in the touch-up round::

    trunk tapers: design rule check before, 0 violations, 0 places inside rule spacing
    trunk tapers: 79 segments, 29.96 um on 70 trunk nets drawn at the trunk width
    trunk tapers: design rule check 1, 2 violations, 11 places inside rule spacing
    trunk tapers: clknet_leaf_2_clk_core put back, 2 violations and 2 places inside rule spacing near it
    trunk tapers: clknet_3_5__f_clk_core put back, 0 violations and 2 places inside rule spacing near it
    trunk tapers: design rule check 2, 0 violations, 0 places inside rule spacing
    trunk tapers: kept 68 segments, 16.50 um on 62 nets

Eight nets were put back. ``clknet_leaf_2_clk_core`` (0.84 um at a clock gate) met two signal wires at less than
the Metal4 spacing. The other seven, with the 12.12 um piece, the four wire ends and the three joints, came inside
the rule's spacing of a neighbour. Every Via3 taper but those at that clock gate was kept. The new DEF differs from
the old one in 68 lines, each of which only loses its TAPER. The procedure took 33 s on three threads, with two
checks of the whole block at about 2 s each and 70 box checks at about 0.4 s each.

Results
-------

Trunk check, router check and the project's skew and timing checks on the DEF before and after:

=======================================================  =====================  =====================
figure                                                   first-2.0              tapers widened
=======================================================  =====================  =====================
trunk wire on Metal4 and Metal5 at double width          99.98 %                99.99 %
trunk wire off the rule                                  31.8 um (81 pieces)    15.3 um (13 pieces)
router design rule violations                            0                      0
places inside the trunk rule's spacing                   0                      0
core skew, slow / fast (limit 0.6 ns)                    0.381 / 0.273 ns       0.381 / 0.272 ns
worst SRAM to capture registers, slow (limit 0.15 ns)    0.106 ns               0.106 ns
port registers about their mean, slow (limit 0.2 ns)     0.063 ns               0.063 ns
port registers about their mean, fast                    0.063 ns               0.062 ns
setup slack, func, slow                                  +0.399 ns              +0.399 ns
hold slack, func, fast                                   +0.092 ns              +0.093 ns
=======================================================  =====================  =====================

Each SRAM's spread moved by 1 ps at most. The fix is kept, and the share is still short of 100 %. What remains is
the 12.12 um piece, where signal wires hold the tracks on both sides, 1.34 um of wire ends, joints and clock-gate
pieces that could not be widened within the spacing rules, and 1.80 um on Metal2 that no width brings onto the
trunk layers.

Integration
-----------

The flow does not call the procedure yet. Its place is at the end of the touch-up round in ``flow/touchup.tcl``,
after the block that ends with detailed routing and before the last ``read_constraints`` and ``save_stage``::

    source [file join [file dirname [info script]] trunk_tapers.tcl]
    widen_trunk_tapers [ord::get_db_block] $report_dir

``flow/trunk_tapers.tcl`` then belongs among the touch-up stage's inputs in ``mk/backend.mk``. The procedure
writes its check reports to ``trunk_tapers_drc_N.rpt`` in the report folder.

Not checked
-----------

The sign-off (the kit's DRC, LVS, its own extraction and timing), the antenna check after widening, scan-shift
timing and power were not run on the new layout, and no clean build was made with the call in the flow. Two
paths of the procedure did not run on this layout: a wire that holds more than paths, points, vias and patches,
which it leaves as it is, and new faults that no box shows, for which it puts back every changed net.
