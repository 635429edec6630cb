route-5: local tie cells and an ECO hold margin
===============================================

Sign-off found 593 pins over the slew limit at the slow corner on final-1, all of them constant inputs
behind buffer chains on tie cells. One such chain, traced back from a reset pin in the layout tool::

    rebuffer23178/A slew 0.019050 <- rebuffer770/X slew 0.000000 arr -INF
    ...
    rebuffer530/A slew 0.000022 <- _145516_/L_HI slew 0.000000 arr -INF

The layout tool gives these nets no arrival and no edge, so its repairs leave them alone, while sign-off
reads 1.48 ns at the far reset pins. The routing stage now gives every constant input a tie cell of its
value, shared with at most seven other pins within 20 um, and removes the cells of the chains. On the cts
checkpoint of final-1 that moved 11,007 pins onto 5,109 tie cells and removed 2,695 buffers and inverters.
Global routing afterwards left 20 gcell edges over their adjusted capacity, all with free tracks, and
detailed routing ended without a marker.

The ECO stage then repaired hold to 0.08 ns on the extracted wires (1,704 hold buffers; the incremental
detailed route took 7 s and left no marker). Its trigger compared slacks in seconds with margins in
nanoseconds, so it fired on any slack under 20 ms; the margins are now in seconds.

=================================  ==========  ==========
figure (layout tool, extracted)    final-1     route-5
=================================  ==========  ==========
setup                              0.222 ns    0.287 ns
hold                               0.022 ns    0.110 ns
router markers                     0           0
=================================  ==========  ==========

Not checked on this scratch run: sign-off's electrical check, which is run on the rebuilt design (final-2).
