bench-2: testbench, coverage and mutants at four lanes
======================================================

``signoff run signoff/baobab_rake.toml --only lock,design,bench,coverage,mutants`` ran at commit f9d8970, where
``LANES`` is 4 and every case set is what the locked model writes at four lanes (``model/cases.py --lanes 4`` into
an empty folder gives the committed files byte for byte). It took 31 minutes on four CPUs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 1073 s
    PASS  coverage     3 of 3 items passed, 1328 s
            pass lines: 99.168 % (at least 90), 1669 of 1683 covered; not rtl/rake_ahb_slave.v:160, ...
            pass branches: 97.737 % (at least 90), 907 of 928 covered; not rtl/rake_combiner.v:400 (cond_then), ...
            note: lines: 99.2% by the design's own bench alone, which is what binds at a release
            note: branches: 97.6% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 1881 s
            pass all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
            pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    figures: bench_soft_symbol_ksps=1440.1 bench_cycles=1.7022e+05 bench_min_cycles=99553
             bench_max_cycles=1.4397e+06 rtl_simulation_s=32.348

All twelve runs pass. The workload run delivers 960 soft symbols in slot 1 (samples 4,992 to 10,112), which prints
``FIGURE soft_symbol_ksps 1440.1`` for 24 users of four fingers at SF 64, against the four-lane goal of 1,440.
Coverage meets its bar with the design's own bench. So does the control draw of the mutant check, at 85.0 %. The
draw over all modules does not: the design's own bench catches 25 of 30 (83.3 %), below the 85 % that binds at a
release. As at three lanes, mutants 11 and 17 are caught only by the gate watch of the second bench (mutants-3).

=========================================  ==============================  ==============================
figure                                     three lanes (wrap-1)            four lanes (f9d8970)
=========================================  ==============================  ==============================
``bench_soft_symbol_ksps``                 1080.1                          1440.1
lines, branches, own bench                 99.2 %, 97.6 %                  99.2 %, 97.6 %
mutants over all modules, own bench        90.0 % (27 of 30)               83.3 % (25 of 30)
mutants over all modules, both benches     96.7 % (29 of 30)               90.0 % (27 of 30)
mutants in control logic, own bench        90.0 % (18 of 20)               85.0 % (17 of 20)
survivors                                  6, 92, 107                      5, 23, 26, 93, 102, 107
=========================================  ==============================  ==============================

The draw follows each expression's text, so the four-lane draw repeats most of the three-lane one under other
numbers (6 is now 5, 92 is now 93). The register fields that scale with the finger count are 96 bits wide now, and
the bits drawn in them moved, which gives the three new survivors.

Survivors
---------

=======  ==========================================================================  ===========================
number   change                                                                      decision
=======  ==========================================================================  ===========================
5        covariance unit's ``round_seg[2]`` inverted at the register's output         equivalent
23       finger 43's ``drain_second_q`` loaded with 0 at ``seg_start``               needs a case: drain case
26       finger 69's init flag set whenever its round is not in phase 6              needs a case: drain case
93       lane 2's ``pilot_bit`` loaded in every cycle                                no legal input
102      finger 35's ``drain_second_q`` never loaded at ``seg_start``                needs a case: drain case
107      phase test dropped from ``issue_track``                                     equivalent, proved
=======  ==========================================================================  ===========================

Mutant 5 is equivalent under any input at any lane count. The inverted output feeds the register's own hold path,
so the stored bit flips on every cycle between loads. ``round_seg`` loads at the end of every phase 7, and its one
reader, the power iteration's copy tag logic (``copy_recent``, ``take``, ``copy_tag``), acts only with
``cov_valid``. That is ``handover`` registered from phase 6, so it is high in phase 7 alone, seven edges after the
load, where the output again equals the loaded value. The clocks of both units are gated by the same enable
(``back_clk_en``), so a stopped clock stops the phase, the flips and the reader together. The sign-off's own
analysis did not decide the mutant within its time.

Mutant 107 is the one that mutants-4 proved. ``make issue-grid`` repeats the proof on ``rake_power_iter`` at its
default of four lanes (``successful proof by k-induction``, ``DONE (PASS, rc=0)``), and ``make issue-grid-probe``
still fails on the phase-6 copy with a base-case trace, as it must.

Mutant 93 stands as mutants-3 gives it. ``pilot_bit`` loads from ``u`` in phase 0, and ``u`` changes only in phase
39, so loading in every cycle differs only after a schedule move into phase 39 in a slot that the lane processes.
The argument does not use lane 2's start offset, which is 20 cycles at four lanes and 26 at three. A probe bound
into every lane of a scratch build (not committed) counted 0 to 12 schedule moves in each run over the four
lanes, 17 in lane 2 over the twelve runs, and none while a lane processed a slot.

