cts-2: tighter skew bound and SRAM delay cells
==============================================

The skew bound of the tree builder went from 0.35 to 0.15 ns, and each SRAM clock pin got delay cells until
it was at most 0.12 ns ahead of the latest capture register.

The SRAMs came within range (for example ``u_cov`` 2.257 ns against captures at 2.244 to 2.278 ns), but the
register arrivals spread further, 2.09 to 2.93 ns. The latest were sample writer registers::

    2.932841 {u_sample_writer.sample_q[46]$_DFF_P_/CLK}
    leaf net clknet_leaf_15_clk_core driver clkbuf_leaf_15_clk_core/X loads 9
    driver at 15840 926100, flop at 842400 480060

The register had been placed at (10.56, 941.22) um beside its antenna pin. Repair after the tree moved it
830 um towards the chip buffers and left its leaf buffer behind.

Fix: repair after the tree moves no cells (a layout tool option, in the tool hooks).

=========================  ===========
figure                     cts-2
=========================  ===========
setup after repair         0.151 ns
hold after repair          0.012 ns
register arrivals          2.09 to 2.93 ns
cell area                  3,181,254 um2
=========================  ===========
