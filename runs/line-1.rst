line-1: the combiner's event line rebuilt from the finger table
===============================================================

The event line of the combiner carried 25 bits a stage through 51 stages at three lanes, 1,275 of the unit's
1,405 registers and 102,651 um2, the largest single lever of release 2.0. It now keeps the finger and the
segment parity, 8 bits a stage, and forms the user, the data symbol index and the user boundary again from the
configuration word in ``u_ftab`` and a two-entry segment table as the event leaves (specification, section
Combiner event line). The events leave in the same cycles as before.

The area synthesis keeps every module (``make area``, then ``scripts/area_table.py`` on its cell report). Both
columns come from the same script and settings, at three lanes; the first is the tree before the change.

=========================================  ==================  ==================
figure                                     before              after
=========================================  ==================  ==================
``rake_comb_delay`` area, cells            102,651 um2, 4,823  44,965 um2, 2,224
``rake_comb_delay`` registers              1,405               588
``rake_combiner`` unit area, registers     281,432 um2, 3,103  223,635 um2, 2,286
``rake_finger_table`` area, registers      7,101 um2, 72       7,501 um2, 74
``rake_accumulator`` area, registers       45,568 um2, 439     44,084 um2, 422
lanes (three) area, registers              190,156 um2, 1,623  185,653 um2, 1,581
standard-cell area, cells                  1,397,866 um2,      1,337,042 um2,
                                           92,893              90,177
registers                                  12,329              11,455
=========================================  ==================  ==================

The line's 588 registers are the number derived in the specification. The accumulator and the lanes lose the
user and data symbol index registers that only the event line read (17 and 14 a lane), which synthesis now
removes. The other units move by a few thousand um2 between the two runs with unchanged RTL.

``make lanes`` elaborates and synthesizes the block at each accepted lane count (``results.txt``, macros
included in the area):

======  =========================  =========================  ==============================
LANES   cells before, after        registers before, after    area before, after (um2)
======  =========================  =========================  ==============================
3       92,278, 89,262             12,329, 11,455             2,368,887, 2,302,102
4       99,325, 95,636             13,512, 12,386             2,636,750, 2,552,121
5       106,896, 102,163           14,745, 13,333             2,907,783, 2,808,255
======  =========================  =========================  ==============================

The locked testbench passes on the new RTL (``signoff run signoff/baobab_rake.toml --only lock,design,bench``):
lock 3 of 3, design 14 of 14, bench 16 of 16 items, ``bench_soft_symbol_ksps`` 1080.1. Every run prints
``BENCH PASS``, and the line's simulation checks, which compare each leaving event with the fields it arrived
with, fired in none of them.

Three copies of the RTL, none of them kept, were run with the same testbench build:

* segment table written to entry 0 alone: the workload run stops at 171.5 us with ``segment 0 replaced by 19
  while an event of that parity is in the line``, at an event of segment 19;
* data symbol index at SF 64 taken as u instead of u >> 1: the workload run stops at 177.2 us with ``finger 0
  left as first 1 user 0 sym 1 segment 19, arrived as first 1 user 0 sym 0 segment 19``;
* 1,100 instead of 1,200 added when u is negative: all twelve runs pass. No event of the cases has its segment
  before its finger's offset, so the locked bench never takes that branch for an event.

The last finding led to a testbench of the line alone (``make test-line``), which crosses the frame wrap with
random offsets at three, four and five lanes:

======  ======  ==================================  ========
LANES   events  segment before the offset           failures
======  ======  ==================================  ========
3       1,496   1,123                               0
4       1,993   1,492                               0
5       2,459   1,838                               0
======  ======  ==================================  ========

On the copy that adds 1,100 it fails at three lanes: all 1,123 such events are reported, by the testbench and by
the line's own check, and the simulator exits with 1.

Not run: layout, the gate-level bench, coverage, mutants and equivalence of the new netlist. The design review
of the new unit is still to come.
