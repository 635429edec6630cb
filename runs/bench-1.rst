bench-1: testbench on the RTL at three lanes
=============================================

``signoff run signoff/baobab_rake.toml --only design,bench`` at commit f017a78. Every one of the twelve runs
passes, bit-exact against the reference model's cases::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 178 s
    figures: bench_soft_symbol_ksps=1080.1 bench_cycles=1.7023e+05

The full-load run delivers 720 soft symbols in slot 1, which is 1,080.1 ksps for 18 users of four fingers at
SF 64. The 178 s include the simulator's build; the twelve runs take under 25 s together.

Three faults were found and fixed on the way to this run:

* After the first tracking step the soft symbols differed from the model. The power iteration's issue counter
  was assumed to run one phase behind the covariance unit's, which held only when both saw a reset edge; the
  gated clocks gave them none. The issue phase is now taken from each hand-over, and the unit clock gates stay
  open during reset.
* An access in the first hclk cycles after ``hresetn`` rose was answered OKAY by a slave still in its
  synchronized reset, and lost. The slave now holds ``hreadyout`` low while it is in reset.
* With the stimulus stopped, the lanes served the last segment again and produced an extra symbol. A lane now
  serves a segment only when the segment index has moved on.

=========================  ==========  ==========
figure                     first run   bench-1
=========================  ==========  ==========
runs passing               5 of 12     12 of 12
soft-symbol rate           --          1,080.1 ksps
=========================  ==========  ==========

Not run here: gate-level simulation and coverage, which need the final netlist and belong to the sign-off run.
