trunk-1: off-rule trunk wire on the closing candidate
=====================================================

On the rebuilt candidate layout the clock trunk check reads 99.86% of the wire on Metal4 and Metal5 at double
width, with 181.3 um elsewhere: 38.8 um on Metal1 to Metal3 (7.2, 13.0 and 18.6 um) and 142.5 um of
default-width Metal4 and Metal5. Each of the 71 pieces the check counts was traced on the final DEF with the
check's own rules: which net it belongs to, its layer and ends, and every pin, obstacle, grid shape and other wire
within 0.6 um of it, taken at the double width it would have had. All 181.3 um falls into nine groups on 53 nets,
and no piece is left over.

The biggest group is not a taper. The ECO stage's clock balance put 12 ``sg13g2_buf_4`` on the capture registers
of ``gen_lane[1].u_cbuf.u_macro``. At six of them the buffer took every load of its leaf net, so that net now
drives only the buffer's A pin. The check counts a net as above the leaf level when all of its loads are tree
cells, so these six nets are counted as trunk. They were leaf nets when the tree was built, though, so they have
no trunk rule, and the router ran them on Metal1 to Metal5 at the default width. Every piece of them counts:
111.1 um, 61% of the figure. The other six balance buffers share their leaf net with registers, and the check
leaves those nets out.

Both clock ports now leave their via stack on default-width Metal5 along the die edge, 0.84 um inside it. From
``clk_core`` the wire runs 40.3 um east to the root buffer's column, and from ``hclk`` 16.3 um west. Each run is a
single straight segment from the port's stack to the first turn, and the router writes all of it as TAPER. No
other Metal5 lies within 0.6 um of either run, so it is the pin, not a neighbour, that keeps them at the default
width. The 56.8 um of these two runs account for the router's warning of 57.0 um on five nets. The log names no
nets, so the remaining 0.2 um and three nets were not tied to pieces.

The rest is 13.4 um of short pieces at pins and obstacles: Metal4 stubs where the wire meets the stack inside
the output pin of a ``sg13g2_buf_2`` or the CLK pin of a clock gate, one clock gate whose pin holds no stack, one
Metal1 strap between abutting pins, two wire ends beside the grid's Metal5 fill and one step at a joint above an
SRAM power pin. None of the stubs at the buffer or clock-gate pins has other metal within the double spacing
(0.42 um). The router's count of tapered wire on rule-carrying nets (77 um) matches the DEF: 70.2 um counted here
as wire and 7.0 um in pieces the check sets apart as via landings.

========================================  ========  ====  =====================================================
group                                     length    nets  example location and neighbour
========================================  ========  ====  =====================================================
leaf nets feeding one balance buffer      111.1 um  6     ``clknet_leaf_5__001065_``: Metal5 at y 987.84 from
                                                          x 427.68 to 456.00 (28.3 um), from X of
                                                          ``clkbuf_leaf_5__001065_`` to A of its capture-delay
                                                          buffer; no rule; Metal1 6.2, Metal2 13.0, Metal3
                                                          17.3, Metal4 32.8, Metal5 41.8 um
clk_core port run, south edge             40.4 um   1     Metal5 at y 0.84 from the port's stack at x 1378.08
                                                          east to x 1418.40 (40.32 um), plus 0.08 um of
                                                          Metal4 at the turn north to A of ``clkbuf_0_clk_core``
                                                          at (1418.40, 13.02); nothing else on Metal5 nearby
hclk port run, north edge                 16.4 um   1     Metal5 at y 1821.12 from the port's stack at
                                                          x 1976.16 west to x 1959.84 (16.32 um), over the
                                                          Metal2 ports ``haddr[9]`` to ``haddr[7]``, plus
                                                          0.08 um of Metal4 at the turn south to A of
                                                          ``clkbuf_0_hclk`` at (1959.84, 1797.18)
sg13g2_buf_2 outputs, Metal4 taper        8.8 um    37    39 stubs of 0.21 um and one of 0.63 um on the stack
                                                          in pin X; ``clknet_6_22__f__001064_`` (1851.15 to
                                                          1851.36, 319.62) at ``clkbuf_6_22__f__001064_``
clock-gate CLK pins, Metal4 taper         2.1 um    4     three stubs of 0.63 um and one of 0.21 um;
                                                          ``clknet_leaf_6_clk_core`` (618.72, 814.38 to
                                                          815.01) at CLK of ``gen_lane[1].u_cg.u_cell``
clock-gate CLK pin without stack, Metal3  1.3 um    1     ``clknet_leaf_0_clk_core`` (1765.56 to 1766.88,
                                                          1144.08) at CLK of ``u_cg_pi.u_cell``: the pin,
                                                          0.31 by 0.44 um, holds no Via1 pad at a crossing of
                                                          tracks; off-track Via1, 0.52 um Metal2, then Metal3
                                                          west to Via3, between ``net28132`` (y 1143.24) and
                                                          ``net24243`` (y 1144.92)
