run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
cts-1,11_cts,0.509,0.000,0.010,,,3179448,tree skew bound 0.35 ns; flops 2.03 to 2.81 ns; an SRAM clock moved onto a gated leaf
cts-2,11_cts,0.151,0.000,0.012,,,3181254,tree skew bound 0.15 ns and SRAM delay cells; repair moved a writer register 830 um
cts-3,11_cts,0.402,0.000,0.050,,,3231057,repair without cell moves; sinks 2.10 to 2.54 ns; clock pin slew up to 0.35 ns
cts-4,11_cts,0.102,0.000,-0.050,,,3243350,trunk layers before the tree; 309 register clock pins over 0.25 ns
cts-5,11_cts,0.732,0.000,0.051,,,3205855,lane regions dropped before the tree; sinks 1.82 to 2.03 ns; no limit violations
route-1,12_route (global),-2.942,-32.351,-0.220,22164 tracks on 10239 gcell edges,,3243350,global route adjustments 0.65/0.5/0.15; 181 trunk nets lost their rule; stopped
route-2,12_route,0.463,0.000,0.027,61 tracks on 59 gcell edges (free tracks left),0,3224478,adjustments 0.3/0.2/0.1; extracted with the flow's rules
route-3,13_eco,0.221,0.000,0.025,76 tracks on 74 gcell edges (free tracks left),0,3230105,nets renamed apart from instances; SRAM pins 0.08 ns ahead; no ECO needed
route-4,12_route,,,,,0,,trunk nets routed first: off-rule trunk wire 74.3 to 71.8 um; option dropped
lanes-1,1_synth,,,,,,2456653,cells 99370 / 106979 / 114445 at 3 / 4 / 5 lanes; area with SRAMs at three
place-1a,10_detail,-0.085,-0.16,-0.720,7636 crowded gcells (trial),,3199891,four lanes; capture registers 650 um from their SRAM pins
place-1b,10_detail,-0.626,-2.91,-0.712,6928 crowded gcells (trial),,3203496,capture registers at the pins; lane logic outside the regions
place-1c,10_detail,-0.049,-0.05,-0.711,7850 crowded gcells (trial),,3172468,lane module kept so that all lane cells join their region
place-2,10_detail,0.512,0.000,-0.697,0 crowded gcells (trial),,2786514,three lanes; 57.0% placed; hold misses are SRAM inputs before the tree
final-1,13_eco,0.222,0.000,0.022,30 tracks on 28 gcell edges (free tracks left),0,2818576,three lanes; sign-off hold -0.034 ns at fast and 593 slew pins behind tie cells
route-5,13_eco,0.287,0.000,0.110,,0,,tie chains replaced by 5109 local tie cells; ECO hold repair to 0.08 ns (1704 hold buffers)
final-2,13_eco,0.287,0.000,0.125,20 tracks on 20 gcell edges (free tracks left),0,,local tie cells and ECO hold to 0.1 ns; sign-off slack passes (setup 0.204 ns hold 0.031 ns); 88 slew pins left
place-3,10_detail,0.483,0.000,-0.705,0 crowded gcells (trial),,2777380,frozen RTL; placed netlist proved equal to the RTL
signoff-1,13_eco,0.225,0.000,0.084,,7,2856559,whole sign-off: 21 checks pass; NW.b1 at SRAM edges, port buffers, final-netlist simulation open
signoff-2,13_eco,-0.290,,,,,,whole sign-off not finished; port buffers pass; 10 slew pins; sym_ready path misses setup
final-3,13_eco,0.287,0.000,0.129,,0,2829539,ECO slew repair against 0.3 ns; sign-off slew 10 pins and ports clean but setup -0.290 ns from sym_ready
eco-2,13_eco,-0.275,,,,,,wire-length repair 500 um and 0.3 ns setup margin on final-3's route; sign-off slew 75 pins; taken out
region-1,12_route,,,,GRT-0116: 1327 nets for 1318 tracks into the sym_ pins' channel,,,whole output FIFO in a region at the sym_ pins; not kept
region-2,12_route,,,,GRT-0116: up to 436% at the SRAM pin rows,,,FIFO and its read multiplexer in the region; not kept
region-3,12_route,-2.849,-1408.430,0.063,,,,output register and two logic levels in the region; ready path crossed the stack three times; not kept
fifo-1,13_eco,-0.078,-0.102,0.100,,,,staged output FIFO (e7b3a74); routed +0.300 ns; ECO round lost 0.38 ns; 24 slew pins in the layout tool
repeaters-1,12_route,0.330,0.000,0.056,,,,stack repeaters after placement only; 60 nets over 1.5 mm; 41 slew pins in the layout tool
repeaters-2,13_eco,0.339,0.000,0.128,,0,,stack repeaters after every repair; sign-off setup and hold pass; 4 slew pins
eco-3,13_eco,-0.314,-6.113,0.126,,,,wire-length repair 400 um in the ECO round: 3624 buffers; taken out
signoff-3,13_eco,0.054,0.000,0.087,,1,1899582,whole sign-off: 25 checks pass; NW.b1 at u_ftab's top edge; slew 4 pins; mutants 24 of 30
signoff-4,13_eco,0.101,0.000,0.096,,0,1872105,whole sign-off: 26 checks pass; rows 2.5 um from the SRAMs clear NW.b1; 2 slow pins on one net
signoff-5,14_touchup,0.101,0.000,0.096,,0,1872105,whole sign-off: 27 checks pass; touch-up upsized one driver; open mutants 25 of 30 and the four-lane goal
signoff-6,14_touchup,0.101,0.000,0.096,,0,1872105,whole sign-off with the final cases: 28 checks pass; only the four-lane goal open
signoff-7,14_touchup,0.101,0.000,0.096,,0,1872105,whole sign-off against the record: 29 checks pass; only the four-lane goal open
paths-1,14_touchup,0.373,0.000,0.092,,,1872105,own worst paths and port-register clocks on the final layout; the sign-off reads setup 0.27 ns tighter at slow
route-6,14_touchup,0.394,0.000,0.089,,0,1872597,via stacks over every trunk pin: off-rule trunk wire 20.0 to 16.6 um (99.99 %); Metal1 to Metal3 jogs gone; hclk leaves its port on 11 um of default-width Metal5; sign-off slack 0.093 ns; kept
route-7,14_touchup,0.453,0.000,0.124,,0,1872836,sg13g2_buf_4 for the 15 sg13g2_buf_2 trunk drivers on route-6: their tapers gone but 25.0 um off (10.4 um new at a buf_8 output); layout tool figures; not kept
mutants-3,rtl,,,,,,,bench coverage and mutants on the RTL: mutants 28 of 30 and control 19 of 20 (11 and 17 caught by the gate watch of the idle run; 92 needs an input the interface leaves undefined); lines 98.9% branches 97.3%
rel2,14_touchup,0.286,0.000,0.093,,0,,core clock pin inside the die (9aa6859): new clock tree; own setup 0.286 ns against 0.011 ns in sign-off
rel3,14_touchup,0.309,0.000,0.100,,0,,rel2 with route-6's via stacks (8ea8d12): trunk 99.86 %; sign-off not run
rel4,14_touchup,0.179,0.000,0.107,,0,,extraction with the sign-off's corner factors (36770a9): own and sign-off setup both 0.179 ns; closing candidate
trunk-1,14_touchup,,,,,,,off-rule trunk wire on the closing candidate traced piece by piece: 181.3 um (99.86 %); 111.1 um on six leaf nets left driving only a clock-balance buffer; 56.8 um of port runs along the die edge
trunk-2,14_touchup,0.179,0.000,0.107,,0,,trunk rule again after the ECO round's clock balance (5daa0b7): off-rule trunk wire 181.3 to 71.7 um (99.94 %); closing layout
views-1,handoff,,,,,,,hand-off Liberty port arcs against OpenSTA on the same netlist, SPEF and SDC: within 7 ps; clock-to-output arcs carry no derate; the hand-off SPEF reads the worst internal setup 0.12 ns above the own and sign-off extraction
drc-extra-1,14_touchup,,,,,0,,the kit's main and extra DRC rules on signoff-7's layout (drc check alone): no marker; 4297 s
drc-extra-2,14_touchup,,,,,0,,the kit's main and extra DRC rules (862) on the closing layout (rel5's GDS of the release DEF): no marker; 3680 s
release-1.0,14_touchup,0.179,0.000,0.107,,0,1875142,release run at 5daa0b7 from a fresh clone: SIGNOFF PASS (29 passed); own checks pass but the trunk share (99.94 %); make signoff 57 min 45 s; make handoff read back every view
views-2,handoff,,,,,,,hand-off SPEF from the sign-off's extraction (equal but for the date line); clock-to-output arcs timed with the derates at every table point; every port arc of func and scan_shift at slow typical and fast within 7.5 ps of sta with derates; make handoff 3 min 23 s
trunk-3,14_touchup,0.331,0.000,0.107,,0,,clock pins on Metal4 at the trunk width with the root buffers over them; stacks on every trunk pin and in the ECO round: off-rule trunk wire 71.7 to 5.4 um (router tapers at buf_2 outputs, clock-gate pins and wire ends)
reset-1,14_touchup,0.288,0.000,0.126,0.098,0,,reset trees alone (29946b3's script): core recovery at slow 0.431 to 5.892 ns; scan-mode bound 0.680 to 6.460 ns; figures of the ECO round's extraction
paths-3,14_touchup,0.356,0.000,0.068,0.097,0,1866210,covariance update region and reset trees at a5a50ee: capture to magnitude 0.179 to 0.893 ns; worst path now the power iteration's multiply; core reset removal at fast 0.356 ns
release-1.1,14_touchup,0.313,0.000,0.129,,0,1867281,release run at 1daa5fa from a fresh clone: --release SIGNOFF PASS (29 passed); own checks pass but the trunk share (99.99 %, 13.7 um) and the port-register spread (0.216 ns); views within 8 ps of sta; first attempt at 946f8cf failed electrical and record
views-3,handoff,,,,,,,hand-off SDC reads the parasitics before the constraints (reference pin as sign-off picks it): func worst setup and hold and the sym_ready endpoint within 0.5 ps of sign-off at slow typical and fast (5.0 ps at typical on release 1.1's files)
release-1.2,14_touchup,0.371,0.000,0.138,,0,1906165,release run at 9489076 from a fresh clone: make signoff (second run; the first was killed for memory) and --release SIGNOFF PASS (29 passed); 189 spare clusters 2457 cells 36007 um2; port registers 0.065 ns at slow; trunk 99.99 % (20.1 um) open; extra DRC rules no marker; Magic DRC not finished
release-1.3,eco,3.380,0.000,0.191,,0,1906165,revision 1.3 at 7563393 from a fresh clone: metal-only patch of 33 spares on the rebuilt release 1.2 base (base identity PASS); base and revision whole sign-offs and --release SIGNOFF PASS (29 and 30 passed); frozen: no cell changed, top metals unchanged, 340 nets rerouted (264 neighbours); new paths setup +3.380 slow hold +0.191 fast; trunk 20.1 um open
fold-1,rtl,,,,,,,revision 1.3 folded into rtl tb model and cases at 89b6b9a: lock design bench 16 of 16 coverage 99.0/97.3 mutants 86.7/95 (survivors 0 5 92) 1080.1 ksps
area-1,synth,,,,,,1289979,release 2.0 RTL at e2a3bb8 with Q-only flops: 90401 cells 11225 registers; standard-cell area at synthesis 7.5% below release 1.2 (1394175 um2) and 8.9% with scan twins against the 12% target; release 1.2 settings exactly 1311439 um2 (5.9%)
place-2.0,10_detail,0.117,0.000,-0.673,0 crowded gcells (trial),,1674967,release 2.0 outline 2647.68 x 1765.26 um (4673844 um2) at 53.0%: placed slow corner with scan OCV derate and uncertainty; 113639 cells 57.8% placed; no crowded routing cells at trial global route
mutants-4,rtl,,,,,,,mutants at e2a3bb8: 96.7/90 (main bench 90.0/90.0); survivor 107 proved equivalent by make issue-grid (track_pending implies phase 7); 6 and 92 need undefined inputs
first-2.0,14_touchup,0.399,0.000,0.116,,0,1734828,release 2.0 first full pass at e2a3bb8 with the outline of fe535fb: die 4673844 um2; SIGNOFF FAIL 27 passed (electrical: one pin 0.51 ns and haddr[7] haddr[9] without port buffers; die-area goal is release 1.2's; record moved and taken again); own checks: trunk 99.98 % (31.8 um) and spares up to 195 um fail; power 114.4 mW idle ratio 6.6 %
extract-2,14_touchup,,,,,,,transition spread on the first-2.0 layout: the flow extraction of the final DEF equals the sign-off SPEF; sign-off over the touch-up reading largest 1.183 and 99th percentile 1.081 on 350 pins; load_slew36834/A 0.512 ns touch-up and 0.510 ns sign-off with its driver at buf_16 on 1039 um for a 152 um span; clock pins up to 0.2595 ns against 0.25 ns
views-4,handoff,,,,,,,hand-off views of the first release 2.0 layout (first-2.0 DEF b3063f04): LEF GDS SDC netlists and SPEF read back; black box and make handoff-check fail on 72 setup arcs of hready hsel hsize htrans[1] (up to 46 ps pessimistic) because haddr[7] and haddr[9] have no port buffer; hand-off SDC in sta within 0.5 ps of sign-off at every corner in both modes
bound-1,rtl,,,,,,,pilot read bound at 9324588: first u_cov read 15 to 22 cycles after each pilot symbol's completion in all 14 bench runs against the asserted 80; probe at 21 fails; synthesized netlist identical to 0a21560's (sha256 6bbc2c28)
trunk-4,14_touchup,0.399,0.000,0.093,,0,,router tapers on trunk Metal4 and Metal5 drawn again at the rule width after detailed routing on the first-2.0 final database: off-rule trunk wire 31.8 to 15.3 um (99.99 %); 8 nets put back by the design rule check; skew and SRAM and port spreads unchanged
wrap-1,rtl,,,,,,,framewrap case set at 753164f with tb/additions.patch: patched bench 16 of 16 (lock fails on the bench file only); zeroweak run 1288081 cycles; wrap constant 1201 and wrap select at 0 fail it and pass the locked bench; mutants 90.0/90.0 (survivors 6 92 107) with no wrap mutant drawn
views-5,handoff,,,,,,,hand-off views of the closing release 2.0 layout (DEF 8beaea94 at c323731): read-back PASS with every port group within 4.3 ps of the netlist; make handoff-check PASS (largest 9.0 ps); every input but scan_en and the unread htrans[0] on one buffer or delay cell; hand-off SDC in sta 5.4 ps at most from the sign-off figures which timed the development build's DEF 0018386f and within 0.1 ps on that build's own files
closure-1,15_retouch,0.392,0.000,0.130,,0,1731450,first-2.0 failures fixed at their causes: port nets kept (0 ports without buffer) spare clusters on 100 um stretches (farthest 135.1 um) touch-up repeaters and second pass (worst data 0.3976 ns) trunk tapers widened; spare near port registers moved up its branch (0.063 ns)
candidate-1,15_retouch,0.392,0.000,0.131,,0,1731422,first release build of edf8663 from a fresh clone: SIGNOFF FAIL 28 passed; clocks: spare_106_sdfrbp_1_0/CLK 161.9 ps against 150 ps at typical; own checks pass but trunk (1.3 um); power 115.1 mW idle ratio 6.5 %
release-2.0,15_retouch,0.392,0.000,0.132,,0,1731600,release 2.0 from a fresh clone of 1f79f85: signoff --release SIGNOFF PASS 29 passed; own checks pass but trunk (1.3 um); power 115.1 mW idle ratio 6.5 %; views pass
wrap-2,rtl,,,,,,,renewed bench (framewrap in the zeroweak run) at 46dc1d9: wrap constant 1201 and wrap select at 0 each fail the zeroweak run (15 of 16 bench items); B8 closed
place-3.0,10_detail,0.096,0.000,-0.694,0 crowded gcells (trial),,1817056,four-lane outline 2784.00 x 1855.98 um (5167048 um2) at 53.1%: placed slow corner with scan OCV derate and uncertainty; lane 3 results to the accumulator +2.675 ns; 123401 cells 58.0% placed; floorplan check passes and fails four items with u_cbuf[3] turned up
bound-2,rtl,,,,,,,weight valid margin at 40b3277: smallest 83 cycles in all 14 bench runs at four lanes against a derived 82; step 30 (limit 32) convergence 531 (593) and pilot read 22 (80) each at its derived worst; flag set 90 cycles late fires and 80 late passes with 5; synthesized netlist identical to f9d8970's (sha256 7ddd4eff)
bench-2,rtl,,,,,,,bench coverage and mutants at four lanes at f9d8970: bench 16 of 16 at 1440.1 ksps; lines 99.2 branches 97.6; mutants 90.0/85.0 (own bench 83.3/85.0 against 85 at a release; survivors 5 23 26 93 102 107: 5 and 107 equivalent and 93 without a legal input); drain case in tb/additions.patch catches 23 26 102 (own bench 90.0/90.0 on a patched copy); against three lanes no run compares fewer soft symbols or makes fewer assertion checks and reconfig makes one register read fewer
first-3.0,15_retouch,0.473,0.000,0.143,21 congested gcells at global route,0,1880027,first full pass at four lanes (232f2e5): SIGNOFF FAIL 26 passed; antenna 5 nets; electrical 22 pins over 0.5 ns; goals die 5167048 um2 against release 2.0's; record of release 2.0; own checks: data transition 1.07 ns and trunk 99.79 % (271.1 um) fail; power 125.9 mW idle ratio 7.0 %
resume-1,15_retouch,,,,,0,,resumed and clean builds of 0d4725b give final DEF 35325ffd as 2216ef8; on 46dc1d9 a stopped extraction and touched SPEF files left e746421e (second pass on 2 drivers for 3) and a script changed between the passes 6d8a28c7; stages now check their chain of stamps
trunk-5,15_retouch,,,,,0,,grid Metal5 via pads kept clear by 0.185 um obstructions from routing to the last touch-up (13703 on the four-lane die): Metal5 wire ends beside the straps 2 to 0; trunk 271.1 to 243.1 um off the rule; the rest lies in the congested band beside the west column; clock gate CLK pin 22.5 nm off every Metal4 track
area-3.0,synth,,,,,,1387669,first synthesis at four lanes with every module kept: 96735 cells 12156 registers 1387669 um2 (1564116 with scan twins) against 90790 11225 1294975 at three; the fourth lane adds 60039 um2 and 527 registers
release-2.0b,15_retouch,0.392,0.000,0.132,,0,1731600,release 2.0 on the renewed bench from a fresh clone of 46dc1d9: one make signoff in 73 min SIGNOFF PASS 29 passed; own checks pass but trunk (1.3 um); final DEF 35325ffd; extra DRC rules 862 with no marker (3701 s); clock pin limit retried: tool row stays
second-3.0,15_retouch,0.395,0.000,0.142,,0,1880976,whole sign-off on the layout of the flow of 4b4ceb4 (DEF 436b973c): SIGNOFF FAIL 26 passed; failed antenna (pending row with nothing under it) and goals (row key without its item), both rows corrected after; open electrical (18 pins over 0.5 ns worst 0.928 ns) and record; 0 antenna nets
mend-1,rtl,,,,,,,lane restart after a stopped clock (resync flag per lane) and the finger table's requesters on ft_rst_n (asserts at a clock edge) in 70c8ae9; event line checks exempt the periods a mark off the boundary disturbs in 8680e07; directed runs rewrite toggle offmark reset_write fail on 9caee4c and pass at 3 4 5 lanes; reset cone 13 groups on core_rst_n to 0; locked bench 16 of 16
third-3.0,15_retouch,-0.352,-0.518,0.145,,0,1896955,first layout of the mended RTL (flow 812b0ee; DEF 8850c5b8): SIGNOFF FAIL 25 passed; failed slack (lane 1 results to the accumulator after the ECO round's reroute took setup from +0.381 to -0.390); open electrical (74 pins over 0.5 ns worst 1.447 ns) goals record; ft_rst_n strung into 40 buffers by repair; clock pin limit at 0.20 ns retried: tool row stays
fourth-3.0,15_retouch,-0.258,-0.301,0.142,,0,1898980,mended RTL on the flow of 55625cd (reset tree for ft_rst_n; setup repair in the touch-up; DEF 1c8ef72c): SIGNOFF FAIL 25 passed; failed slack (2 endpoints from lane 3 results to the accumulator after the second touch-up's reroute); open electrical (107 pins over 0.5 ns worst 1.530 ns, 97 in the band beside the west column) goals record; lane 2 SRAM capture spread 0.177 ns; hand-off views read back, 12 hsize hold arcs 14.5 ps off the independent timer
mend-2,rtl,,,,,,,lane gate held open while the lane's enable read for its coming slot is set (slot_claim) and the power iteration's y check and the pilot read bound exempt what a frame mark off the boundary disturbs; directed runs release (fails trial 13 at 3 4 5 lanes) and markconv (30 30 31 y checks fire) fail on 8680e07 and pass with the other four at 3 4 5 lanes; markconv probes handover fetch pilot caught
fifth-3.0,16_finish,0.434,0.000,0.102,,0,1889193,mended RTL of 0bd74c8 on the flow of 86808ae (full reroute after the ECO round and two touch-up passes, third incremental pass, stronger driver for a late port-register leaf; DEF 56af8b3c): SIGNOFF OPEN 27 passed, goals and record open; no pin over 0.5 ns; trunk 2.4 um off the rule; SRAM capture 0.125 ns; port registers 0.180 ns (sign-off port skew 0.307 ns); spares 140.5 um at one site; hand-off views read back, 36 hsize hold arcs up to 35.6 ps off the independent timer; layout of 78adad2 (DEF 082a5dcd) gave 26 passed with the mutant check stopped by the directed bench
views-6,handoff,0.434,0.000,0.102,,,,hand-off views of fifth-3.0 (DEF 56af8b3c) with each gate input timed alone in the layout tool's hand-off sessions (commits eb603ee 40117c5): every view reads back; every port arc within 3.9 ps of the independent timer in both modes at three corners (36 hsize hold arcs up to 35.6 ps before)
balance-1a,16_finish,0.380,0.000,0.149,,,,not kept: SRAM clock delay cells taken out before capture registers are delayed and hold repaired to 0.12 ns after each touch-up pass's clock balance (DEF 0a1e9a1e): port skew 0.719 ns over 0.5; clock skew 0.946 ns; clock pin 0.2698 ns over 0.25 (own)
balance-1b,16_finish,0.459,0.000,0.148,,,,not kept: as balance-1a with hold repaired in the last pass only (DEF 85f8df15): port skew 0.425 ns; clock skew 0.820 ns
balance-1c,15_retouch,,,,,,,not kept and stopped in the second touch-up pass: clock wires kept through the ECO round's and the passes' full reroutes; lane 2's SRAM clock left on the routed checkpoint's wire read 2.516 then 2.845 ns and the port registers 0.356 then 0.629 ns about their mean
balance-1d,16_finish,0.412,0.000,0.132,,,,not kept: every clock net that a touch-up pass leaves alone keeps its wire through the first two passes' full reroutes (DEF 904c7948): port registers within 0.091 ns of their mean; 127 slow drivers at the last pass; data pin 0.832 ns and clock pin 0.3045 ns over their limits at slow
balance-1e,16_finish,0.376,0.000,0.098,,,,not kept: only the trunk nets keep their wires through the first two passes' full reroutes (DEF fb0053cf): port skew 0.249 ns; clock skew 0.436 ns; 67 slow drivers at the last pass; rebuffer5761/A 0.727 ns over 0.5 at slow
sixth-3.0,16_finish,0.434,0.000,0.148,,0,1897920,mended RTL of 0bd74c8 on the flow of e04a407 (hold repaired to 0.12 ns after the last touch-up pass's clock balance; 1203 hold buffers; DEF edeb3d01): SIGNOFF OPEN 27 passed, goals and record open; no pin over 0.5 ns; trunk 2.4 um off the rule; SRAM capture 0.124 ns; port registers 0.180 ns (sign-off port skew 0.307 ns, clock skew 0.447 ns); spares 140.5 um at one site; hand-off views read back and within 3.9 ps of the independent timer; kit's extra DRC rules not run to their end
signoff-8,16_finish,0.434,0.000,0.148,,0,1897920,whole sign-off of sixth-3.0 against the renewed lock (drain case in the reconfig run; goals restated from the four-lane outline): SIGNOFF PASS 28 passed with --record at 5700e9c then SIGNOFF PASS 29 passed against the record at 3fc6b0d; mutants own bench 86.7/90.0 (every bench 96.7/90.0; drain case catches 23 26 102); coverage 98.3/96.8 own (98.5/97.2 every bench); clock-pin row tried again at 0.20 ns: passed against 0.5 ns while own report reads 0.2316 ns
