bound-1: the first covariance read of each pilot symbol
=======================================================

The power iteration reads a pilot symbol's y again from ``u_acc_cch`` for the sixteenth step of a
convergence. This is safe because the covariance unit's first ``u_cov`` read F of the symbol comes within 80
cycles of its completion C, which the specification derives (section Release 2.0, Power iteration) and which
no run had measured. A simulation-only check in the top, ``baobab_rake``, now measures it for every completed
pilot symbol:

* C is the cycle in which ``u_acc_cch`` takes the write of the symbol's second word, the one before
  ``pil_valid``.
* F is the first read of the same finger's words in ``u_cov`` after that.
* Both are counted on the covariance unit's clock, which stays on for two segment periods after the last
  finger goes off, so no closed gate falls between them.

A symbol still unread 81 cycles after C raises ``$error``. Each new largest F - C is printed as
``pilot read bound: largest F - C = N cycles (finger n)``, so the last such line of a run log gives that run's
figure. A print in a final block would come after ``BENCH PASS``, which must be the last line of a run. The
check is left out of synthesis.

Runs
----

``signoff run signoff/baobab_rake.toml --only lock,design,bench --out build/signoff/bench`` at commit 9324588
(4 min 26 s)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 265 s
    figures: bench_soft_symbol_ksps=1080.1 bench_cycles=1.7023e+05

The command runs only the twelve runs of the main bench. The two watcher runs were built and run in
Verilator with the sign-off's build options and the watcher files added. All fourteen runs were also run in
the simulator, and a copy of the RTL with counters (not kept) gave the number of pilot symbols in each. Every
run prints ``BENCH PASS``, and the check fired in none of them. The simulator seeds the clock phases of the
bench differently from Verilator, so the two columns can differ by a cycle.

==============================  ==============  ======================  ======================
run                             pilot symbols   largest F - C,          largest F - C,
                                                Verilator (cycles)      simulator (cycles)
==============================  ==============  ======================  ======================
workload                        848             21                      21
idle                            7               22                      22
newfinger                       435             22                      22
allfingers                      955             22                      22
backpressure                    320             21                      21
reconfig                        294             20                      20
limits                          198             20                      20
zeroweak                        102             22                      22
reset_core                      212             22                      22
reset_bus                       420             22                      21
reset_sweep                     0               --                      --
frame_slip                      0               --                      --
idle with the gate watch        7               22                      22
frame_slip with the slip watch  0               --                      --
==============================  ==============  ======================  ======================

The largest F - C is 22 cycles against the bound of 80. Over all runs the figures lie between 15 and 22
cycles, which is the fixed path from C to a ready buffer and the wait for the next launch in phase 0. No
pilot symbol waited behind another, because at three lanes the lane results come 13 or 14 cycles apart and
the unit launches one finger every eight cycles. In every run each completed symbol was read, and none was
cut by a core reset. The runs reset_sweep and frame_slip complete no pilot symbol, so the check has nothing to
judge there.

Failing probe
-------------

A copy of the RTL under the build folder, with ``PILOT_READ_BOUND`` set to 21 instead of 80, was run on the
newfinger case in Verilator with the sign-off's build options. It stops at the first symbol that took 22
cycles::

    [322104000] %Error: baobab_rake.v:526: Assertion failed in baobab_rake_tb.dut: pilot read bound: finger 1
    not read from u_cov within 21 cycles of its symbol's completion at cycle 29978
    %Error: .../probe/rtl/baobab_rake.v:526: Verilog $stop

The simulator runs the same copy to the end and exits with 1 after 146 such errors, one for each of the 146
symbols that the counters found at 22 cycles in that run.

Netlist
-------

``make synth`` on the parent commit 0a21560 and on commit 9324588 gives the same netlist, byte for byte
(``cmp``), and the same cell report. Both netlists have the SHA-256 digest
``6bbc2c283d3133de9bf9128208f72392c49969eda0319a620598a7a567ff9393`` (90,401 cells, 11,225 registers).
A second synthesis of the parent gave the same digest.

Not checked
-----------

The bench runs at three lanes only, so the bound is not measured at four or five lanes, where the results come
10 and 8 cycles apart and a pilot symbol can wait for a launch or for a free port cycle. No run reaches the
derived worst case of six fingers ahead. A symbol completed less than 81 cycles before the end of a run is not
judged when its read has not come. The mutant check was not run on the new RTL. Coverage was run (``--only
coverage``, 10 min 37 s) and passes with 99.1% of the lines and 97.4% of the branches by the main bench alone,
the figures of first-2.0.