Mutants 23 and 102 end the drain of one finger a segment early. ``drain_second_q`` is never set, so BUSY falls at
the first segment start after the stop, a configuration write in the drain's second segment gets OKAY, and the
finger's state clear at the drain's end is not issued, so VALID stays set. The bench sees either only for a finger
that is disabled in traffic, and the locked cases disable fingers 0, 11, 19 and 47 alone. mutants-2 met the same
register at three lanes on fingers 11 and 19, which the reconfig case covers. The four-lane draw lands on fingers
43 (mutant 23) and 35 (mutant 102).

Mutant 26 sets finger 69's covariance init flag in every cycle in which the covariance unit's ``round_finger`` is
69 outside phase 6 of an active round. While the finger runs, its own rounds set the flag anyway. After a drain
or a start clears the flag, ``round_finger`` still holds 69 if every buffer of the covariance unit last held one of
its pilot symbols. The restarted finger's first pilot symbol then updates its old user's R instead of starting
from y y^H. The restart case shows this for finger 0 alone.

No mutant of this draw is equivalent at four lanes alone. The rounding of a lane's start offset, floor(40 l /
``LANES``), which is exact at four lanes, is not drawn.

Drain case
----------

The killing case waits in ``tb/additions.patch`` beside the bench, with the files that the patched model writes
for it (``tests/cases/drain.*``). The patch adds the ``drain`` case to ``model/cases.py`` and to the case list of
``mk/model.mk``, and makes the bench play it after ``reconfig`` in the reconfig run, so the bench keeps its twelve
runs. It applies with ``patch -p1`` from the root. No locked case set changes.

The case is the workload case's full load with its own users. Once every finger is valid, ENABLE_0, ENABLE_1 and
ENABLE_2 are cleared three segments apart, each write placed clear of its fingers' slot decisions. In each drain's
second segment the high configuration word of every user's last finger in that word is written and must get
ERROR, which covers 24 fingers, 35 and 43 among them. The bench's own drain check then finds all 95 fingers with
BUSY and VALID clear. Finger 69 stays enabled alone for three pilot symbols after the last one of any other
finger, so that the covariance unit's buffers hold only its symbols. It is then disabled, found drained by the
bench, rewritten to user 24 at look-back 115 instead of 74, and enabled before that user's frame start. The
generator stops if the lone finger does not get its three pilot symbols, and it writes the case at three, four
and five lanes.

=====================  =====================================================================================
figure                 drain case at four lanes
=====================  =====================================================================================
length                 10,240 samples (2.00 slots)
bus writes             229, 26 of them expected ERROR
soft symbols           395, the last 21 of them user 24's after finger 69's restart
counters               INVALID_COUNT 291, DROP_COUNT 0, ZERO_NORM_COUNT 0
stops and drains       ENABLE_0: segment 75, idle by 77; ENABLE_1: 78, 80; ENABLE_2 (but 69): 80, 82
finger 69              alone in pilot segments 83, 91 and 99, stops in 100, starts in 112, valid from 119
=====================  =====================================================================================

Results
-------

On a scratch copy of commit f9d8970 with the patch applied, ``--only lock,design,bench,coverage,mutants`` took 29
minutes on four CPUs. Every run passes, and the lock fails only on the two locked files that the patch changes::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 2 of 14 locked files are missing or changed: model/cases.py, tb/baobab_rake_tb.sv
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 1243 s
    PASS  coverage     3 of 3 items passed, 1244 s
            note: lines: 99.2% by the design's own bench alone, which is what binds at a release
            note: branches: 97.6% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 1708 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release

    case drain: 10240 samples, 229 bus operations, 395 soft symbols expected, ...
    case drain: 395 soft symbols delivered, 0 resets, 23 register polls, latest write 0.1 samples after its index
    case drain: 96 fingers seen drained

The three mutants fail the reconfig run in the drain case, 23 and 102 at the ERROR writes to fingers 43 and 35,
and 26 at user 24's first combined symbol::

    BENCH FAIL reconfig: case write of 0a0c8026 to ab4 before sample 5135 got  OKAY, expected ERROR
    BENCH FAIL reconfig: case write of 080c8022 to a34 before sample 5125 got  OKAY, expected ERROR
    BENCH FAIL reconfig: soft symbol 375: expected user 24 symbol 3 I -185 Q -36 (line 375), got user 24 symbol 3 I -49 Q -100

=========================================  ============================  ============================
figure                                     locked bench                  with the patch
=========================================  ============================  ============================
mutants over all modules, own bench        83.3 % (25 of 30)             90.0 % (27 of 30)
mutants in control logic, own bench        85.0 % (17 of 20)             90.0 % (18 of 20)
mutants 23, 26, 102                        survive                       caught in the reconfig run
reconfig run: soft symbols, reads, cycles  405, 456, 106,530             800, 1,036, 265,371
``bench_max_cycles`` (frame_slip run)      1,439,684                     1,439,684
``rtl_simulation_s``                       32.3 s                        31.8 s
lines, branches (both benches)             99.168 %, 97.737 %            99.168 %, 97.737 %
=========================================  ============================  ============================

The reconfig run's reads were counted as in the next section. ``rtl_simulation_s`` is the sign-off's sum over the
twelve runs, taken on a loaded machine. The drain case adds 158,841 cycles to the reconfig run, about 1.4 s of
simulation at the runs' speed, which the load hides.

