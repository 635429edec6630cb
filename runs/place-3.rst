place-3: placement of the frozen RTL
====================================

``make place report`` at commit c03a54a, three lanes, after every register was made to clear to zero and the
variable slice writes became case statements. Synthesis and layout repeat exactly at four threads::

    placed slow corner: wns 0.483 ns, tns 0.00 ns, failing endpoints 0, hold -0.705 ns
    cells 116203, cell area 1804248 um2, macro area 973132 um2, core 4855465 um2, utilization 57.2%
    trial global route: 0 crowded routing cells

The floorplan check passed (12,326 scan flops on eight chains, none on two, scan_en through a buffer tree),
``signoff run --early`` on the placed DEF passed lock, sdc, constrained and exceptions, and the equivalence
checker proved the placed netlist equal to the RTL register by register, with scan_en and scan_mode held low::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

The first attempt at this proof (equivalence-1) failed on registers that reset to one, and the second on a
read past the end of the output FIFO's store, which left the reference's data unknown.

=========================  ==========  ==========
figure                     place-2     place-3
=========================  ==========  ==========
setup WNS                  +0.512 ns   +0.483 ns
hold WNS (ideal clocks)    -0.697 ns   -0.705 ns
placed cells               117,304     116,203
placed utilization         57.0%       57.2%
equivalence                not run     proved
=========================  ==========  ==========

The hold misses are SRAM inputs, which the clock-tree stage repairs.
