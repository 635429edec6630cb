first-2.0: the first full pass of release 2.0 on its new outline
================================================================

The recovered RTL (commit e2a3bb8 with the outline of commit fe535fb) went through the whole flow on the new die
of 2,647.68 um by 1,765.26 um: synthesis, floorplan, scan swap and stitch, grid, regions, placement, clock tree,
routing, the ECO and touch-up rounds and the GDS, then ``make signoff``, which runs the project's own checks, the
deliverable reports and the whole sign-off. The layout flow took about eight minutes from the floorplan to the
GDS on four threads, the own checks and reports 48 minutes, and the sign-off 24 minutes.

The sign-off's lines::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 80 s
    PASS  placement    3 of 3 items passed, 124 s
    PASS  antenna      1 of 1 items passed, 141 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  crossings    5 of 5 items passed, 176 s
    PASS  bench        16 of 16 items passed, 344 s
    PASS  grid         7 of 7 items passed, 367 s
    PASS  parasitics   3 of 3 items passed, 495 s
    FAIL  electrical   16 of 19 items passed, 496 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew36834/A 0.51 ns (at most 0.5)
            fail slew/scan_shift/slow_1p08V_125C: 1 pins over; worst load_slew36834/A 0.51 ns (at most 0.5)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: haddr[7], haddr[9]
    PASS  slack        39 of 39 items passed, 500 s
    PASS  corners      12 of 12 items passed, 502 s
    PASS  coverage     3 of 3 items passed, 596 s
    PASS  macros       11 of 11 items passed, 822 s
    PASS  exceptions   3 of 3 items passed, 863 s
    PASS  constrained  19 of 19 items passed, 864 s
    PASS  clocks       16 of 16 items passed, 864 s
    PASS  sdc          23 of 23 items passed, 864 s
    PASS  power        4 of 4 items passed, 936 s
    PASS  gatesim      24 of 24 items passed, 1003 s
    PASS  routing      6 of 6 items passed, 1041 s
    PASS  mutants      2 of 2 items passed, 1251 s
    PASS  ir           2 of 2 items passed, 1301 s
    PASS  drc          3 of 3 items passed, 1379 s
    PASS  lvs          11 of 11 items passed, 1386 s
    PASS  rtl          7 of 7 items passed, 1428 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        2 of 4 items passed, 0 s
            fail die_area_um2/min: 4.6738e+06 (at least 4.9498e+06)
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       10 of 17 items passed, 0 s
    SIGNOFF FAIL baobab_rake (not signed off): 27 passed; failed: electrical, goals, record; not applicable: frozen, rebuilt, levels, faults

What failed, and why:

* Slew. One pin, the input of a repair buffer, reads 0.51 ns at the slow corner against 0.5 ns. The touch-up
  round sizes every driver whose net reads over 0.4 ns on the router's own extraction, which read this net
  lower than the sign-off's extraction does.
* Port buffers. ``haddr[7]`` and ``haddr[9]`` drive a gate directly. Their buffers were placed with every other
  port's before the clock tree, as the detailed placement log shows (``haddr[7]`` drives ``rebuffer4296`` in
  the placed DEF), and the timing repair of the clock tree stage took them out again, since these inputs have
  most of their 20 ns to spare.
* Die area. The locked goal is release 1.2's outline, 4,949,800 to 4,950,000 um2, and the new die is 4,673,844
  um2. It stays listed until the limit is restated from the new outline.
* Record. The main figures moved with the new die (die, core and cell area, wire length, power, endpoints), as
  expected. The record was taken again on this layout (``--only size,placement,routing,power,slack,exceptions,
  constrained,record --record``), so that runs/signoff.csv now holds release 2.0's figures.

The pending row for the die-area goal was written before the run with the key ``goals:die_area_um2``; the check
names the item ``die_area_um2/min`` and said that nothing failed under the row, so the key was corrected. The
other failures got rows in ``tb/pending`` after the run.

The project's own checks on the same layout (``make signoff``'s first part):

==========================================================  ======================  =========================
check                                                       limit                   first-2.0
==========================================================  ======================  =========================
setup slack, func, slow corner, derated (own report)         >= 0                    +0.399 ns
hold slack, fast corner (own report)                         >= 0                    +0.092 ns
core skew with SRAM clock pins, slow / fast                  0.6 ns                  0.381 / 0.273 ns
each SRAM to its capture registers, slow                     0.15 ns                 0.106 ns at most
port registers about their mean, slow                        0.2 ns                  0.063 ns
non-leaf clock wire on Metal4 and Metal5 at double width     100%                    99.98% (31.8 um elsewhere)
idle over full-load standard-cell power                      15%                     6.6% (7.5 / 114.4 mW)
reset X check, scan shift through every chain                pass                    pass
spare cells: farthest row site from each kind                140 um                  131 to 195 um (fail)
utilization at the floorplan / routed                        53% / reported          53.0% / 59.1%
==========================================================  ======================  =========================

The spare-cell check misses at the west edge beside the lane 1 region (x 10 um, y 867 to 920 um), where the
cluster lattice leaves a hole between the region and ``u_cbuf[1]``: 99.86 to 100% of the row sites are within
140 um of each kind. The trunk share is the new layout's figure for the open trunk row: the tapers at tree
buffer outputs, clock-gate pins and wire ends add up to 31.8 um here, against 20.1 um on release 1.2.

Sign-off figures of this layout: setup +0.399 ns (func, slow), hold +0.116 ns (fast), clock skew 0.355 ns,
port skew 0.117 ns, clock slew 136.9 ps, power 115.4 mW, IR drop 0.053%, 0 router violations and 0 DRC
violations with the kit's main rules, 121,048 placed cells, 1,734,828 um2 of standard cells, 6.82 m of wire.

Release 1.2 for comparison: die 4,949,901 um2, 1,906,165 um2 of standard cells, setup +0.371 ns, hold +0.138
ns, 126.6 mW, 7.52 m of wire (release-1.2).

Not run on this layout: the kit's extra DRC rules, Magic's DRC, the hand-off views and their check.
