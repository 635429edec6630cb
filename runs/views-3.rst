views-3: the typical-corner setup against an independent timer
==============================================================

views-2 left open a difference at the typical corner between the sign-off's setup slack and sta's on the
hand-off files, at the endpoints that ``sym_ready`` feeds (24 ps on release 1.0's layout). The port budgets
of the SDC take their reference pin from the clock arrivals (``at_mean_arrival`` in the sign-off's SDC
helper picks the register clock pin nearest the mean arrival). The hand-off's constraint session read the
mode's SDC before the parasitics, so the pin was picked on arrivals without wires, and the written SDC named
a register that is off the routed mean; the sign-off reads the parasitics first and picks its own pin. The
data path, the capture side, the derates and the clock reconvergence pessimism were the same in both; only
the launch term moved.

On release 1.1's layout (its files rebuilt here, DEF cf6007f3), at ``u_combiner.u_fifo.skid_data[5]``, func,
typical: the sign-off picked ``u_power_iter.v_im[1][3]`` (late arrival 1.1842 ns, slack 3.4312 ns) and the
hand-off SDC ``u_power_iter.norm2[0]`` (1.1793 ns, slack 3.4362 ns in sta), 5.0 ps on the optimistic side;
with the sign-off's pin written into the hand-off SDC, sta gave 3.4312 ns. Reading the SDC before the
parasitics in openroad moved this endpoint by 21.5 ps, so the effect can reach views-2's size, with either
sign. The release 1.0 layout was not rebuilt, so its 24 ps were not split into their terms.

Fix (e5acfd2): ``flow/handoff/constraints.tcl`` reads the parasitics before the SDC, as the sign-off does.

Release 1.2's hand-off files (commit 9489076), func, against the sign-off's slack check of the same build, in
ns; sta ran ``scripts/handoff_slack.tcl`` with the kit's Liberty of each corner::

    corner  worst setup            worst hold             skid_data[5] setup
            sign-off   hand-off    sign-off   hand-off    sign-off   hand-off
    slow    0.3707     0.3707      0.3495     0.3495      2.3423     2.3428
    typ     3.1326     3.1324      0.2384     0.2384      3.4635     3.4634
    fast    3.7707     3.7705      0.1381     0.1381      3.9783     3.9781

Every figure agrees within 0.5 ps. The two still name different reference pins (the sign-off
``u_power_iter.copy_y[3][120]``, the hand-off ``gen_lane[1].u_lane.gen_antenna[1].dch_q[5]`` at typical),
because the layout tool and openroad read the clock arrivals about 0.5 ps apart and many registers lie within
a picosecond of the mean. The sign-off's figures are those of the slack check of ``make signoff``'s first
whole run on this build, which had passed before that run was stopped (release-1.2).