Metal1 strap between abutting pins        1.0 um    1     ``clknet_9_9__f_clk_core`` (34.56 to 35.52,
                                                          1101.66), from X of ``clkbuf_9_9__f_clk_core``
                                                          (``sg13g2_buf_4``, no via in the pin) to A of
                                                          ``clkbuf_leaf_81_clk_core`` in the abutting cell
wire ends beside the grid's Metal5 fill   0.2 um    2     ``clknet_6_34__f__001064_`` 0.11 um at (2337.12,
                                                          1051.68), 0.33 um from the 0.62 um VDD fill;
                                                          ``clknet_4_8_0__001062_`` alike at (1429.92, 1716.96)
Metal4 to Metal5 joint                    0.02 um   1     ``clknet_6_37__f__001064_`` at (2700.00, 826.98),
                                                          0.40 um above the Metal4 VDD! pin of ``u_cov.u_macro``
total                                     181.3 um  53    71 pieces (``clknet_leaf_6_clk_core`` in two groups)
========================================  ========  ====  =====================================================

Compared with the route-6 record (via stacks over the trunk pins), the same kinds of taper come back, with other
sizes. Route-6 had 16.6 um: the ``hclk`` edge run (11.1 um, 16.4 um here), Metal4 at five clock-gate CLK pins
(2.5 um, here 2.1 um at four), at eight ``sg13g2_buf_2`` outputs (2.1 um, here 8.8 um at 37), six ends beside the
grid's Metal5 fill (0.7 um, here 0.2 um at two), the ``clk_core`` port (0.2 um) and the 0.02 um joint. The
``buf_2`` group grew with the tree: 74 trunk nets with the rule are now driven by ``sg13g2_buf_2``, against the
fifteen that route-7 counted on route-6's layout, and 37 of them have the stub. Three groups are new: the
``clk_core`` run along the south edge (40.4 um where route-6 had 0.2 um, after the port moved), the six leaf nets
behind balance buffers (111.1 um, none among route-6's groups), and the two pieces below Metal4 at pins without a
stack (2.3 um, none in route-6).

The routing stage's via-stack step ran on this layout. It ran once, before detailed routing in the routing stage.
The ECO and touch-up stages have no such step, and their logs have no line for it. It placed 2,378 stacks on 2,386
trunk pins, all of them up to Metal5. In the final DEF, after three rounds of detailed routing, 1,588 trunk cell
pins have a straight stack to Metal5 inside the pin's Metal1 shape, 771 one to Metal4, 3 to Metal3 and 16 to
Metal2, and 6 have no Via1 in the pin. Both ports carry a stack. The ``clk_core`` one sits on the Metal3 track
nearest the middle of the pin, where the step puts it, and the ``hclk`` one sits one track lower, reached by
0.42 um of Metal2 inside the pin. By the step's own placing rule, ``u_cg_pi.u_cell`` CLK cannot take a stack,
so it is likely one of the eight pins left without one.

Evidence (final DEF, logs, check)::

    clk_core   NEW Metal5 TAPER ( 1378080 840 ) ( 1418400 * )
    hclk       NEW Metal5 TAPER ( 1959840 1821120 ) ( 1976160 * )
    - clknet_leaf_5__001065_ ( clkbuf_leaf_5__001065_ X ) ( gen_lane_1__u_cbuf_u_macro_capture_delay_539907 A ) + USE CLOCK
               NEW Metal5 ( 427680 987840 ) ( 456000 * )
    clknet_6_22__f__001064_  NEW Metal4 TAPER ( 1851150 319620 ) ( 1851360 * )
    clock balance: gen_lane[1].u_cbuf.u_macro clock 2.357 ns, captures 2.164 to 2.206 ns: 12 buffers on the captures
    route: via stacks on 2378 of 2386 trunk pins, 2378 of them up to Metal5
    [WARNING DRT-9919] 57.0 um of wire of 5 nets could not keep their non-default rule away from pins and are written as taper.
    [INFO DRT-9922] 77 um of the wire of nets with a non-default rule are written as TAPER.
    clock trunk: 99.86 % of the wire on Metal4 and Metal5 at double width (181.3 um elsewhere), limit 100 %

Not measured: why the router tapers a whole straight segment from a port's stack but only the last 0.21 to
0.63 um at a buffer or clock-gate pin. The layout and the logs show the outcome, not the rule. Also not measured:
which eight pins the via-stack step skipped (it logs only the count, and no checkpoint from before detailed
routing was read) and which three nets make up the last 0.2 um of the router's warning. Route-6's per-pin
figures were compared from its record, not measured again. Nothing was rerouted or rechecked with changes, and
timing, skew, sign-off and the ECO's own reports were not read for this record.
