place-1: first placements at four lanes
=======================================

The first placements ran at four lanes, before the lane count was set, and were judged at the slow corner with
the derates of the long-life set-up, 0.26 ns of setup uncertainty and ideal clocks. Each fixed the fault of the
one before.

In the first, the worst paths ran from a chip buffer straight into its capture register, 0.085 ns short. The
register had been pulled toward the lane logic, 650 um from the SRAM pin, and repair put a buffer on the wire::

    gen_lane[1].u_cbuf.u_macro/A_DOUT[17]     7.244
    max_cap37236/X (sg13g2_buf_1)             0.647   slew 0.700
    gen_lane[1].u_lane.capture[17]/D          7.978   slack -0.085

Fix: the region step places the register on each SRAM data output in the three rows against the pin edge, as near
its pin as the rows allow, and keeps it there.

In the second, the capture registers sat at the pins, but only the lanes' registers were held in their regions.
Their logic, which synthesis had flattened into anonymous cells, spread over the middle column, and a lane's
first adder stage crossed the die on a 0.143 pF wire with a 1.84 ns slew, 0.626 ns short.

Fix: synthesis keeps the lane module, so that every lane cell carries the lane's name and goes into its region.

=========================  =========  =========  =========
figure                     first      second     third
=========================  =========  =========  =========
setup WNS                  -0.085 ns  -0.626 ns  -0.049 ns
setup TNS                  -0.16 ns   -2.91 ns   -0.05 ns
failing endpoints          3          11         1
hold WNS (ideal clocks)    -0.720 ns  -0.712 ns  -0.711 ns
cell area                  2,076,657  2,080,262  2,049,234 um2
crowded routing cells      7,636      6,928      7,850
=========================  =========  =========  =========

The third run's last path was inside the accumulator (``job_lane[1]`` to ``din_cch[15]``). The trial global
route crowded the west channels, where the die was sized for 107,000 cells. The hold misses are the SRAM input
pins, which want up to 1.05 ns of hold at the slow corner and are left to repair after the clock tree.
