cts-4: trunk layers and a second pass over the tree
===================================================

The second pass over the tree ran (two rounds, 128 and 22 changed cells), and the SRAM pins came within
0.2 ns of their capture registers, but 309 register clock pins still had slews over 0.25 ns. A look at one
leaf showed the cause::

    net clknet_leaf_29__001360_ driver clkbuf_leaf_29__001360_/X slew 0.304504
      clkbuf_leaf_29__001360_ sg13g2_buf_2 868800 706860
      gen_lane\[1\].u_lane/gen_antenna\[2\].dch_i\[13\]$_DFFE_PP_ 475200 721980

The leaf buffer stood 370 um east of its registers, outside the lane region, although the region was only
33% full. Tree and repair buffers join no group, and the lane regions keep other cells out, so every new
buffer for lane logic was legalized outside the channel.

Fix: the lane regions are removed at the start of the clock tree stage. Placement has put every lane cell in
its channel by then, and legalization moves placed cells only where new ones need room.

=========================  ===========
figure                     cts-4
=========================  ===========
setup after repair         0.102 ns
hold after repair          -0.050 ns
register clock pins over   309
0.25 ns
cell area                  3,243,350 um2
=========================  ===========
