route-6: via stacks over the trunk pins
=======================================

The rebuild at 058673a (route-5's flow) leaves 20.0 um of trunk wire off the rule. Measured piece by piece
on the routed DEF, the pieces fall into three groups:

* 13.0 um of jogs of 0.84 to 1.8 um on Metal1 to Metal3 at 13 load pins (8 of ``sg13g2_buf_2``, 5 of
  ``sg13g2_buf_8``). At each of them a signal runs on the one Metal2 track over the pin, or the Metal4
  track above it is blocked within the double spacing, so the router puts its via stack one or two tracks
  beside the pin.
* 6.6 um of Metal4 drawn at the default width (TAPER) where the trunk leaves along a narrow pin: the outputs
  of 9 ``sg13g2_buf_2`` drivers (4.4 um), the CLK pins of 5 unit clock gates (1.9 um) and the two clock
  ports (0.3 um), and one step of 0.02 um at a Metal4 to Metal5 joint. No other kind of pin has a taper,
  although trunk Metal4 crosses them at full width.
* 0.4 um of Metal5 TAPER at four wire ends beside the grid's Metal5 fill at the rail stacks.

Some of the pieces, with the wire of other nets next to them::

    clknet_6_25__f__001062_  Metal1  0.84 um  (1847.52, 1120.98)  pin A of clkbuf_leaf_172__001062_,
                             its Metal2 track taken by net9564 from y 1114.68 to 1121.82
    clknet_6_59__f__001062_  Metal2  0.84 um  Metal3 0.96 um  (2315.04, 863.10)  pin A of clkbuf_leaf_397__001062_
    clknet_3_8_0__001062_    Metal1  0.84 um  (2417.88, 1536.78)  stack two tracks west of pin A of clkbuf_6_50__f__001062_
    clknet_3_4__f__001063_   Metal4 TAPER 1.68 um  (952.80, 465.57)  along pin X of clkbuf_3_4__f__001063_ (sg13g2_buf_2)

The routing stage now writes a stack of vias from Metal1 to Metal5 into the wire of every trunk net before
detailed routing, one per pin, at the crossing of a Metal2 and a Metal3 track nearest the middle of the pin
shape that holds the Via1 pad. A stack stops below a layer where the grid's shapes or another trunk stack
lie within that layer's spacing (twice it on Metal4 and Metal5). On the cts checkpoint 2,352 of the 2,360
trunk pins got a stack, all of them up to Metal5. In the final DEF, 1,626 trunk pins have a straight stack
to Metal5 and 723 one to Metal4, where the router took the top via away and left on Metal4. In route-5 the
counts were 1,009 and 852, and at the other 497 pins the stack broke off below Metal4 into a jog.

All 13.0 um of jogs are gone, and the via landings of the trunk fall from 246.6 um to 1.7 um. The router
moved a few stacks, though, and the tapers stay: at the clock gates and the ``sg13g2_buf_2`` outputs it
still runs Metal4 along the pin, and at ``hclk`` the trunk now leaves the port west along the die's top
edge on 11.0 um of default-width Metal5 before it turns south on Metal4. The layout tool's summary line
shows the same shift::

    route-5  [WARNING DRT-9919] 0.5 um of wire of 5 nets could not keep their non-default rule away from pins and are written as taper.
    route-6  [WARNING DRT-9919] 11.8 um of wire of 8 nets could not keep their non-default rule away from pins and are written as taper.

====================================  ==============  ==============
figure (final DEF)                    route-5         route-6
====================================  ==============  ==============
trunk wire off the rule               20.0 um         16.6 um
  Metal1                              2.5 um          0
  Metal2                              6.1 um          0
  Metal3                              4.3 um          0
  Metal4 (taper)                      6.6 um          4.9 um
  Metal5 (taper)                      0.4 um          11.7 um
via landings                          246.6 um        1.7 um
share of the wire                     99.98 %         99.99 %
share of all trunk metal              99.78 %         99.98 %
router markers (route, ECO, touch-up) 0, 0, 0         0, 0, 0
antenna violations (net, pin)         0, 0            0, 0
func slow setup, hold                 0.373, 0.374 ns 0.394, 0.369 ns
func fast setup, hold                 3.705, 0.092 ns 3.700, 0.089 ns
scan_shift slow setup, hold           2.626, 0.374 ns 2.646, 0.369 ns
scan_shift fast setup, hold           6.331, 0.092 ns 6.337, 0.089 ns
core skew slow, fast                  0.277, 0.174 ns 0.287, 0.184 ns
====================================  ==============  ==============

The 16.6 um left are the hclk edge run (11.1 um), Metal4 along the CLK pins of five clock gates (2.5 um)
and along eight ``sg13g2_buf_2`` outputs (2.1 um), six wire ends beside the grid's Metal5 fill (0.7 um),
the ``clk_core`` port (0.2 um) and one step of 0.02 um at a Metal4 to Metal5 joint. The stacks are kept,
and the share stays short of the 100% target. The SRAM balance and the port registers stay within their
limits in the skew report at both corners. Sign-off's slack, electrical and routing groups on this final
DEF (``--only slack,electrical,routing``)::

    PASS  electrical   19 of 19 items passed, 452 s
    PASS  slack        39 of 39 items passed, 453 s
    PASS  routing      6 of 6 items passed, 491 s
    figures: wire_length_um=7.626e+06 period_ns=8.68 setup_slack_ns=0.093216 hold_slack_ns=0.092035

Sign-off's setup slack is 0.093 ns against 0.101 ns in the record of signoff-7, and hold 0.092 ns against
0.096 ns. Not run on this layout: the other sign-off groups (DRC, LVS, antennas, IR drop, power and the
rest), the idle power ratio, and the reset and scan-shift simulations of the final netlist.
