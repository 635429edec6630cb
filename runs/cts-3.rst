cts-3: repair without cell moves
================================

With cell moves off, the register arrivals came to 2.10 to 2.49 ns and the SRAM pins to 2.17 to 2.54 ns, so
the core skew was 0.44 ns. The tree itself missed its slew aim: the builder reported a largest register slew
of 286 ps, and a check of the limits found 627 slew violations, 270 of them on register clock pins (up to
0.295 ns against 0.25 ns), and 1.5 ns on some SRAM address pins driven by hold buffers.

Fix: the trunk layers are set before the tree is built, the tree is evened out again once the trunk rule is on
its nets, the SRAM delay cells are four times stronger, and the design rules are repaired again after hold
repair. The stage report now counts limit violations.

=========================  ===========
figure                     cts-3
=========================  ===========
setup after repair         0.402 ns
hold after repair          0.050 ns
core sinks                 2.10 to 2.54 ns
slew violations            627
cell area                  3,231,057 um2
=========================  ===========
