wrap-1: the frame-wrap case set, waiting for the bench's renewal
================================================================

The combiner's event line forms an event's user segment as u = k - offset, plus 1,200 when the difference is
negative (specification, section Combiner event line). No event of the 14 locked case sets has its segment before
its finger's offset, so the locked testbench never takes the +1,200 branch, and a mutant there passes all twelve
runs (design review, B8). The line's own testbench (``make test-line``) covers the branch, but the sign-off's
mutant check reads only the benches of the sign-off configuration.

A new run cannot land while the testbench is locked. The bench takes its cases from a fixed list of test names,
and any other name ends in ``unknown test``. The design file already has twelve runs, the sign-off's maximum,
so neither a new run nor a new name can be added without a change to the locked file. The case set is therefore
written now, and the one change to the bench that plays it stands beside the bench as ``tb/additions.patch``.

Case
----

A finger starts only at its user's frame start (u = 0), so an event before the offset needs a finger that is
active while the segment index passes from 1,199 to 0. A frame mark off the boundary also restarts the index,
but the specification leaves the results of a finger active across such a mark undefined, so only the index's
own wrap serves, and the case must run for more than a whole frame. Both users therefore start in the last ten
segments of the frame, and the fingers are enabled in the first segment and wait for their frame starts. Only
sample 0 carries ``ant_frame``.

====  ===  =======  ======  ========================  =====================  ===========================
user  SF   fingers  offset  first pilot symbol        combined data symbols  after the wrap
====  ===  =======  ======  ========================  =====================  ===========================
0     64   0 to 2   1,190   segment 1,197             3 to 14                5 to 14, segments 1 to 19
1     128  3        1,196   segment 3 of next frame   1 to 5                 1 to 5, segments 3 to 19
====  ===  =======  ======  ========================  =====================  ===========================

User 0 converges before the wrap and is combined across it. User 1's first pilot, its convergence and its first
combined symbol all fall after the wrap, and its events share segments with user 0's, so the user boundary is
formed across the wrap too. The case runs 20 segments into the next frame, 78,080 samples, and expects 17 soft
symbols, 15 of them with the segment before the offset. INVALID_COUNT is 10: user 0's data symbols 0 to 2 on
three fingers and user 1's data symbol 0. ``make cases`` writes ``framewrap.*`` beside the locked sets, which
stay byte for byte as they were (``signoff lock``: ``0 of 74 locked files are missing or changed``). The model
replays all 15 sets (``make model-check``), and it writes the same symbols at four and five lanes.

The case generator stops if either user has fewer than four symbols after the wrap. Cut to 4 segments after the
wrap, it stops with ``framewrap: user 0 starts {0: 1190, 1: 1190, 2: 1190, 3: 1196}, 2 symbols after the wrap``.

Patch
-----

``tb/additions.patch`` takes ``zeroweak`` out of the list of single-case runs and gives it the list
``zeroweak``, ``framewrap``, as ``limits`` has with ``longrun``. The bench keeps twelve runs, and design.json is
unchanged. The zeroweak run was chosen because it was one of the shortest and is not the workload run, whose
cycle count is the ``bench_cycles`` figure. With the frame-wrap case it stays below the frame_slip run, so
``bench_max_cycles`` does not move either. The patch applies with ``patch -p1`` from the root.

Results
-------

All results come from scratch copies of commit 753164f with the patch of commit 372e380 applied, none of them
committed, with ``signoff run signoff/baobab_rake.toml --only lock,design,bench`` and an own ``--out`` for each,
on four CPUs.

On the RTL with the patch, every run passes. The lock fails there only because the bench differs from the locked
one, as expected::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 74 locked files are missing or changed: tb/baobab_rake_tb.sv
    PASS  design       14 of 14 items passed, 1 s
            pass bench/runs: 12 runs (at most 12)
    PASS  bench        16 of 16 items passed, 262 s

    case framewrap: 78080 samples, 10 bus operations, 17 soft symbols expected, ...
    case framewrap: 17 soft symbols delivered, 0 resets, 407 register polls, latest write -0.0 samples after its index
    FIGURE cycles 1288081
    BENCH PASS

Two mutants of the wrap branch in ``rtl/rake_comb_delay.v`` were run, each one bit changed as the mutant check
changes it. The first inverts bit 0 of the wrap constant::

    -    wire [10:0] u_wrapped = u_diff[10:0] + 11'd1200;
    +    wire [10:0] u_wrapped = u_diff[10:0] + 11'd1201;

