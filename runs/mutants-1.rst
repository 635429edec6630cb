mutants-1: first mutant run
===========================

``signoff run signoff/baobab_rake.toml --only mutants`` at commit f017a78, 373 s::

    FAIL  mutants      1 of 2 items passed, 373 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)

The draw in control logic passes. Of the 30 mutants drawn over all modules, ten survive:

==========  =====================================================================================
number      change
==========  =====================================================================================
0           lane 1's finger-table request never waits for its grant
5, 28       a bit of the convergence copies' segment tag inverted
10          the top bit of the bit-length counter's input for R w inverted
11          the combiner's clock gate enable stuck at one (no output can change)
17          ``scan_mode`` left out of the clock gates' test enable (no functional output can change)
18          the core reset synchronizer's second stage never reset
22          a draining finger never reaches the end of its drain
25          the covariance's first-pilot flag set on the wrong cycle
27          bit 9 of the data-symbol index stuck at zero
==========  =====================================================================================

Before this run the unmutated design failed its own bench when read for mutation: writes of a register slice
at a variable offset (the ENABLE words, a covariance word, a weight of a convergence copy) became part-selects
with a negative base, which the simulator read as zeros. Those writes now name their slice in a case
statement, and the bench passes on both readings.

Each survivor but 11 and 17 is answered by a better test: finger-table contention under bus traffic, new
fingers in consecutive pilot segments with every copy busy, a full-scale R w vector, outputs that take their
reset values as soon as a reset asserts, BUSY and VALID at the end of a drain, a finger reassigned with an old
R in memory, and a user frame run past data symbol 511. Mutants 11 and 17 change only power or scan-mode
gating, which no functional output shows.
