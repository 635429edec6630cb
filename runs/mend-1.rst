mend-1: three faults of the frozen RTL
======================================

Three faults of the RTL frozen at cf66dc6 were mended in one change (commits 70c8ae9 and 8680e07), with a test
for each in the directed bench (commit 6571663). On the RTL of commit 9caee4c the runs rewrite, toggle and
reset_write fail at three, four and five lanes, and offmark at four lanes (its marks do not reach the old checks'
fault at three or five). On the mended RTL all four pass at three, four and five lanes, in the simulator and in
the sign-off's Verilator build.

Lane restart after a stopped clock
----------------------------------

A lane's clock gate closes when none of its fingers has ``en_req`` or ``busy``. The lane then held its slot
counter and the finger that it had fetched, and when the gate opened it ran on from them until the next sample
write realigned its schedule. In that window it could take a slot with the old word. A finger disabled,
rewritten and enabled while its lane was gated started at its old frame start with its old code, and one whose
ENABLE bit was cleared and set across the fetch ran a slot that the realignment cut short and kept a wrong code
phase for the rest of its user's frame. The register block now keeps a flag for each lane, set in every cycle in
which the gate is closed and cleared by the first sample write that the lane sees. While it is set the lane drops
its fetch and takes no slot, so the first slot after the realignment is skipped and a start can move to the
user's next frame start, which the interface allows.

Runs ``rewrite`` and ``toggle`` of the directed bench, on the old RTL::

    rewrite trial 45 (finger 34, ENABLE clear at b-6, b = cycle 346984, offset 360 to 363): BUSY reads 1 in
    segment 361, before the new frame start
    toggle trial 87 (finger 19, ENABLE clear at b-8 and set at b+19, ..., offset 335): after segment 335 finger
    19 holds generator state x 0b59892 y 000ffff, its reference finger 17 x 08cae01 ...

With the counts kept, rewrite failed trials 45, 47 and 50 (the clear two or three cycles of the release apart)
and toggle trials 87 to 94. On the mended RTL, 53 rewrite trials wrote the configuration, each stayed idle to its
new frame start and then matched its reference; 6 were refused because the finger had started. Of 105 toggle
trials, 41 started the finger, each matching its reference segment after segment.

Event line checks after a frame mark off the boundary
-----------------------------------------------------

A legal mark off the 76,800-sample boundary realigns the lanes, so reports of a cut slot carry another finger's
fields and reports can come within one tick, the second overwriting the first in stage 0. The line's simulation
checks fired on this (``two events within one tick``), and their own arrival queue kept counting the overwritten
event, so later events failed the field check too. The checks now read the sample writer's ``frame_slip_set``
and exempt only the disturbed periods (specification, section Combiner event line, Checks).

=========================================================  ==================  ==================
case                                                       old checks          mended checks
=========================================================  ==================  ==================
line's own bench, slip pattern, 3 / 4 / 5 lanes            179 / 228 / 283     0 / 0 / 0
                                                           errors              errors
whole design, single marks at every sample, 4 lanes        4 of 192 runs fire  0 of 192
whole design, single marks at every sample, 3 lanes        2 of 192 runs fire  0 of 192
3 lanes, marks in 8 successive segments                    9 of 12 fire        0 of 12
directed run ``offmark``, 4 lanes                          stops at the check  BENCH PASS
=========================================================  ==================  ==================

The whole-design sweeps ran in a scratch harness outside the repository. Three probes in ``make test-line`` (a
wrong field or a second event within a tick 45 cycles after the mark, a segment change after 1,920 cycles) are
each caught by their own check at every lane count. The synthesized netlist is byte-identical.

Found on the way and not mended: in the same sweeps, the power iteration's check that the sixteenth step's y
equals the y handed over (``rake_power_iter.v``) fired in 47 of 384 runs at three and four lanes, before and after
the change, and the pilot-read bound assertion (``baobab_rake.v``) fired once at four lanes with users on
fingers 88 to 95. Both fire only after a mark off the boundary, whose results the interface leaves undefined, so
the checks and not the design are wrong there. They are listed in the README.

The finger table's pins at a core reset
---------------------------------------

The table macro's MEN, WEN, ADDR, DIN and BM are combinational from its requesters. The core reset cleared the
lanes' requests asynchronously, so at an assertion just before a clock edge the address and data swung from a
lane's state write to the bus side's held configuration address inside the macro's setup window. The registers
that drive those pins through logic (the requests of the lanes, the combiner and the bus side, the clock enables
that mask them, and a copy of the output queue's valid flag for the combiner's gate) are now cleared by
``ft_rst_n``, which asserts at the first ``clk_core`` edge after ``rst_core_n`` and releases with it.

``make reset-cone`` traces the macro's pins through the flattened RTL to its flip-flops. On the old RTL::

    FAIL u_ftab: gen_lane[0].u_lane.ft_req[0] (1 bits, $adff) is cleared by core_rst_n
    ...
    FAIL u_ftab: u_regs.phase[0] (2 bits, $adff) is cleared by core_rst_n
    u_ftab: 25 register groups in the cone, 12 without a clear or cleared by ft_rst_n
    RESET CONE FAIL

and on the mended RTL ``25 register groups in the cone, 25 without a clear or cleared by ft_rst_n``. The
directed run ``reset_write`` asserts the reset across a slot round and just before clock edges under load; its
watcher on the macro reported on the old RTL::

    u_ftab.u_macro.u_pin_watch.judge: A_ADDR or A_WEN moved at 79562.730 ns, between clk_core edges (last at
    79554.300 ns), with MEN falling and WEN falling

On the mended RTL 24 of its 80 resets fell inside a lane's table access, with no move between edges, and every
configuration read back unchanged.

The locked bench passes 16 of 16 runs on the mended RTL (1,440.1 ksps).

Not checked
-----------

The directed runs compare generator states and symbol indices, not soft-symbol values, since no model case
covers these sequences. A toggle that defers the start to the next frame is not followed to that frame. The
watcher works in zero-delay simulation and would flag every move in a timed netlist.

With the timer's defaults, an own session on the layout of fourth-3.0 finds no path from ``ft_rst_n``'s register
through the clear pins to the macro. With preset and clear arcs enabled, at the slow corner with the sign-off's
parasitics::

    to A_MEN    required 9.854  actual 8.955   slack  0.899
    to A_WEN    required 9.946  actual 9.443   slack  0.503
    to A_REN    required 10.212 actual 9.783   slack  0.430
    to A_ADDR   required 10.937 actual 11.882  slack -0.945
    to A_DIN    required 11.172 actual 12.837  slack -1.664
    to A_BM     required 11.155 actual 11.390  slack -0.234

So after the edge at which ``ft_rst_n`` asserts, the enables fall before the next edge's setup time and the
address, data and mask settle after it, when the macro takes nothing. The sign-off's slack check, whose worst
path is the accumulator's at -0.258 ns, did not report these paths.