The second holds the condition that selects the wrapped value at 0::

    -    wire [10:0] u = u_diff[11] ? u_wrapped : u_diff[10:0];
    +    wire [10:0] u = 1'b0 ? u_wrapped : u_diff[10:0];

With the patched bench both fail the zeroweak run in the frame-wrap case, at the first event after the wrap.
The line's own simulation check stops the run first::

    fail run/test=zeroweak: %Error: rake_comb_delay.v:273: Assertion failed in baobab_rake_tb.dut.u_combiner.u_delay: rake_comb_delay: finger 1 left as first 0 user 0 sym 6 segment 1, arrived as first 0 user 0 sym 5 segment 1
    fail run/test=zeroweak: %Error: rake_comb_delay.v:273: Assertion failed in baobab_rake_tb.dut.u_combiner.u_delay: rake_comb_delay: finger 1 left as first 0 user 0 sym 429 segment 1, arrived as first 0 user 0 sym 5 segment 1

The mutant check simulates the RTL as synthesis reads it, without that check, so the same runs were repeated with
``+verilator+error+limit+100000``. The bench's own comparison of the soft symbols then fails both::

    BENCH FAIL zeroweak: soft symbol 3: expected user 0 symbol 5 I -318 Q 18 (line 3), got user 0 symbol 6 I -318 Q 18 (at 11011057.753 ns)
    BENCH FAIL zeroweak: soft symbol 3: expected user 0 symbol 5 I -318 Q 18 (line 3), got user 0 symbol 429 I -318 Q 18 (at 11011057.753 ns)

With the locked bench, both mutants pass every run, which is the gap of B8::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 256 s

The constant's lowest bit is the hardest of its bits to see. It moves u by one, and at SF 64 every event has an
odd u, so u >> 1 still changes. Inverting a higher bit moves u by two or more and changes the symbol index at
SF 64 as well, but those mutants were not run.

======================================  =======================  =======================
figure                                  locked bench             with the patch
======================================  =======================  =======================
runs                                    12                       12
zeroweak run, cycles                    112,226                  1,288,081
zeroweak run, simulation time           0.68 to 0.74 s           10.23 s (8.81 s alone)
``bench_cycles`` (workload run)         170,226                  170,226
``bench_max_cycles`` (frame_slip run)   1,439,684                1,439,684
``bench_soft_symbol_ksps``              1080.1                   1080.1
``rtl_simulation_s``                    18.6 to 24.4 s           37.15 s (28.9 s alone)
wrap constant 1201                      passes all runs          fails zeroweak
wrap condition held at 0                passes all runs          fails zeroweak
coverage, lines and branches            99.1 %, 97.4 %           99.2 %, 97.6 %
mutant check, all and control           90.0 %, 90.0 %           90.0 %, 90.0 %
======================================  =======================  =======================

The times are the sign-off's sums over the twelve runs, taken with other work on the machine. "Alone" is each
run's command repeated one after another on one CPU. The locked bench's times come from the two mutant runs on
it, which run the same cycles as the RTL. Coverage and the mutant check count the main bench alone, and
the locked bench's figures are those of first-2.0 and mutants-4.

Mutant check
------------

The sign-off's mutant check ran on the patched copy (``--only lock,design,bench,coverage,mutants``, 33 minutes)::

    PASS  coverage     3 of 3 items passed, 1492 s
            note: lines: 99.2% by the design's own bench alone, which is what binds at a release
            note: branches: 97.6% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 1960 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

The survivors are 6, 92 and 107, as on the locked bench (mutants-4). The draw holds no mutant of the wrap branch.
Its two mutants in the event line are at lines 88 and 164 of ``rtl/rake_comb_delay.v``, and the allfingers and
reset_core runs catch them, so the score cannot move with this case. The case matters for a draw that lands on
lines 130 to 132, which this draw does not.

Not checked
-----------

The patched bench was run at three lanes only, and not on a netlist. The model writes the case with the same
symbols at four and five lanes, but those were not simulated. The run time of all runs together is
37.15 s against the sign-off's guidance of 40 s, with little to spare when the machine is loaded, because the
frame-wrap case alone needs more than a frame of samples. The B8 row stays open until the lock is renewed with
the patch applied.
