fifo-1: first layout with the staged output FIFO
=================================================

RTL of commit e7b3a74: the output FIFO passes its words through a staging and a skid register, and
``sym_ready`` reaches only the output and skid registers. Synthesis 92,240 cells. On the old flow:

====================  ==========
stage                 setup
====================  ==========
cts                   +0.666 ns
global route          +0.271 ns
routed, extracted     +0.300 ns
after the ECO round   -0.078 ns (u_power_iter)
====================  ==========

The ``sym_ready`` paths no longer come near the worst. The ECO round still lost 0.38 ns of setup, and the
layout tool's own extracted view still showed 24 pins over the slew limit, all on nets that cross the
east SRAM stack (eco-2). Next: repeaters at the channel mouths.
