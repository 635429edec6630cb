place-2: placement at three lanes
=================================

With ``LANES`` at three, synthesis gave 96,395 cells, and the floorplan step drew a 2,715.84 by 1,810.62 um core
(3:2) at 53.0% for 1,632,750 um2 of cells, counted at their scan twins' area, and 973,132 um2 of SRAMs. The
west column holds the pair of chip buffers 0 and 1 round the channel of lanes 0 and 1, and buffer 2 facing the
channel of lane 2 above it. Each lane region holds about 4,100 cells.

Placed timing at the slow corner with derates, uncertainty, scan flops and clock gates::

    placed slow corner: wns 0.512 ns, tns 0.00 ns, failing endpoints 0, hold -0.697 ns
    cells 117304, cell area 1813382 um2, macro area 973132 um2, core 4890610 um2, utilization 57.0%
    trial global route: 0 crowded routing cells

The worst paths lie in the power iteration, from the phase register into the operand multiplexers (41 stages,
7.53 ns of arrival) and through the R w products into ``v_re`` and ``v_im`` (42 stages). The hold misses are
the accumulator's write data into ``u_acc_cch``, which the SRAM's 1.05 ns hold requirement sets.

=========================  ==========
figure                     place-2
=========================  ==========
setup WNS                  +0.512 ns
hold WNS (ideal clocks)    -0.697 ns
cell area                  1,813,382 um2
placed utilization         57.0%
crowded routing cells      0
scan chains                8 (90 hclk flops, about 1,750 core flops each)
=========================  ==========

Six nets into the west corridor kept a slew of 0.51 to 0.66 ns after repair. They are long single wires that
repair leads round the chip buffers. The floorplan check passed on this layout.
