route-4: trunk nets routed first
================================

The trunk share of route-3 was 99.95% of the wire (99.60% of all trunk metal). The metal off the rule was
measured piece by piece on the routed DEF: apart from via landings, 2,253 pieces on Metal3 and 354 on Metal2
are shorter than 0.5 um, and 29 tapered pieces of 1.47 um sit on Metal4 where a trunk wire meets a buffer pin::

    clknet_6_2__f_clk_core  Metal4 TAPER 1.47 um at (960.375, 719.67)
    clknet_2_1_0_clk_core   Metal3       1.015 um at (607.44, 1604.82)

The pieces under the minimum-area length of their layer are the landings of the via stacks that take every
trunk net down to its Metal1 pins, and the trunk script counts them apart. To shorten the rest, the detailed
router was given the trunk nets to route first (a layout tool option), from the cts checkpoint of route-3.

============================  =========  =========
figure                        route-3    route-4
============================  =========  =========
trunk wire off the rule       74.3 um    71.8 um
share of the wire             99.95 %    99.95 %
share of all trunk metal      99.60 %    99.60 %
router markers                0          0
============================  =========  =========

The order made no real difference and was dropped. The tapers stay where the double spacing cannot be kept
beside a pin, and the share stays short of the 100% target.
