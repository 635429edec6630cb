route-2: lower adjustments, first routed design
===============================================

With 0.3, 0.2 and 0.1 the first global route fitted with room to spare, and every trunk net kept its rule::

    [INFO GRT-9010] 59 gcell edges exceed the adjusted capacity by 61 tracks; all have free tracks.
    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing took 106 s on four threads and ended without a marker. The first extraction used the kit's
corner rules for the other extractor (``ihp-sg13g2.max.magic.rules``) and read -8.8 ns of setup slack. A net
compared under both rule files showed why::

    flow rules (IHP_rcx_patterns.rules)   u_ahb.addr_q[9] wire capacitance 0.0382 pF
    kit max rules (magic)                  u_ahb.addr_q[9] wire capacitance 0.1256 pF

The kit files read wire capacitance 3.3 times the flow's on this technology LEF, far beyond the 11% between
sign-off's corners, so extraction now takes the flow's rules (``RCX_RULES``) at both corners.

=====================  ============  ============
figure                 route-1       route-2
=====================  ============  ============
global route setup     -2.942 ns     0.028 ns
after route repair     --            0.393 ns
extracted setup        --            0.463 ns
extracted hold         --            0.027 ns
router markers         --            0
cell area              3,243,350     3,224,478 um2
=====================  ============  ============

Left open: the trunk wire share was 99.60% of all trunk metal (99.95% of the wire once via landings are set
apart), see final-1. Extraction with the flow's rules at both corners misses the RC spread that sign-off
applies between corners.
