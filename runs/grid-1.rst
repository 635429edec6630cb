grid-1: Metal5 straps over the rows
===================================

The first grid had Metal1 rails, Metal5 straps across the whole core at a 75.6 um pitch, TopMetal1 straps up,
and Metal5 straps over each SRAM. The grid generator could not connect the rails beside each Metal5 strap::

    [WARNING PDN-0178] Remaining channel (834.7200, 22.4600) - (2106.7200, 38.0200) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

Each band was 15.6 um high, centred on a Metal5 strap: the rails there found no room for their via stacks to
TopMetal1. Joining Metal1 to Metal5 directly did not help, nor did straps laid over rails of their own net (both
nets failed then). Without Metal5 straps over the rows the grid closed, and both nets passed the connectivity
check::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Fix: the rails rise straight to the TopMetal1 straps, and Metal5 straps lie only over the SRAMs, where they cross
the macros' Metal4 supply pins. This also leaves Metal5 over the rows to the lane feeds. Rows are cut 1 um short
of each macro, because rails that touched a macro edge shorted to its Metal1 obstruction (PDN-0252).

Not checked: static IR drop, which needs the routed layout.
