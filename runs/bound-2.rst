bound-2: the weight-valid flag at the combiner's load, at four lanes
====================================================================

A new finger converges on a pilot symbol, and the first data symbol that the combiner can weight is the one that
completes in the same lane result. Every last DPCCH segment is also a last DPDCH segment at SF 64, 128 and 256, so
the accumulator reports that data symbol (``dat_valid``) in the same cycle and for the same finger as the pilot
symbol (``pil_valid``). The combiner takes the event into its fetch stage 643 to 651 cycles after the pilot
symbol's completion. In that load it samples the finger's weight-valid flag and decides whether to read w and h
from ``u_wgt``, so the load is the read that matters. The three asserted bounds add up to 680 cycles after the
pilot symbol's completion, so they do not show that the flag is set by then (Design review, section Review of
release 3.0, F3). Commit 40b3277 adds a fourth simulation-only check in the top, ``baobab_rake``, that judges this
load directly.

Condition
---------

The check runs on the core clock and takes an event of a gated unit only in a cycle in which that unit's clock
gate is open. For each finger n:

* The data event of a pilot symbol is noted when ``pil_valid`` and ``dat_valid`` are both high for finger n.
* The finger is owed its weights when the hand-over of that pilot symbol takes a convergence copy with a non-zero y.
* The combiner's next fetch-stage load of finger n is the judged read. If the finger is owed and its flag is clear
  in that cycle, ``$error`` fires. Otherwise the margin is the load's cycle less the first cycle in which the flag
  reads set, so a margin of 0 still passes.

A finger can legitimately stay invalid for that symbol, and the check then does not judge it. Its next pilot
symbol is judged in the same way.

========================================= ===========================================================================
case                                      what the check does
========================================= ===========================================================================
no free copy at the hand-over             not owed, counted as "without a free copy"
copy taken with y all zero                not owed, counted as "given up"
convergence ends on a zero norm           owed is withdrawn at the step's end, counted as "given up"
finger cleared (start or end of draining) owed is withdrawn, counted as "given up"
========================================= ===========================================================================

This follows the specification (section Tracking and convergence), by which such a finger stays invalid and tries
again at its next pilot symbol. The check still closes the deadline of F3. That deadline belongs to a convergence,
and a convergence begins only at a hand-over that takes a copy with a non-zero y. Every such hand-over is judged at
exactly the data symbol that completed with its pilot symbol. A finger without a copy starts no convergence. Its
symbols are combined without weights and counted in INVALID_COUNT, and the bench compares every symbol and counter
with the model. The copy rule gives each of up to four fingers that start together a copy at their first pilot
symbol, so in F3's failing case (a new user on fingers 92 to 95) it is the first pilot symbol that is judged. Every
one of the 96 fingers was judged in these runs, and fingers 92 to 95 in the workload and allfingers runs.

Figures
-------

Each of the four checks counts its checks and keeps its largest figure (the smallest for the margin). The top
prints one line for each after 1,000 cycles without a check, so the last four such lines of a run log hold its
totals, as here at the end of the allfingers run::

    step bound: largest 30 cycles (limit 32), 979 checks
    convergence bound: largest 531 cycles (limit 593), 116 checks
    pilot read bound: largest 22 cycles (finger 1, limit 80), 1243 checks
    weight valid margin: smallest 83 cycles (finger 88), 116 checks, 148 without a free copy, 0 given up

