closure-1: release 2.0's first-pass failures fixed at their causes
===================================================================

The first full pass on the new die (first-2.0) failed the sign-off's electrical check on one transition and two
port buffers, and the project's own spare-cell check at the west edge::

    FAIL  electrical   16 of 19 items passed, 496 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew36834/A 0.51 ns (at most 0.5)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: haddr[7], haddr[9]
    spares: farthest row site from a sg13g2_mux2_1: 195.2 um at (10.3, 916.6), limit 140

Each fix went into the flow and was judged on a whole layout built from the floorplan or from the stage that
changed, with ``signoff run --only`` in a folder of its own and the project's checks on the routed database.
The RTL, constraints and outline did not change.

Port buffers. The buffers that placement puts at every port were kept through placement, and the repair after
the clock tree removed two of them (6,967 buffers removed in that repair), on AHB address inputs with most of
their 20 ns to spare. Placement now keeps every port net that ends on its buffer alone from change, after its
electrical repair, so that a buffer can be resized but not removed. A first version did this before the repair
and left the long port nets of the scan chains, whose end buffers stand beside their first and last flip-flops,
without the buffering that the repair gives them; the touch-up then stopped on ``scan_in[0]``. The floorplan
check now counts a buffer, delay cell or inverter at every switching port, and ``make check-routed`` runs it on
the routed database among the own checks. On first-2.0's final layout it fails as the sign-off did::

    FAIL  222 switching ports meet only buffers, delay cells or inverters (0 constant, 1 open ['htrans[0]'],
          2 held or before the tree ['scan_en', 'scan_mode']); 2 meet logic ['haddr[7]', 'haddr[9]']

Spare cells. The lattice point beside ``u_cbuf[1]`` fell in the 30 um corridor between the SRAM and the west
edge, which the antenna port registers fill, and legalization moved that cluster's cells 60 to 140 um up the
corridor. Clusters now stand only on free row stretches of at least 100 um (``SPARE_SPAN``); a point on a shorter
stretch moves to the nearest long one, here the row below the SRAM's halo.

Transitions. The spread between the touch-up's reading and the sign-off's was measured in extract-2: the flow's
extraction and the sign-off's are the same, and what moves a net is the touch-up's own routing after it has
judged it, up to 1.183 times. The target of 0.4 ns holds with that spread only for nets whose driver reaches it
by sizing; ``load_slew36247`` was at ``sg13g2_buf_16`` and still over it. The touch-up now gives such a driver's
slow loads a repeater halfway, and runs twice, the second pass on the extraction of the first pass's result, and
it stops with an error if a driver is still over the target (specification, section Release 2.0, Transition
target of the touch-up). The own timing report now also gives the worst data and clock transitions against
the constraints' 0.5 ns and 0.25 ns, because the sign-off holds clock pins to 0.5 ns; on first-2.0 it fails with
data 0.5100 ns and clock 0.2595 ns.

Clock trunk. The taper fix of trunk-4 runs after the second pass's routing.

Steps, each a whole layout (slow corner, func, sign-off figures unless named own):

=====  ========================================  =============  ==========  ============  =============
step   change                                    worst data     port        spares,       trunk off
                                                 transition     buffers     farthest      the rule
=====  ========================================  =============  ==========  ============  =============
base   first-2.0                                 0.5100 ns      2 missing   195.2 um      31.8 um
c1     port nets kept, clusters on long rows     0.4946 ns      all         135.1 um      11.6 um
c2     touch-up repeaters, one pass              0.6612 ns      all
c3     second touch-up pass                      0.4003 ns      all
c4     trunk tapers widened after the last pass  0.3976 ns      all
c5     late spare flip-flop near port registers
       moved up its clock branch                 0.4074 ns      all         135.1 um      1.3 um
c6     its leaf buffer moved beside it instead   (so-6: clocks only)
=====  ========================================  =============  ==========  ============  =============

At c1 five ``sg13g2_buf_16`` drivers were still over 0.4 ns in the touch-up's own reading, and the sign-off's
0.4946 ns lay 5 ps from the limit. At c2 the repeaters' nets were routed through the crowded strip east of the
chip buffers (up to 1,423 um of wire for 106 um between the pins) and read 0.66 ns, which the one pass never
saw::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst touchup_repeater_239276/A 0.6612 ns (at most 0.5),
         load_slew36916/A 0.6462 ns (at most 0.5)

At c3 the second pass found three drivers over the target and cleared them with one resize and two repeaters.
At c4 the second pass found two, and the taper fix widened 51 segments (11.60 um) on 42 trunk nets and put
back five nets whose new wire broke a rule or came inside the rule's spacing. c4 passed the sign-off's
antenna, electrical, slack, clocks, routing and DRC checks (run so-4): setup +0.392 ns, hold +0.130 ns, clock
skew 0.392 ns, port skew 0.122 ns, clock slew 119.8 ps, 0 DRC and router violations. Its own checks and the whole
sign-off ran on the release build of the same commit (release-2.0).

The sign-off record was taken again on c4 (``--only size,placement,routing,power,slack,exceptions,
constrained,record --record``), because the fixes moved the main figures a little: cell area 1,734,830 to
1,731,450 um2, setup +0.399 to +0.392 ns, hold +0.116 to +0.130 ns, power 115.4 to 115.1 mW and wire 6.82 to
6.80 m. It was taken on the development build of c4; the release build of c5 is judged against it by the
sign-off's record check (release-2.0).

Spare clock. The first ``make signoff`` of c4 from a clean clone (commit c323731) failed one own check::

    spare flip-flops near port registers: 9 within 0.228 ns of the port registers' mean 1.971 ns, limit 0.2
    FAIL: 1 clock skew limits missed at slow

``spare_106_sdfrbp_1_0``, 130 um from a combiner register that feeds the ``sym_`` outputs, hung alone on an
ungated ``sg13g2_buf_2`` leaf at 2.199 ns, and every leaf near it is gated and drives eight pins. A spare taken
into use there would join the port registers, so it is held to their bar (specification, section Spare cells).
The clock balance of the ECO and touch-up rounds now moves such a late spare to an ungated port-register leaf
with room, or to any ungated leaf near the mean, or, failing both, up to its leaf buffer's input net with the
buffer taken out; an early one gets a delay buffer. Growing the leaf buffer from ``sg13g2_buf_2`` to ``buf_16``
was tried first and left the spare at 0.212 ns. At c5 the spare moved up to ``clknet_5_25__f_clk_core``, and
the nine spares near port registers lie within 0.063 ns of the mean at slow and 0.075 ns at fast. That make
signoff was stopped by hand in its reports. The release build of c5 (candidate-1) then failed the sign-off's
clock slew at that spare, 161.9 ps against 150 ps at the typical corner, at the end of the trunk net. At c6 the
spare keeps its own leaf buffer, which moves 121 um beside it and grows to ``sg13g2_buf_8`` in the touch-up
passes: the sign-off's clocks check passes on the development build (run so-6: clock pin slew 125.8 ps, skew
0.394 ns, port skew 0.122 ns), and the nine spares near port registers lie within 0.188 ns of the mean at slow
and 0.159 ns at fast, 12 ps inside the bar. The whole sign-off of c6 has not run.

The c4 layout of the development build and of that clean clone differ from the touch-up's second pass on:
both passes before it gave the same DEF, and the second pass read two drivers over the target in one and three
in the other. The cause was not found. The sign-off record and every release figure come from the clean build
of the release commit.

Not run on c1 to c3: the whole sign-off and the own checks other than those above.
