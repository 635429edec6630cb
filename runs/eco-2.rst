eco-2: wire-length repair and setup margin in the ECO stage (on final-3's route)
================================================================================

The ECO round of final-3 repaired slew against 0.3 ns but left sign-off with a setup miss on ``sym_ready``.
This run kept that round and added ``repair_design -max_wire_length 500`` and a setup margin of 0.3 ns.
``signoff run ... --only timing,electrical`` (build/signoff/t1) then read::

    fail slew/func/slow_1p08V_125C: 75 pins over; worst load_slew41547/A 1.048 ns (at most 0.5)
    fail setup/func/slow_1p08V_125C: -0.27502 ns (at least 0), sym_ready to
         u_combiner.u_fifo.out_data[16]$_DFFE_PP_/D; 6 of 25327 endpoints miss

Diagnosis from the routed DEF: the nets over the limit run between two channels of the east SRAM stack.
The SRAMs block every layer below Metal5, which runs east-west, so such a net goes west along its channel,
round the stack's west end and back (net44030: 2,353 um routed, 1,647 um of it on Metal5, for 463 um
between its pins). The repair placed its buffers on the straight line, and legalizing put them at the
channel ends, so the detour stayed unbuffered. Wire-length repair added such buffers on 966 nets and made it
worse. Taken out again.
