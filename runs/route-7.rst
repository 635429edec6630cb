route-7: sg13g2_buf_4 for the trunk drivers
===========================================

After route-6 the router draws trunk Metal4 at the default width (TAPER) along two kinds of pin only: the
output of ``sg13g2_buf_2``, whose Metal1 is a bar 0.26 um wide and 1.73 um tall, and the CLK pin of the
clock gates. Measured over all trunk pins of route-5 and route-6, Metal4 crosses the pins of every other
kind at full width, the twelve ``sg13g2_buf_4`` outputs included. Trunk Metal4 within 0.3 um of the pin's
bounding box::

    route-5  sg13g2_buf_2 X  full 4.3 um   taper 4.4 um
    route-5  sg13g2_buf_4 X  full 11.4 um  taper 0
    route-6  sg13g2_buf_2 X  full 9.9 um   taper 2.1 um
    route-6  sg13g2_buf_4 X  full 8.7 um   taper 0
    route-6  clknet_2_4__f__001064_  Metal4 TAPER 0.21 um at (2511.15, 920.22), pin X of clkbuf_2_4__f__001064_

Fifteen trunk nets are driven by ``sg13g2_buf_2``. The clock gates have no other size, so they were left.
The routing stage gave these fifteen drivers ``sg13g2_buf_4`` before global routing, and legalized them, on
the cts checkpoint with route-6's via stacks. The stacks were also kept off the two clock ports, because the
``hclk`` taper of route-6 started there.

The drivers lost every taper (2.1 um in route-6, none here). The rest of the route moved with them, though:
the ``hclk`` taper of 11.1 um is still there without a stack at the port, so the port stack was not its cause,
and a new one appeared at ``clkbuf_3_8__f__001063_`` (``sg13g2_buf_8``), where the stack sits on one of the
0.26 um bars of the output pin. Route-6 ran full-width Metal4 from the same stack::

    route-6  clknet_3_8__f__001063_  Metal4       (2184.96, 470.40) to (2184.96, 475.02)
    route-7  clknet_3_8__f__001063_  Metal4 TAPER (2184.96, 470.82) to (2184.96, 475.02)  4.62 um with the joint
             clknet_3_8__f__001063_  Metal5 TAPER (2184.96, 475.44) to (2190.72, 475.44)  5.76 um
    [WARNING DRT-9919] 17.4 um of wire of 8 nets could not keep their non-default rule away from pins and are written as taper.

====================================  ==============  ==============
figure (final DEF)                    route-6         route-7
====================================  ==============  ==============
trunk wire off the rule               16.6 um         25.0 um
  Metal1 to Metal3                    0               0
  Metal4 (taper)                      4.9 um          7.7 um
  Metal5 (taper)                      11.7 um         17.3 um
  at sg13g2_buf_2 outputs             2.1 um          0
  at sg13g2_buf_8 outputs             0               10.4 um
  at clock gate CLK pins              2.5 um          2.7 um
share of the wire                     99.99 %         99.98 %
router markers (route, ECO, touch-up) 0, 0, 0         0, 0, 0
antenna violations (net, pin)         0, 0            0, 0
layout tool setup, hold (extracted)   0.309, 0.123 ns 0.453, 0.124 ns
====================================  ==============  ==============

The change attacks its cause, but the run ends 8.4 um worse than route-6, so it is not kept and route.tcl
stays at route-6. Which pins the router tapers along is not fixed by the pin alone: the same stack on the same
pin was clean in one run and tapered in the next. Not checked on this run: the timing report and the skew
report of the project's own checks, and sign-off, because the change was dropped on its trunk figure.
