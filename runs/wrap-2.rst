wrap-2: the wrap branch under the renewed testbench
===================================================

The renewed testbench plays the ``framewrap`` case set in the zeroweak run, so the event line's +1,200 branch
(specification, section Combiner event line) is now reached by the sign-off's own bench. The two mutants of
wrap-1 were run again against it, each on a scratch clone of commit 46dc1d9 (three lanes, the renewed bench,
the three-lane cases), with ``signoff run signoff/baobab_rake.toml --only lock,design,bench`` and an own
``--out``. Neither clone was committed.

The first mutant inverts bit 0 of the wrap constant, the second holds the condition that selects the wrapped
value at 0 (``rtl/rake_comb_delay.v``)::

    -    wire [10:0] u_wrapped = u_diff[10:0] + 11'd1200;
    +    wire [10:0] u_wrapped = u_diff[10:0] + 11'd1201;

    -    wire [10:0] u = u_diff[11] ? u_wrapped : u_diff[10:0];
    +    wire [10:0] u = 1'b0 ? u_wrapped : u_diff[10:0];

Both fail the zeroweak run, in its frame-wrap case, and pass the other runs::

    FAIL  bench        15 of 16 items passed, 221 s
            fail run/test=zeroweak: %Error: rake_comb_delay.v:273: Assertion failed in
            baobab_rake_tb.dut.u_combiner.u_delay: rake_comb_delay: finger 1 left as first 0 user 0 sym 6
            segment 1, arrived as first 0 user 0 sym 5 segment 1

    FAIL  bench        15 of 16 items passed, 226 s
            fail run/test=zeroweak: %Error: rake_comb_delay.v:273: Assertion failed in
            baobab_rake_tb.dut.u_combiner.u_delay: rake_comb_delay: finger 1 left as first 0 user 0 sym 429
            segment 1, arrived as first 0 user 0 sym 5 segment 1

Design review B8 is closed by this run. With the lock of release 2.0 both mutants passed every run (wrap-1).
The line's own check stops the run first here. wrap-1 showed, with the error limit raised, that the bench's
comparison of the soft symbols fails both mutants on its own as well. That repeat was not run again.

Not run: the sign-off's mutant check, whose draw holds no mutant on these lines (wrap-1), and the two mutants at
four lanes.
