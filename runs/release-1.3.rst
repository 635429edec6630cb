release-1.3: release 1.2's base layers with a metal-only revision
=================================================================

Revision 1.3 adds STATUS bit 2 (``frame_slip``) and the metal revision in ID bits [11:8] in metal alone, on
the base layers of release 1.2 (specification, section Revision 1.3). It was built from commit 7563393 on a
fresh clone with an empty build folder, at the flow's fixed thread count of four::

    make signoff                       06:40:04 to 08:53:44 UTC, base to GDS, the revision, own checks,
                                       both whole sign-offs (exit 2: the trunk share, as listed)
    make handoff                       08:53:44 to 08:57:10 UTC, of the revised layout
    make handoff-check                 08:57:10 to 09:07:27 UTC, beside the --release run
    signoff run ... --release          08:53:44 to 09:18:09 UTC, after make signoff had ended, its own output folder
    signoff --only drc -D decks=extra  09:18:09 to 10:24:48 UTC, after the --release run, its own output folder

``make signoff`` rebuilt release 1.2's routed database from the unchanged sources, checked it against the
record of the release 1.2 build, ran the own checks and reports of the base, applied the patches of ``eco/``
to a copy of the sources, synthesized the patched RTL, ran the layout patch on the rebuilt base, ran the own
checks and reports again on the revised layout, and then the whole sign-off of the base and of the revision,
one after the other. The hand-off views and their check ran beside the ``--release`` run, which began after
``make signoff`` had ended; the extra DRC rules ran after the ``--release`` run, overlapping no sign-off.


The patch
---------

``eco/rtl.patch`` changes three files of the RTL (the set term in the sample writer, the status register,
its write decode and read bit, and the ID value in the register block, and their connection at the top).
``eco/tb.patch`` and ``eco/model.patch`` change the bench and the model, and ``make eco-sources`` writes the
model's cases again in the copy (the reconfig case's STATUS write now expects OKAY). ``eco/frame_slip.tcl``
takes 33 spares of six clusters by name and reconnects 104 pins:

==================== ====== ===================================================================
cell                 used   use
==================== ====== ===================================================================
sg13g2_sdfrbp_1      1      ``frame_slip``, spare_129 beside the register block, clock kept
sg13g2_buf_8         5      the runs between clusters and the one to the register block
sg13g2_mux2_1        6      OR and AND terms of the zero detect, the write decode, read bits
sg13g2_nor2_1        5      zero detect, mark qualifier, write decode
sg13g2_nand2_1       4      zero detect, write decode
sg13g2_a21oi_1       4      zero detect, set term, read data bit 2
sg13g2_o21ai_1       4      zero detect, set term, next state of the flip-flop
sg13g2_inv_1         4      zero detect, set term polarity, start, read data bit 2
==================== ====== ===================================================================

The set term ``valid_q & frame_q & frame_seen & (next_index != 0)`` is formed in spare_128, spare_108 and
spare_117 beside the index registers, which lie about 870 um from the west edge, from copies of ``valid_q`` and
``frame_q`` that the base's buffers already bring there and from the index registers' outputs; bits 10, 12, 14
and 15 come through the base's own zero detect of the wrap compare (``net24502``). It is sent inverted through
spare_117's buffer to the flip-flop in spare_129, about 250 um away. The flip-flop's next state is
``set | (q & ~clear)``, so a set wins over a clear in the same cycle, and its scan inputs stay tied, so it stays
off the scan chains. The cost in coverage: scan can neither load nor read this one register of 12,330, so
faults on its state and on the 32 spare gates of its set and clear terms are caught only where they reach a
scanned register through the read data (bits 2 and 8 and the error flag) or by functional test. Its ``RESET_B`` takes ``rst_core_n_tree_1_161_net``,
a leaf of the core reset tree 270 um to the west that drove one load, because every leaf beside the register
block drives eight, the kit's fanout limit (the first patch took ``rst_core_n_tree_1_130_net`` and broke it:
``fail fanout/func/slow_1p08V_125C: 1 pins over; worst rst_core_n_tree_1_130/X 9 (at most 8)``). The clear is
``start & hwrite & (address == STATUS)`` from the register block's own start term, decoded in spare_129 and
spare_171. Three base pins change net: the no-error input of the error register's load (``_126918_/A``), a
product term of read data bit 2 (``_122037_/A2``), and one of read data bit 8 (``_122000_/A``), each now taking
the spare output that adds the new term. A first patch drove the flip-flop's scan enable with the set term;
the crossing check then searched the scan_shift mode, which no longer only shifted, and failed it, so the next
state moved to the D input.

