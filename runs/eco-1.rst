eco-1: slew repair against a tighter limit (final-3)
====================================================

On final-2 sign-off still found 88 slow data edges that the layout tool reads well inside the limit
(``_083308_/C`` 0.457 ns there, 0.768 ns in sign-off). The ECO stage now sets a limit of 0.3 ns for its own
round, counts the pins over it and repairs them along with setup and hold::

    eco: 8128 pins over 0.3 ns
    [INFO RSZ-0038] Inserted 1376 buffers in 1371 nets.
    [INFO RSZ-0032] Inserted 2522 hold buffers.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing after the round left no marker.

=================================  ==========  ==========
sign-off figure                    final-2     final-3
=================================  ==========  ==========
setup slack                        0.204 ns    -0.290 ns
hold slack                         0.031 ns    0.091 ns
slew pins, slow / typical          88 / 23     10 / 1
ports without a buffer             11          0
=================================  ==========  ==========

The new setup miss is four endpoints from the ``sym_ready`` port into the output FIFO of the combiner::

    fail setup/func/slow_1p08V_125C: -0.28957 ns (at least 0), sym_ready to
         u_combiner.u_fifo.out_data[20]$_DFFE_PP_/D; 4 of 25327 endpoints miss, by 0.6602 ns in all

The project's timing script sees it too (func slow: setup -0.132 ns, tns -0.260 ns), while the layout tool
read 0.287 ns and so did not repair it. The slew buffers lengthened the fan-out of ``sym_ready``, which
enters with 3.5 ns of its period already spent. Not done for lack of time: a setup repair of that path in
the ECO stage, or a slew limit applied to the net of that port only.

Other figures of final-3: trunk share 99.94 % of the wire (79.9 um elsewhere), core skew 0.358 ns slow and
0.289 ns fast, SRAM against capture registers 0.049 ns slow and 0.085 ns fast, port registers 0.081 ns,
routed utilization 58.3 %, idle over full-load cell power 4.2 % (5.25 / 125.29 mW), reset and scan checks
pass.