A draft row ``mutants`` in ``tb/pending`` holds the locked bench's figure until the bench is renewed with the
patch.

Bench strength at three and four lanes
--------------------------------------

Each of the twelve runs was taken at three lanes from a clone of commit 46dc1d9 (three-lane RTL and cases, the
same locked bench, ``--only lock,design,bench``, every run passing) and at four lanes from this run. The soft
symbols are the bench's ``case X: N soft symbols delivered`` lines summed over the run's cases. The bench compares
every delivered symbol with the expected list, in order, and in the backpressure case as an in-order subsequence
whose length with DROP_COUNT must equal the list's. The symbols before a core reset's separator that arrive are
compared too.

The bench prints no count of register reads, so they were counted at the block's ports. A monitor bound into
``baobab_rake`` in a separate build of the same bench and RTL (not committed) counted each AHB read transfer whose
data phase ended with ``hready`` high while ``hresetn`` was high, with either response. Every such read is checked
by the bench: its response must be the expected one, an OKAY read must carry no unknown bit (a state word of a
finger that never ran aside), and most are compared with a shadow of the registers or a known value (read-backs,
polls with their BUSY and VALID rules, reset state, counters). The build reproduces the sign-off's runs, with the
same cycle counts and symbols in every run. The register polls are the bench's own count, within those reads.

The assertion checks are those of the RTL of commit 40b3277, which makes each of the four bounds count its
checks and print its largest figure (the smallest for the weight-valid margin). Its ``rtl/`` changes were applied
to a scratch copy at each lane count and the bench run again (``--only lock,design,bench``, every run passing,
same cycle counts). The columns are the step bound, the convergence bound, the pilot read bound and the
weight-valid margin, from each run's last summary lines. The RTL's other assertions count nothing and are not in
the table.

==============  ===============  ===============  ===========  =================================================
run             soft symbols     register reads   polls        assertion checks (step, convergence, pilot, margin)
                3 / 4 lanes      3 / 4 lanes      3 / 4        three lanes / four lanes
==============  ===============  ===============  ===========  =================================================
workload        1,179 / 1,500    314 / 386        0 / 0        776, 72, 848, 72 / 984, 96, 1,080, 96
idle            23 / 23          703 / 703        45 / 45      5, 2, 7, 2 / 5, 2, 7, 2
newfinger       632 / 742        473 / 506        22 / 22      366, 69, 435, 69 / 446, 85, 531, 85
allfingers      1,047 / 1,299    1,299 / 1,332    76 / 75      775, 92, 955, 92 / 979, 116, 1,243, 116
backpressure    209 / 209        651 / 651        39 / 39      280, 40, 320, 40 / 280, 40, 320, 40
reconfig        405 / 405        457 / 456        20 / 20      244, 50, 294, 50 / 244, 50, 294, 50
limits          568 / 568        5,434 / 5,434    381 / 381    190, 8, 198, 8 / 190, 8, 198, 8
zeroweak        202 / 202        6,048 / 6,048    426 / 426    94, 18, 114, 18 / 94, 18, 114, 18
reset_core      175 / 175        376 / 376        19 / 19      148, 64, 212, 64 / 148, 64, 215, 64
reset_bus       473 / 473        729 / 729        37 / 37      320, 100, 420, 100 / 321, 100, 423, 100
reset_sweep     0 / 0            3,347 / 3,485    none         none / none
frame_slip      0 / 0            102 / 102        none         none / none
==============  ===============  ===============  ===========  =================================================

No run compares fewer soft symbols or makes fewer assertion checks at four lanes. One run makes one register read
fewer: the reconfig case at three lanes writes the ENABLE bits beyond the last finger in two words (ENABLE_2 above
bit 7 and ENABLE_3) and reads each back, while at four lanes only ENABLE_3 holds such bits, so it has one write
and one read-back less. The rule itself is checked at both counts. The allfingers run polls once less at four
lanes because its 47 more bus writes leave less idle time, but it reads 33 registers more. The reset_sweep run
reads back every finger's configuration after each reset kind, so it reads more at four lanes.

==========================  ==========================  ==========================  ==========================
bound                       limit                       three lanes                 four lanes
==========================  ==========================  ==========================  ==========================
step                        32 cycles                   30 largest                  30 largest
convergence                 593 cycles                  531 largest                 531 largest
pilot read                  80 cycles                   22 largest                  22 largest
weight-valid margin         0 cycles                    92 smallest                 83 smallest
==========================  ==========================  ==========================  ==========================

The step, convergence and pilot read figures equal the worst cases that bound-2 (commit ed098b2) derives at four
lanes, and the smallest margin lies one cycle above its derived 82.

Not run
-------

Gate-level runs, which need the four-lane netlists. The patched bench at three and five lanes: the generator
writes the drain case at both, but neither was simulated. No formal proof was written for mutants 5 and 93. The
run times are from a machine shared with other work. CI's own run at four lanes, with these mutants and
coverage, took 991 s at commit 18ba0b8.
