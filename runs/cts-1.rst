cts-1: first clock tree on the placed design
============================================

The tree was built on the placed checkpoint (``10_detail``) with the skew bound at 0.35 ns, followed by repair
at both corners.

Two faults showed. The chip buffers are written on the ungated core clock and read on their lane's gated clock,
so their capture registers are on another clock net than the SRAM. The script took the leaf of the capture
registers for the SRAM clock pin anyway, which would have clocked the buffer from the lane gate::

    cts: gen_lane\[0\].u_lane/capture\[0\]$_DFF_P_ captures gen_lane\[0\].u_cbuf.u_macro on another clock net
    cts: gen_lane\[0\].u_cbuf.u_macro clock pin moved from ... to clknet_leaf_10__001353_

The leaves were also full (eight loads), so five SRAMs found no room. The second fault was the spread of the
register arrivals, 2.03 to 2.81 ns at the slow corner, with the SRAM pins at 1.92 to 2.51 ns.

Fix: only SRAMs whose capture registers share their clock net get a branch buffer, and SRAM pins are no longer
moved. Each SRAM is brought to its capture registers with delay cells on its clock pin instead.

=========================  ===========
figure                     cts-1
=========================  ===========
setup after repair         0.509 ns
hold after repair          0.010 ns
register arrivals          2.03 to 2.81 ns
cell area                  3,179,448 um2
=========================  ===========

Not checked: routing, and the SRAM against its capture registers (the script had no measure yet).
