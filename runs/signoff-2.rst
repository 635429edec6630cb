signoff-2: whole sign-off run after the fixes of signoff-1
===========================================================

``signoff run signoff/baobab_rake.toml --record`` on the layout of commit ea4e43f (rows 2 um from the SRAMs,
port buffers, local tie cells). The machine was loaded by other builds, and the run had not ended when the
session closed; these are the checks that had reported::

    PASS  structure    7 of 7 items passed
    PASS  equiv, grid, crossings, placement, antenna, parasitics, corners
    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 10 pins over; worst load_slew40426/A 0.7051 ns (at most 0.5)
    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.28957 ns (at least 0), sym_ready to
                 u_combiner.u_fifo.out_data[20]$_DFFE_PP_/D; 4 of 25327 endpoints miss

The port buffers now pass, and the slew misses fell from 67 pins to 10. The new buffer on ``sym_ready``
lengthened the path from that port to the output FIFO past the period at the slow corner; a register on
``sym_ready`` at the east edge, or placing its buffer beside the FIFO, is the next fix. DRC, LVS, gate
simulation, power, IR drop, mutants and the record were not reached, so runs/signoff.csv was not written.

=========================  ==========  ==========
figure                     signoff-1   signoff-2
=========================  ==========  ==========
checks failing             9           at least 2
slew pins over (slow)      67          10
ports without a buffer     16          0
setup WNS, func, slow      +0.225 ns   -0.290 ns
=========================  ==========  ==========
