reset-1: the resets as trees of strong buffers
==============================================

Each reset port clears its two-flop synchronizer directly, and a scan-mode select (a ``sg13g2_mux2``) chooses
between the synchronizer's output and the port for the rest of the design. On release 1.0's layout the core
reset behind that select ran through 39 buffers, 33 of them ``buf_1`` and ``buf_2``, on 3.7 mm of path that
went north, west to x 950 um and back east (paths-2). Functional recovery to ``u_power_iter.phase[0]`` was
0.431 ns, and the scan-mode bound of 8.68 ns from the port had 0.680 ns, the worst path of scan_shift.


The trees
---------

``flow/reset_tree.tcl`` runs in the detail stage, after the first legal placement and before repair. It
finds each input port that clears a register through buffers only, takes the cell that reads both the port
and that register's output as the scan-mode select, and removes the buffers that synthesis and placement hung
behind it. The clear pins (and the one data pin each reset also drives) are grouped per channel of the
floorplan, eight to a buffer, by halving each set along its longer side. Each level groups the buffers of the
level below in the same way, until a channel has one buffer left, which then joins the middle column. A root
``buf_16`` beside the select drives the top level. A branch longer than 400 um gets ``buf_16`` repeaters
along the way the router takes, into a channel through its mouth, so that no tree net crosses the east SRAM
stack and the stack repeaters never split one. A buffer that lands in a lane region joins its group.

Every tree net and buffer is ``dont_touch``, so the repair steps of the clock-tree, route and ECO stages and
the touch-up pass leave the trees as built. No change to ``flow/cts.tcl``, ``flow/route.tcl`` or
``flow/eco.tcl`` was needed. From the detail stage's log at commit a5a50ee::

    reset tree: hresetn from _094851_, 44 loads, 9 old buffers removed, levels (leaf first) 6 sg13g2_buf_8,
      root sg13g2_buf_16 driving 6, 6 repeaters
    reset tree: rst_core_n from _084065_, 1277 loads, 244 old buffers removed, levels (leaf first)
      162 sg13g2_buf_8, 21 sg13g2_buf_16, 4 sg13g2_buf_16, root sg13g2_buf_16 driving 4, 18 repeaters

=============  =====  ======================================  ========  ==========
reset          loads  levels, leaf first                      root      repeaters
=============  =====  ======================================  ========  ==========
``hresetn``    44     6 buf_8                                 buf_16    6 buf_16
``rst_core_n`` 1277   162 buf_8, 21 buf_16, 4 buf_16           buf_16    18 buf_16
=============  =====  ======================================  ========  ==========

The final layout holds all 219 tree buffers (168 ``buf_8``, 51 ``buf_16``), no driver has more than eight
loads, and the timer finds no slew, capacitance or fanout violator. On the worst path the tree's edges are
at most 0.136 ns at the slow corner, well inside the 0.3 ns that the ECO round and the 0.4 ns that the
touch-up repair against. The select itself was resized by repair (``mux2_2`` now).


Recovery and removal
--------------------

``checks/reset_timing.tcl`` times the routed DEF in each mode and corner with the project's extraction,
corner capacitance factors and long-life derates, and gives the worst recovery and removal of every group:
reset port, the register or port that the edge leaves from, and the clock of the cleared registers. ``make
reports`` writes ``build/reports/reset_timing.rpt`` from the four runs. Before is release 1.0's final layout
(DEF sha256 bc5cb577, which the base build of aeef88f reproduces), after is the layout of commit a5a50ee
(DEF sha256 ccab72b2, build ``/var/cache/place-build``), which also carries the covariance region of paths-3.
Slack in ns.

==========  ======  ==========  ======================  ========  ===========  ==========  ===========
mode        corner  reset       from                    recovery  recovery     removal     removal
                                                        before    after        before      after
==========  ======  ==========  ======================  ========  ===========  ==========  ===========
func        slow    rst_core_n  ``u_rst_core.stage2_q``  0.431     5.957        1.916       1.040
func        slow    rst_core_n  port                     7.926     7.950        -           -
func        slow    hresetn     ``u_rst_bus.stage2_q``   18.279    18.367       0.912       1.028
func        slow    hresetn     port                     7.288     7.990        -           -
func        fast    rst_core_n  ``u_rst_core.stage2_q``  5.526     7.476        0.732       0.356
func        fast    rst_core_n  port                     8.398     8.395        -           -
func        fast    hresetn     ``u_rst_bus.stage2_q``   19.193    19.189       0.333       0.407
func        fast    hresetn     port                     8.161     8.398        -           -
scan_shift  slow    rst_core_n  port                     0.680     6.277        -           -
scan_shift  slow    hresetn     port                     6.468     7.262        -           -
scan_shift  fast    rst_core_n  port                     5.759     7.667        -           -
scan_shift  fast    hresetn     port                     7.862     8.083        -           -
==========  ======  ==========  ======================  ========  ===========  ==========  ===========

Every group is clocked by its own domain (``rst_core_n`` by ``clk_core`` on 1276 clear pins from the
synchronizer and 1278 from the port in scan mode, ``hresetn`` by ``hclk`` on 43 and 45). A reset leaving its
port has no removal check, because the constraints give it a maximum delay and no hold check. The worst
core path in func at slow now leaves the select at 2.424 ns and reaches its leaf at 3.842 ns through seven
buffers::

    2.424 ^ _084065_/X (sg13g2_mux2_2)
    2.584 ^ rst_core_n_tree_root/X (sg13g2_buf_16)
    3.068 ^ rst_core_n_tree_3_0/X (sg13g2_buf_16)         8 loads, 0.301 pF, slew 0.136
    3.464 ^ rst_core_n_tree_2_8/X (sg13g2_buf_16)         8 loads, 0.267 pF, slew 0.126
    3.842 ^ rst_core_n_tree_1_45/X (sg13g2_buf_8)         8 loads, 0.106 pF, slew 0.101

The price is removal. A fast tree brings the released reset to the late leaves of the clock tree sooner, so
the core reset's removal at the fast corner fell from 0.732 ns to 0.356 ns (``gen_lane[1].u_lane.ft_we``).
It is met, and it is the figure to watch if the tree is made faster or the clock tree later.

An interim layout with the trees alone (before the covariance region, final DEF sha256 363d0bd5) gave 5.892
ns recovery in func at slow, 6.460 ns for the scan-mode bound and 0.431 ns removal at fast, so the region
changed the reset figures by less than 0.2 ns.


A report on bad input
---------------------

The report writer was run on two altered copies of the interim layout's run logs. Each stopped with exit 1
and wrote no report::

    write_report: no recovery figure for rst_core_n from its synchronizer in func at fast    (line removed)
    write_report: cannot read the line 'reset scan_shift slow: rst_core_n from port to clk_core, recovery nan
      ns over 1278 endpoints, ...' of scan_shift at slow                                     (figure altered)

The timing script itself also fails when a reset port has no group from the port, or in func none from its
synchronizer. That case was not run.


Not checked
-----------

The placed netlist with the trees (and the region) was proved equal to the RTL by ``make equivalence``
(EQUIVALENT, register by register, with scan_en and scan_mode held low). The sign-off's own reset figures
were not compared. The reset X simulation of the final netlist passed (``RESET X PASS: sym_valid, hreadyout
and hresp known in all 400 samples from the end of the minimum reset``), and so did the scan shift
simulation through every chain (``SCAN SHIFT PASS``). One before run failed once with a Tcl parse error while its script was being
edited, and was run again.