The counters and prints lie inside ```ifndef SYNTHESIS``. The convergence bound's time is now taken at 16 bits.
At the bound's 32-bit width the difference of two 16-bit counter values does not wrap, so a convergence whose
hand-over came before the counter wraps (every 65,536 back-end cycles) would have failed. No run had met that
case. The pilot read bound no longer prints each new largest value, because its summary line replaces it.

Worst case at four lanes
------------------------

C is the cycle of the ``u_acc_cch`` write of the pilot symbol's second word, and F is the covariance unit's first
``u_cov`` read for it.

* Step bound, 30 cycles. The covariance read to the hand-over takes 7 cycles, the tracking step issues in the next
  cycle, and its second weight word is written 22 cycles after its issue (section Sizes and margins, Power-iteration
  step, and section Release 2.0, Power iteration, table Sixteenth step of a convergence). Every hand-over sets the
  issue grid, so the step never waits at any lane count (section Release 2.0, Power iteration, Step rate).
* Convergence bound, 531 cycles. This is 29 cycles to the copy's first convergence slot, 15 steps of 32 cycles and
  22 cycles to the last weight write (section Release 2.0, Power iteration, table Convergence time, 538 cycles from
  F less the 7 before the hand-over). The slots do not depend on the lane count.
* Pilot read bound, 22 cycles. The specification gives 15 to 22 cycles, the wait for the eight-cycle launch grid
  (section Release 2.0, Power iteration). At four lanes the lane results come 10 cycles apart (section Lane
  schedule) and the covariance unit launches one finger every 8 cycles (section Covariance), so no pilot symbol
  waits behind another. The bound of 80 cycles, six fingers ahead, is not approached.
* Weight valid margin, 82 cycles. The event is reported at C + 1, spends at least 641 cycles in the event line
  (section Release 2.0, Combiner event line, Cycle budget) and is loaded one cycle after it leaves, so the load
  comes at C + 643 or later. The flag reads set from C + 22 + 7 + 531 + 1 = C + 561 at the latest. The same sum
  with F - C at 80 gives the specification's 24 cycles.

A copy of the RTL outside the repository that printed each judged load's parts was run on all fourteen runs. It
measured 21 to 28 cycles from the report to the hand-over (F - C from 15 to 22), 508, 516, 524 or 532 cycles from
the hand-over to the flag (one for each copy slot), and 642 to 650 cycles from the report to the load. No load
combined the worst of all three, so the smallest margin seen is 83 cycles.

Runs
----

``signoff run signoff/baobab_rake.toml --only lock,design,bench``, with an output folder of its own, on the tree of
commit 40b3277 (4 min 7 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 246 s
    figures: bench_soft_symbol_ksps=1440.1 bench_cycles=1.7022e+05

Every run ends with ``BENCH PASS``, and no check fired. The last lines of each log give the table below, in
cycles, with the number of checks after each figure. The two watcher runs are not part of the command. They were
run in Verilator with the sign-off's build options, the watcher files and the printing copy of the RTL above.

==============================  ===========  ===========  ===========  ===========  =========  =========
run                             step bound   convergence  pilot read   weight       no free    given up
                                                                       valid        copy
                                                                       margin
==============================  ===========  ===========  ===========  ===========  =========  =========
workload                        30 / 984     531 / 96     21 / 1080    91 / 96      0          0
idle                            30 / 5       531 / 2      22 / 7       87 / 2       0          0
newfinger                       30 / 446     531 / 85     22 / 531     85 / 85      0          0
allfingers                      30 / 979     531 / 116    22 / 1243    83 / 116     148        0
backpressure                    30 / 280     531 / 40     22 / 320     83 / 40      0          0
reconfig                        30 / 244     531 / 50     22 / 294     89 / 50      0          0
limits                          30 / 190     531 / 8      22 / 198     87 / 8       0          0
zeroweak                        30 / 94      531 / 18     22 / 114     85 / 18      0          2
reset_core                      30 / 148     531 / 64     21 / 215     85 / 64      0          0
reset_bus                       30 / 321     531 / 100    22 / 423     83 / 100     0          0
reset_sweep                     --           --           --           --           --         --
frame_slip                      --           --           --           --           --         --
idle with the gate watch        30 / 5       531 / 2      22 / 7       87 / 2       0          0
frame_slip with the slip watch  --           --           --           --           --         --
derived worst at four lanes     30           531          22           82
limit                           32           593          80           0
==============================  ===========  ===========  ===========  ===========  =========  =========

Every figure reaches its derived worst case except the margin, which stays one cycle above it. The allfingers
run enables all 96 fingers at once, so 148 hand-overs find no free copy and those fingers converge on later pilot
symbols, where each is judged. The two given up in zeroweak are fingers 10 and 11, whose first pilot symbol falls
inside the antenna mute and gives y = 0. They are judged at their next pilot symbol. The runs reset_sweep and
frame_slip complete no pilot symbol, so no check has anything to judge there and nothing is printed.

Failing probe
-------------

A copy of the RTL outside the repository, in which the power iteration sets the weight-valid flag 90 cycles
after the sixteenth step's weight write instead of in the next cycle, was built in Verilator with the sign-off's
build options and run with ``bench +verilator+seed+1 +test=newfinger +period_ns=8.68``. It stops at the first
judged load, whose margin had been 87 cycles::

    [327408000] %Error: baobab_rake.v:731: Assertion failed in baobab_rake_tb.dut: weight valid margin: finger 0
    has no valid weights when the combiner loads the data symbol of its converged pilot symbol
    %Error: .../probe/rtl/baobab_rake.v:731: Verilog $stop

With the delay at 80 cycles the same run passes, and its smallest margin is 5 cycles, the 85 of the unchanged run
less 80.

Netlist
-------

``make synth`` on the parent commit f9d8970 and on commit 40b3277 gives the same netlist, byte for byte (``cmp``),
and the same cell report. The netlist's first line names the synthesis program's build and not the RTL, so it is
equal too. Both netlists have the SHA-256 digest
``7ddd4eff12bccd2d877b91f28168ca4434b958fa1c1b4c04365920bbd4138904`` (96,921 cells, 12,156 registers). A second
synthesis of the parent gave the same digest.

Not checked
-----------

No run reaches the derived worst margin of 82 cycles, because none combines F - C of 22 cycles with the last copy
slot and the shortest time in the event line. The bench has no case of its own for a new user on fingers 92 to 95.
Those fingers are judged only as part of the workload and allfingers runs. A pilot symbol whose data symbol has
not been loaded when a run ends is not judged. No run clears a finger or meets a zero norm during a judged
convergence, so the check's two withdrawals are never taken. Coverage (``--only coverage``, 9 min 16 s) passes with
98.7% of the lines and 97.5% of the branches, and lists these two branches among the uncovered ones. The runs were
not repeated in the simulator, and the mutant check was not run on the new RTL.
