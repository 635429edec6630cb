fold-1: revision 1.3 folded into the main line, bench, coverage and mutants
===========================================================================

Revision 1.3's RTL and model patches were applied to ``rtl/`` and ``model/``, and ``tb/`` and ``tests/cases/``
were taken equal to the locked bench, watchers and cases of revision 1.3. The model writes the fourteen case sets
again byte for byte equal to the locked ones (``python3 model/cases.py --lanes 3`` into a scratch folder, then a
recursive compare), and the revision's bench patch applied to release 1.2's bench gives the locked bench exactly.
The design file's twelve bench runs are the revision's: ``reset_both`` runs inside ``reset_bus``, and
``frame_slip`` is added. The second bench binds both watchers (``+test=idle +gate_watch`` and
``+test=frame_slip +slip_watch``).

The reference point for the area work is the sign-off's function groups on this RTL, at commit 89b6b9a, with
``signoff run signoff/baobab_rake.toml --only lock,design,bench,coverage,mutants``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 267 s
    PASS  coverage     3 of 3 items passed, 278 s
            note: lines: 99.0% by the design's own bench alone, which is what binds at a release
            note: branches: 97.3% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 659 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 0 (all): rtl/rake_lane.v:170: gen_lane[1].u_lane.ft_req stuck at 0 ...
            note: survivor 5 (all): rtl/rake_covariance.v:236: u_covariance.round_seg[2] inverted ...
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 92 (control): rtl/rake_lane.v:363: gen_lane[2].u_lane.slot_begin stuck at 1 ...
    figures: bench_soft_symbol_ksps=1080.1 bench_cycles=1.7023e+05

The figures equal release 1.3's: the same three survivors, which need inputs that the interface leaves undefined
(mutants-2, mutants-3), 26 of 30 mutants caught with no margin over the 85% bar, and 1,080.1 ksps.
