trunk-3: clock pins on the trunk layer and a stack on every trunk pin
=====================================================================

Release 1.0 left 71.7 um of clock wire above the leaf level off the trunk rule (trunk-1, trunk-2), most of it
where ``clk_core`` and ``hclk`` left their Metal2 pins along the die edge on default-width Metal5. The fix went
to the cause in the flow, and the project's trunk check was not changed except that it can now list the pieces
it counts (``--pieces``), which ``scripts/trunk_pieces.py`` groups by the pin or port they lie at.

The changes, all in commit fe3f0a5:

* Both clock pins are on Metal4, the vertical trunk layer, 0.4 um wide (the rule's width) and 2 um deep.
  ``hclk`` keeps the position that the pin placer gives it.
* Each root buffer is placed in the row along its pin's edge with the input track that its via stack takes
  straight over the pin, and is held there (FIRM) through every later legalization.
* The via stacks live in ``flow/trunk_stacks.tcl``. Pins too narrow for a pad at a crossing of tracks (the
  seven clock gates' CLK) now take a stack on a horizontal track, off the vertical ones, and every pin left
  without a stack is named in the log. The port run from each pin to its root buffer's stack is drawn at the
  trunk width before detailed routing.
* In the ECO round, nets that join the trunk after the clock balance lose their leaf wiring, get stacks and are
  routed again on Metal4 and Metal5. A balance buffer that takes every load of its net is placed beside the
  net's driver, so that the trunk net it leaves is a few microns long.

Each step was built to GDS from the previous checkpoint in this folder and measured with the trunk check on
the final DEF:

=====  ====================================================================  ============
step   change                                                                off the rule
=====  ====================================================================  ============
base   release 1.0's flow (same figures as trunk-2)                          71.7 um
t1     Metal4 clock pins and root buffers over them                          746.2 um
t2     port runs drawn at the trunk width; routing layers set in the ECO     744.3 um
t3     ECO: new trunk nets rerouted, balance buffer beside its driver;
       off-track stacks on clock gates                                       10.9 um
t5     stacks in the ECO round for the nets that join the trunk there        5.4 um
t6     trunk nets driven by ``sg13g2_buf_4`` instead of ``sg13g2_buf_2``       5.4 um
=====  ====================================================================  ============

At t1 the port runs were gone, but the ECO round's clock balance had put a delay buffer on the clock pins of
two lane SRAMs, which turned their leaf nets into trunk nets 350 um long ending among the SRAM pins. Their old
leaf wiring was kept and the router wrote all 738.8 um of it as taper (DRT-9919). t6 was not kept: the share
did not move (the tapers went to other ``sg13g2_buf_2`` outputs and to wire ends), and the port registers'
spread at slow rose to 0.246 ns against the 0.2 ns limit.

By group, on release 1.0's final layout and on t5's (``scripts/trunk_pieces.py``):

==============================  ========  ===============  ===============
group                           layer     release 1.0      t5
==============================  ========  ===============  ===============
clock port runs                 Metal5    56.64 um (2)     0
clock port runs                 Metal4    0.16 um (2)      0
``sg13g2_buf_2`` X              Metal4    10.29 um (44)    3.36 um (16)
clock-gate CLK                  Metal4    2.10 um (4)      1.47 um (3)
clock-gate CLK                  Metal3    1.32 um (1)      0
``sg13g2_buf_4`` X strap        Metal1    0.96 um (1)      0
wire ends away from pins        Metal5    0.22 um (2)      0.55 um (5)
joints away from pins           Metal4    0.02 um (1)      0.04 um (2)
total                                     71.71 um (57)    5.42 um (26)
==============================  ========  ===============  ===============

The check reads 100.00 % to two places on t5, with 5.4 um of 127,113 um elsewhere, and still fails, because it
allows none. Every piece left is a taper that the router writes where it leaves a cell pin: 0.21 um on Metal4 at
``sg13g2_buf_2`` outputs, whose stack the router replaces with its own access to the 0.26 um bar of the pin,
0.21 to 0.63 um at three clock-gate CLK pins, where it also takes the off-track stack apart, and 0.11 um at the
end of Metal5 wires beside the grid's fill. The router's log gives these as 0.6 um of wire that "could not keep
their non-default rule away from pins". No setting of the router that keeps the rule at pins was found.

Timing and skew of t5 (the project's checks on the final DEF)::

    timing func slow: setup 0.331 ns, tns 0.000 ns, hold 0.355 ns, hold tns 0.000 ns
    timing func fast: setup 3.664 ns, tns 0.000 ns, hold 0.107 ns, hold tns 0.000 ns
    timing scan_shift slow: setup 1.799 ns, tns 0.000 ns, hold 0.355 ns, hold tns 0.000 ns
    core skew 0.295 ns over 12254 sinks (slow), 0.167 ns (fast), limit 0.6
    port registers: 166 within 0.068 ns of their mean 1.993 ns (slow), 0.045 ns (fast), limit 0.2

The skew check had stopped on t1 because repair had put an inverter pair ahead of ``sym_ready``'s first gate,
beyond the six levels it searched; buffers and inverters now count as no level there and in the ECO's balance
(commit 8ab5d84), which finds 166 port registers instead of 115.

Not run on these steps: the whole sign-off and the router's DRC beyond its own marker count (0 at every stage).
The release run makes both on the integrated layout.

On the integrated layout of release 1.1 (commit 946f8cf, with the reset trees of reset-1 and the covariance
region of paths-3), the same flow leaves 13.7 um off the rule, 99.99 %: 11.97 um in 53 stubs at
``sg13g2_buf_2`` outputs, 1.47 um at three clock-gate CLK pins and 0.24 um at wire ends and one joint. The
port runs stay at the trunk width. The ``sg13g2_buf_2`` stubs vary from layout to layout as route-7 found,
between 16 and 53 here with the same flow, so the figure is not a property of the flow alone.