The patch routes only the 77 nets that it creates (34) or reconnects (43). The router moved 264 neighbours
beside them by short jogs while it cleared spacing, and ``eco/rerouted.txt`` lists all 341 nets, each
neighbour with the nearest patch wire (1 to 7 um away); ``make eco-rerouted`` held the release build to that
list (``REROUTED PASS``). The masks that change are Metal1 to Metal5 and Via1 to Via4, nine in all. The LEF
abstract of the hand-off is byte for byte release 1.2's.


Base and frozen figures
-----------------------

``make base-check`` compared the rebuilt base with ``eco/base-1.2.record``, taken from the release 1.2 build
(every instance's name, master, status, place and orientation, and each GDS layer below Metal1)::

    def build/flow/final/baobab_rake.def sha256 same as the record's baobab_rake.def
    gds build/flow/final/baobab_rake.gds sha256 differs from the record's baobab_rake.gds
    instances 312934 record 312934 same
    layer Activ.drawing 1/0 same
    layer GatPoly.drawing 5/0 same
    layer Cont.drawing 6/0 same
    layer pSD.drawing 14/0 same
    layer DigiBnd.drawing 16/0 same
    layer SRAM.drawing 25/0 same
    layer NWell.drawing 31/0 same
    layer TEXT.drawing 63/0 same
    layer Recog.diode 99/31 same
    layer prBoundary.boundary 189/4 same
    BASE IDENTITY PASS

The rebuilt DEF is byte for byte release 1.2's (sha256 bf3938fd); the GDS differs in bytes only, in its time stamp.
``make base-check-probe`` moves one cell by one site in a copy, and the compare fails and names its group
(run in a scratch build before the release, on FILLER_472_4225, group 156 of 313).

The revision's frozen check, from its whole sign-off::

    PASS  frozen       10 of 10 items passed
            pass ports: 0 changes
            pass clock_tree: 0 changes
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass layer/TopMetal1: 0 changes
            pass layer/TopVia1: 0 changes
            pass layer/TopMetal2: 0 changes
            pass layer/TopVia2: 0 changes
    PASS  goals        8 of 8 items passed
            pass cells_added 0 (at most 0)
            pass cells_removed 0 (at most 0)
            pass cells_moved 0 (at most 0)
            pass cells_resized 0 (at most 0)
            pass nets_rerouted 340 (at most 341)

The sign-off counts 340 rerouted nets against the list's 341: the tie net ``spare_117_tie_1_net`` lost its
last load, and its wire was removed and not drawn again.


New paths
---------

``make eco-paths`` times every path through the patch's nets on the revised layout with parasitics from its
wires, the constraints' derates and 0.26 ns of setup uncertainty::

    eco paths: setup slow through new nets worst 3.380 ns over 8 endpoints, to u_regs.rdata_q[8]$_DFFE_PP_/D
    eco paths: setup slow through touched nets worst 2.019 ns over 471 endpoints, to gen_lane[0].u_lane.fetch[0]$_DFFE_PN0P_/D
    eco paths: transition slow worst 0.441 ns at spare_117_nor2_1_0/B
    ECO PATHS PASS slow
    eco paths: hold fast through new nets worst 0.191 ns over 4 endpoints, to spare_129_sdfrbp_1_0/D
    eco paths: hold fast through touched nets worst 0.187 ns over 302 endpoints, to u_ahb.wdata_q[15]$_DFFE_PP_/SCD
    eco paths: transition fast worst 0.161 ns at spare_117_nor2_1_0/B
    ECO PATHS PASS fast

The set path from the index registers to the flip-flop has 4.933 ns of slack at slow. The worst new path::

    Startpoint: u_regs.phase[1]$_DFFE_PP0P_ (clk_core)
    Endpoint: u_regs.rdata_q[8]$_DFFE_PP_ (clk_core)
    Path Group: clk_core
    Path Type: max
    
    Fanout      Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------------
                                0.000    0.000   clock clk_core (rise edge)
                                1.989    1.989   clock network delay (propagated)
                       0.127    0.000    1.989 ^ u_regs.phase[1]$_DFFE_PP0P_/CLK (sg13g2_sdfrbp_1)
         3    0.022    0.124    0.453    2.441 v u_regs.phase[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbp_1)
         2    0.008    0.088    0.118    2.560 ^ _094927_/Y (sg13g2_nand2_1)
         3    0.015    0.094    0.132    2.691 v _094928_/Y (sg13g2_nor2_1)
         1    0.006    0.050    0.161    2.853 v _094929_/X (sg13g2_and2_1)
         5    0.043    0.146    0.148    3.000 ^ _094931_/Y (sg13g2_inv_2)
         5    0.045    0.156    0.207    3.207 v rebuffer11453/Y (sg13g2_inv_2)
         6    0.035    0.190    0.315    3.523 v _094940_/X (sg13g2_and2_1)
         5    0.032    0.224    0.291    3.814 ^ _094945_/Y (sg13g2_inv_1)
         5    0.056    0.182    0.270    4.084 v rebuffer12096/Y (sg13g2_inv_2)
         1    0.008    0.179    0.223    4.307 ^ _094982_/Y (sg13g2_a22oi_1)
         1    0.008    0.065    0.196    4.503 ^ rebuffer13705/X (sg13g2_buf_1)
         1    0.012    0.148    0.162    4.665 v _121995_/Y (sg13g2_o21ai_1)
         1    0.009    0.276    0.268    4.934 ^ _121996_/Y (sg13g2_a221oi_1)
         1    0.019    0.134    0.286    5.220 ^ rebuffer26861/X (sg13g2_buf_1)
         1    0.017    0.126    0.282    5.502 ^ spare_109_mux2_1_0/X (sg13g2_mux2_1)
         1    0.010    0.242    0.284    5.786 v _122000_/Y (sg13g2_nand4_1)
         1    0.042    0.131    0.310    6.095 v rebuffer17099/X (sg13g2_buf_2)
         1    0.016    0.130    0.182    6.277 ^ _122001_/Y (sg13g2_nand2b_1)
         1    0.003    0.076    0.110    6.388 v _122091_/Y (sg13g2_o21ai_1)
                       0.076    0.000    6.388 v u_regs.rdata_q[8]$_DFFE_PP_/D (sg13g2_sdfrbp_1)
                                         6.388   data arrival time
    
                                8.680    8.680   clock clk_core (rise edge)
                                1.553   10.233   clock network delay (propagated)
                               -0.260    9.973   clock uncertainty
                                0.128   10.100   clock reconvergence pessimism
                                        10.100 ^ u_regs.rdata_q[8]$_DFFE_PP_/CLK (sg13g2_sdfrbp_1)
                               -0.333    9.767   library setup time
                                         9.767   data required time
    ---------------------------------------------------------------------------------
                                         9.767   data required time
                                        -6.388   data arrival time
    ---------------------------------------------------------------------------------
                                         3.380   slack (MET)


New cases
---------

The frame_slip run of the patched bench on the patched RTL and, in the sign-off's gate-level check, on the
resynthesized and the revised netlist from four starts each::

    pass run/test=frame_slip BENCH PASS                                   (RTL)
    pass synth/test=frame_slip passes from seed1, seed2, seed3, ones      (resynthesized patched RTL)
    pass final/test=frame_slip passes from seed1, seed2, seed3, ones      (revised layout's netlist)
    pass synth/test=reset_bus passes from seed1, seed2, seed3, ones       (with reset_both inside it)
    pass final/test=reset_bus passes from seed1, seed2, seed3, ones

On the unpatched RTL (the patched bench against the base's ``rtl/``), 11 of the 14 cases failed: id_revision,
slip_at_5000, bus_reset_keeps, unaligned_status_write, status_write_okay, status_write_clears, set_with_clear,
core_reset_clears, marks_back_to_back, mark_index_bits and slip_during_recovery. The other three,
mark_without_valid, mark_on_boundary and first_mark, passed there, because on release 1.2 the bit never sets:
each was seen to fail on a scratch variant of the patched RTL whose set term lacks ``valid_q``, ``next_index !=
0`` or ``frame_seen`` respectively. This is a listed miss of the rule that each new case fails on the unpatched
RTL. set_with_clear is exact only in the second bench, whose watcher is bound on the register block; on a
netlist it sweeps the write against a mark and checks that the bit never reads 0 where the write ended before
the set, which cannot tell a clear that wins by one cycle. mark_index_bits sets index bits 1 to 12 alone; bits
13 to 16 alone are left to the equivalence proof.

Coverage and mutants of the patched RTL, from the revision's whole sign-off::

    PASS  coverage     3 of 3 items passed
            note: lines: 99.0% by the design's own bench alone, which is what binds at a release
            note: branches: 97.3% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The survivors are the base's three, mutants 0, 5 and 92 (mutants-2, mutants-3). No mutant was drawn in the new
logic, so none of it survived; the scratch variants above stand in for that.


Sign-off
--------

The base's whole sign-off on the rebuilt base, last lines::

    PASS  drc          3 of 3 items passed, 1237 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS baobab_rake: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The revision's whole sign-off on the revised layout, last lines::

    PASS  drc          3 of 3 items passed, 1361 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS baobab_rake_frame_slip: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``--release`` run of the revision::

    PASS  drc          3 of 3 items passed, 1448 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS baobab_rake_frame_slip: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's workspace; run from the project's own
checkout at the release commit, it passes.


Own checks on the revised layout
--------------------------------

``make signoff`` ended with an error, because the trunk share misses its target on both layouts, as
``signoff/pending`` lists (the clock tree is frozen, so 1.2's 20.1 um stands). Every other own check passed::

    timing func slow: setup 0.371 ns, tns 0.000 ns, hold 0.349 ns, hold tns 0.000 ns
    timing func fast: setup 3.741 ns, tns 0.000 ns, hold 0.138 ns, hold tns 0.000 ns
    timing scan_shift slow: setup 2.906 ns, tns 0.000 ns, hold 0.349 ns, hold tns 0.000 ns
    timing scan_shift fast: setup 6.583 ns, tns 0.000 ns, hold 0.138 ns, hold tns 0.000 ns
    core skew 0.398 ns over 12442 sinks, from spare_103_sdfrbp_1_0/CLK (1.738) to gen_lane[2].u_lane.capture[6]$_DFF_P_/CLK (2.136), limit 0.6
    sram gen_lane[0].u_cbuf.u_macro: 64 capture registers within 0.129 ns of its clock pin, limit 0.15
    port registers: 166 within 0.065 ns of their mean 1.908 ns, limit 0.2
    spare flip-flops near port registers: 8 within 0.102 ns of the port registers' mean 1.908 ns, limit 0.2
    core skew 0.247 ns over 12442 sinks, from spare_103_sdfrbp_1_0/CLK (0.697) to gen_lane[2].u_lane.capture[6]$_DFF_P_/CLK (0.944), limit 0.6
    port registers: 166 within 0.031 ns of their mean 0.790 ns, limit 0.2
    power: standard cells 7.918 mW idle, 128.600 mW under full load, ratio 6.2 %, limit 15 %
    RESET X PASS: sym_valid, hreadyout and hresp known in all 400 samples from the end of the minimum reset
    SCAN SHIFT PASS
    rerouted: 341 nets, 34 new, 43 reconnected, 264 neighbours moved by the router; 0 patch nets with unchanged wiring
    REROUTED PASS
    spares: 33 used by the patch, 2424 left
    spares: farthest row site from a left sg13g2_mux2_1: 241.9 um at (1024.1, 1491.2), limit 140; 97.43% of row sites within it
    spares: farthest row site from a left sg13g2_nand2_1: 242.2 um at (935.3, 1479.9), limit 140; 98.40% of row sites within it
    spares: farthest row site from a left sg13g2_sdfrbp_1: 161.6 um at (1067.8, 1498.8), limit 140; 99.89% of row sites within it
    SPARES PASS
    func        slow   rst_core_n  u_rst_core.stage2_q      clk_core      5.461    1.394   1277  met
    func        fast   rst_core_n  u_rst_core.stage2_q      clk_core      7.188    0.594   1277  met
    clock trunk: 99.98 % of all trunk metal on Metal4 and Metal5 at double width
    clock trunk: 99.99 % of the wire on Metal4 and Metal5 at double width (20.1 um elsewhere), limit 100 %

The SRAM clock pins and the port registers are in the skew lines; the new flip-flop keeps its clock arrival,
so every clock figure is release 1.2's. IR drop is the sign-off's (``PASS ir``).


Hand-off views
--------------

``make handoff`` wrote the 20 views of the revised layout, each read back by its consumer (READBACK in
build/handoff/MANIFEST, at 7563393), and ``make handoff-check`` compared every port arc with standalone sta::

    func.slow: 874 arcs compared, largest difference 0.0074 ns
    func.typ: 874 arcs compared, largest difference 0.0051 ns
    func.fast: 874 arcs compared, largest difference 0.0026 ns
    scan_shift.slow: 878 arcs compared, largest difference 0.0074 ns
    scan_shift.typ: 878 arcs compared, largest difference 0.0051 ns
    scan_shift.fast: 878 arcs compared, largest difference 0.0026 ns
    views against sta: PASS

The LEF abstract is byte for byte release 1.2's: the change moves no pin, obstruction or supply shape.


DRC
---

The kit's main rules (590) passed in both whole sign-offs and in the ``--release`` run. The kit's main and
extra rules (862) ran on the release 1.3 GDS (sha256 91175f76) from 09:18 to 10:24 UTC, after the ``--release``
run and overlapping no sign-off::

    PASS  drc          3 of 3 items passed, 3994 s
            note: density was not checked

No marker.


Before and after
----------------

=================================================== =================== ===================
figure                                              release 1.2         revision 1.3
=================================================== =================== ===================
DRC, main and extra rules                           no marker           no marker
ID                                                  0xBA0B_0003         0xBA0B_0103
STATUS write, aligned                               ERROR               OKAY, clears bit 2
cells, place, masters, base layers                  the base            the same
spares used / left                                  0 / 2,457           33 / 2,424
row sites within 140 um of a spare of each type     100%                97.4 to 100%
setup slack, func slow                              +0.371 ns           +0.371 ns
hold slack, fast                                    +0.138 ns           +0.138 ns
new paths: setup slow / hold fast                   none                +3.380 / +0.191 ns
transition on the new nets, slow                    none                0.441 ns
power, full load / idle standard cells              128.596 / 7.917 mW  128.600 / 7.918 mW
wire length                                         7,515 mm            7,520 mm
synthesized cells                                   92,232              92,270 (patched RTL)
nets with changed wiring                            none                341 (264 neighbours)
trunk off the rule                                  20.1 um             20.1 um
LEF abstract                                        the base            unchanged
=================================================== =================== ===================


Not run or unmet
----------------

The trunk share stays open. Magic's full DRC rules, the density rules and the stricter antenna deck were not
run, for the reasons the README gives. The 264 neighbours that the router moved were held to the list by name,
not kept in place; holding every other wire would need the held nets made special in a DEF and the patch's
wiring spliced back, which was not done.
