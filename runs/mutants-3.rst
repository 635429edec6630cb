mutants-3: clock gate watch in the idle run
===========================================

The bench, coverage and mutant checks were run before the change (commit 058673a) and after it (commit
7e52d87), each on four CPUs::

    taskset -c 8-11 signoff run signoff/baobab_rake.toml -j 4 --only bench,coverage,mutants --out build/s0
    taskset -c 8-11 signoff run signoff/baobab_rake.toml -j 4 --only bench,coverage,mutants --out build/s1

The second run's mutant lines::

    PASS  mutants      2 of 2 items passed, 1444 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
            note: all: 86.7% by the design's own bench alone, which is what binds at a release

The idle run is repeated as a second bench (``[[extra_bench]]``, ``+test=idle +gate_watch``) with watchers bound
on the kit's clock gate cells and on the sample writer. The watchers cannot go into the main bench: a scratch
run with one bind in it failed the design check (``fail bench/inside: 1 places where the bench reaches inside
the design``). From the third segment start after the core reset (sample 194 of the idle case) to the end of the
case, every gate's GATE and SCE must stay low and its GCLK still, while the clock into each gate and the sample
writer's clock run in every cycle. Then ``scan_mode`` is raised for 64 cycles with ``scan_en`` low. Every gate
must pass each edge, and all must be closed again once it falls. The bench counts the watched gates and fails
unless there are LANES + 4 of them. The sample writer can be watched only where its module is kept, so that watch
is skipped in the flat mutation netlist ("no sample writer module to watch"), and it must be present wherever the
clock gate wrappers are.

Survivors of mutants-2 and what was found:

* 11 (``u_cg_comb.en`` stuck at 1 at pin GATE of ``u_cg_comb.u_cell``). The combiner's clock runs through the
  idle case. Caught by the gate watch: ``enable or test enable of baobab_rake_tb.dut.u_cg_comb.u_cell... high
  in 87134 of 87134 cycles with no finger assigned``.
* 17 (``scan_mode`` stuck at 0 in ``scan_en | scan_mode``). No gate opens in test mode without shift. Caught by
  the scan_mode step: ``gen_lane[0].u_cg.u_cell... passed 0 edges in 65 cycles with scan_mode high``.
* 92 (lane 2's ``slot_begin`` stuck at 1 as the condition that loads ``pilot_bit``). No legal input shows it.
  ``pilot_bit`` is loaded from ``u`` in phase 0, and ``u`` changes only in phase 39, so the mutant, which loads
  in every cycle, differs from the design only after a phase 39 that no phase 0 follows. That takes a buffer
  write that moves the slot schedule in the phase-39 cycle of a processed slot, whose result then leaves a
  second time in the same slot. With samples exactly every 15 cycles the schedule moves only at the first
  sample after a core reset or a lane clock restart, when the lane processes nothing, and at a frame mark that
  moves the frame timing. The host must disable every finger before such a mark (baobab-rake interface, section
  Antenna input). A finger whose disable lands less than one slot (40 cycles) before the mark is still active
  across it, and its results are undefined. Any other sample spacing leaves the results undefined too. The
  proof admits every spacing, so it cannot remove the mutant. A scratch probe in every lane (not committed)
  counted 0 to 6 schedule moves in each of the twelve runs, none of them while the lane processed a slot.
* 0 and 5 stand as mutants-2 gives them. Lane 1 is refused the finger table only when the sample spacing
  breaks, and the inverted segment bit of the covariance round flips on every cycle between loads, so the flips
  cancel where the power iteration reads it.

==========================================  =================  =================
figure                                      s0 (058673a)       s1 (7e52d87)
==========================================  =================  =================
mutants over all modules                    26 of 30 (86.7 %)  28 of 30 (93.3 %)
mutants in control logic                    19 of 20 (95 %)    19 of 20 (95 %)
survivors                                   0, 5, 11, 17, 92   0, 5, 92
line coverage                               98.898 %           98.898 %
branch coverage                             97.146 %           97.265 %
simulation of every run (rtl_simulation_s)  13.2 s             17.1 s
bench, coverage, mutants check times        711, 714, 1118 s   926, 724, 1444 s
whole command on four CPUs                  18 min 39 s        24 min 5 s
==========================================  =================  =================

The new branch is ``reset_sync``'s ``scan_mode`` arm. The idle run with the gate watch takes 0.6 s in the
compiled bench, but the second bench is built again for coverage and for the mutants, which is where the
5.4 minutes go on four CPUs.

Each check was seen to fail on a bad input in a scratch build, with the RTL unchanged, in the sign-off's
Verilator and in the simulator alike. Forcing ``u_cg_comb.en`` high, ``gen_lane[1].u_cg.en`` high for 100 ns,
``test_en`` low, and the sample writer's clock low for 100 ns each gave BENCH FAIL with the gate or clock named.
The second bench passes in the simulator on the RTL and on the synthesized netlist, where only the cell
watchers act. All twelve runs of the main bench pass in the simulator on the RTL and on the synthesized netlist
(from unknown values, one start each, 14 to 213 s a run).

Not checked: the sign-off's gate-level runs (gatesim), because this build has no final netlist. The CI's time
was not measured. It runs on more cores than the four used here, where the three groups took 24 minutes. At a
release the second bench does not count, and the mutant figure is then 86.7 %, above its bar of 85 %.
