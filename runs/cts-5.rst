cts-5: lane regions removed before the tree
===========================================

With the regions gone the leaves sit with their registers. At the slow corner on placed wires every core sink,
SRAM pins included, arrives within 1.816 to 2.031 ns, and every SRAM is within 0.04 ns of its capture
registers::

    cts: u_cov.u_macro clock 1.898 ns, now 2.034 ns after 1 delay cells, captures 2.006 to 2.023 ns
    cts: gen_lane\[2\].u_cbuf.u_macro clock 1.803 ns, now 1.932 ns after 1 delay cells, captures 1.929 to 1.958 ns

The stage report has no slew, capacitance or fanout violation. This checkpoint went on to routing.

=========================  ==========  ==========
figure                     cts-4       cts-5
=========================  ==========  ==========
setup after repair         0.102 ns    0.732 ns
hold after repair          -0.050 ns   0.051 ns
core sinks (slow, placed)  --          1.82 to 2.03 ns
limit violations           398         0
cell area                  3,243,350   3,205,855 um2
=========================  ==========  ==========

Not checked here: the routed skew, which the skew script measures on the final design.
