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

Mutants 11 and 17 change only power or scan-mode gating, which no functional output shows. The others still
need better tests, and stand open in signoff/pending. A bench that checks outputs at the moment a reset
asserts, and a case that restarts a finger with R w at the top of its range, caught 18 and 10 in a local
build of the mutated netlist, but the sign-off's bench run on it did not finish in this session, so it was
not landed. Still without a test: lane contention for the finger table (0), the copy occupancy rule across
consecutive pilot segments (5, 28), the end of a drain seen on BUSY one segment early (22), the restarted
finger's first-pilot flag (25) and data-symbol indices of 512 and more (27).
