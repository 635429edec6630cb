place-3.0: placement on the four-lane outline
=============================================

The RTL at ``LANES`` = 4 (commit 8d11ed6) was synthesized and placed on the die that ``make outline`` drew from
that synthesis, 2,784.00 um by 1,855.98 um, with the flow's stages from the floorplan to detailed placement and
the placed report, at commit 4fdbc89. The outline was accepted on this run (settings of commit f9d8970). The
figures come from the run's stage logs and reports of 04:19 to 04:36 UTC on 2026-12-25.

Synthesis::

    [FLOW-040] 96921 cells, 12156 of them registers, area 2513964.8; the clock of 8.68 ns is met with 0.19 ns
    to spare, by an estimate of the layout

The outline::

    # cells 1390731 um2 as synthesized, 1567177 um2 at their scan twins' area; macros 1123234 um2
    # core 5758 sites by 485 rows, 2763.84 x 1833.30 um, utilization 53.10%; die 2784.00 x 1855.98 um, 5167048 um2

The die is 10.6% larger than release 2.0's 4,673,844 um2. The plan's estimate of about 5.1 mm2 assumed
1,530,000 um2 of cells at their scan twins' area, 2.4% less than the synthesis gives.

The placed report::

    placed slow corner: wns 0.096 ns, tns 0.00 ns, failing endpoints 0, hold -0.694 ns
    cells 123401, cell area 1817056 um2, macro area 1123234 um2, core 5066948 um2, utilization 58.0%
    lane 3 results to the accumulator: slack 2.675 ns
    trial global route: 0 crowded routing cells

The specification asks for placed setup at the slow corner within about 5% of the period (0.434 ns) before
routing. The placement meets setup outright, in the func mode with ideal clocks, scan flip-flops and clock gates
in place, OCV, the end-of-life derate and 0.26 ns uncertainty. The limits report lists no violator. Hold is
repaired after the tree, as on every earlier pass.

Lane results
------------

The results of lane 3, whose region is the north half of the north-west channel, cross the die to the
accumulator registers at the south-east corner. That path was read first. Its worst case runs from
``gen_lane[3].u_lane/sf[1]`` to ``u_accumulator.operand_dch[37]`` in 5.413 ns, with 2.675 ns to spare. The
placer spread the crossing over 22 cells, most of them repair buffers. The report now prints this path
(``placed_lane_result.rpt``) at every placement.

The worst path of the block is still inside the covariance update, from ``u_covariance.round_up[0]`` to
``u_covariance.magnitude[27]`` (+0.096 ns, +0.117 ns on release 2.0), where the derated period is set by the
unit's own arithmetic and not by the die.

Stages
------

=====================  =============================================================================
stage                  result
=====================  =============================================================================
floorplan              485 rows of 5,758 sites; cells 1,567,696 um2 (1,391,249 as synthesized), 53.1%
macros                 the nine SRAMs at the places of the specification's section Release 3.0
pins                   66 west, 51 east, 88 north, 20 south
scan                   12,156 flip-flops swapped for their scan twins
regions                lanes 0 to 3 with 4,168 to 4,200 cells, 257.8 um high each; covariance update
                       7,286 cells in 110,704 um2
global placement       final overflow 0.097, 6.09 m of half-perimeter wire
stitch                 chain 0 of 90 flip-flops on hclk, chains 1 to 7 of 1,723 to 1,726 on clk_core
detailed placement     206 spare clusters (2,678 cells, farthest row sample 123.4 um), 307 stack repeaters
                       on 149 nets, reset tree of 1,604 loads, largest displacement 588.5 um
=====================  =============================================================================

The first detailed placement stopped in the spare step. The step's row sample loop reused the name of the
stretch length for each blocked span, and on this die the top row meets ``u_cbuf[3]``'s halo, so the length
became a span and no row stretch qualified (commit f479e94). On the three-lane die the last row met no
blockage, and the step gave the same clusters as before.

Floorplan check
---------------

The floorplan check now also holds the lane regions against their buffers' pin edges, the buffers' order from
south to north and the sample writer's place. On this placement it passes every item (``0 failed``)::

    PASS  9 SRAMs for LANES = 4 (9)
    PASS  chip buffers for lanes [0, 1, 2, 3]
    PASS  chip buffers stacked south to north in lane order
    PASS  lane 3's region 257.8 um high against gen_lane[3].u_cbuf.u_macro's pin edge
    PASS  the sample writer's middle row lies within 150 um of the gap between the pairs (986.58 against 909.5 to 933.7 um)

On a copy of the placed DEF with ``u_cbuf[3]`` turned to face its pins up, it fails::

    FAIL  gen_lane[3].u_cbuf.u_macro faces its pins up (FS)
    FAIL  gen_lane[3].u_cbuf.u_macro has a 10 um halo on its three closed edges
    FAIL  gen_lane[3].u_cbuf.u_macro keeps its pin edge free
    FAIL  lane 3's region 257.8 um high against gen_lane[3].u_cbuf.u_macro's pin edge
    4 failed

The sample writer's cells spread along the west corridor from y 801 um to 1,527 um (10th to 90th percentile),
since its write data fans out to all four buffers, and its middle lies 53 um above the gap. The specification
places it between the pairs, and the check holds it to the 150 um window of the antenna pins.

Against release 2.0
-------------------

==========================================  ==============  ==============
figure                                      place-2.0       place-3.0
==========================================  ==============  ==============
lanes, SRAMs                                3, 8            4, 9
synthesized cells                           90,401          96,921
die                                         4,673,844 um2   5,167,048 um2
placed cells                                113,639         123,401
placed standard-cell area                   1,674,967 um2   1,817,056 um2
placed utilization                          57.8%           58.0%
setup, slow corner                          +0.117 ns       +0.096 ns
crowded routing cells at trial route        0               0
==========================================  ==============  ==============
