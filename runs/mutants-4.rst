mutants-4: the tracking issue test of the power iteration
=========================================================

``signoff run signoff/baobab_rake.toml --only mutants --out build/signoff/mut -v`` at commit e2a3bb8, 510 s::

    PASS  mutants      2 of 2 items passed, 510 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
            note: survivor 6 (all): rtl/rake_covariance.v:243: u_covariance.round_seg[2] inverted (Yosys's $dff, pin Q, bit 2 of 11)
            note: survivor 92 (control): rtl/rake_lane.v:363: gen_lane[2].u_lane.slot_begin stuck at 1 as the condition of 'if (slot_begin) begin', in the logic of gen_lane[2].u_lane.pilot_bit
            note: survivor 107 (control): rtl/rake_power_iter.v:208: 'phase == 3'd7' stuck at 1, in the logic of u_power_iter.issue_track

Survivor 107 drops the phase test from ``issue_track``, so a tracking step issues in every cycle in which
``track_pending`` is set. ``track_pending`` is registered from a hand-over of a finger whose weight-valid flag
is set, and every hand-over loads phase 7 on the same edge. The flag is therefore high for one cycle only, in
phase 7, and the mutant changes nothing. This is the rule of the baobab-rake specification, section Release 2.0,
Power iteration: every hand-over sets the issue grid so that its tracking step issues in the next cycle. The
sign-off's own equivalence analysis does not decide it within its time on the whole design.

``make issue-grid`` proves on ``rake_power_iter`` alone that ``track_pending`` implies phase 7 in every cycle
after reset, for any input sequence (k-induction, 1 s). The module's own assertions are removed for the proof,
because they hold only under the covariance unit's hand-over spacing. With the implication, ``issue_track``
equals ``track_pending``, which is the mutant's ``issue_track``.

``make issue-grid-probe`` runs the same proof on a copy whose hand-over loads phase 6. The copy also leaves
reset with every weight-valid flag set, because a tracking hand-over otherwise needs a whole convergence and the
base case would not reach it. The proof fails with a trace from reset::

    engine_0.basecase: ##   0:00:00  Assert failed in issue_grid_check: issue_grid_check.sv:70.9-70.49
    DONE (FAIL, rc=2)

With phase 6 alone, the induction step fails and the result is UNKNOWN.

Survivors 6 and 92 stand as mutants-2 and mutants-3 give them, and this release does not change the reason.
The covariance unit raises ``cov_valid`` only in phase 7, and ``round_seg`` loads in phase 7, so the inverted
bit has flipped seven times when it is read, and the power iteration reads ``cov_seg`` only with ``cov_valid``.
A core reset holds the phase at 0 while the bit keeps flipping, but the first hand-over after it comes with a
new load. Lane 2's ``pilot_bit`` still differs only after a schedule jump in phase 39 of a processed slot. With samples
exactly every 15 cycles that needs a finger left active across a frame mark that moves the frame timing, and the
results of such a finger are undefined (baobab-rake interface, section Antenna input).

==========================  ============================  ============================
survivor                    before                        after
==========================  ============================  ============================
107 (control)               survivor, not analysed        equivalent, proved from reset
6 (all)                     no legal input                no legal input
92 (control)                no legal input                no legal input
==========================  ============================  ============================

The bench is unchanged, so the figures stand at 90.0 % by the main bench alone for both draws. Not checked:
the proof covers the RTL of the module, not a netlist, and no formal proof was written for survivors 6 and 92.
The comment above the issue grid in the RTL still speaks of phase 6 and an issue in phase 0, while the code
loads phase 7 and issues in it.
