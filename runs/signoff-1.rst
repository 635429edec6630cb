signoff-1: first whole sign-off run
===================================

``signoff run signoff/baobab_rake.toml`` on the routed design of the flow at commit c03a54a (three lanes),
in both modes at the slow, typical and fast corners, 21 minutes::

    SIGNOFF FAIL baobab_rake (not signed off): 21 passed; failed: mutants, gatesim, structure, power, ir,
    drc, electrical, goals, record
    figures: setup_slack_ns=0.22533 hold_slack_ns=0.083714 clock_skew_ns=0.276 clock_slew_ps=107.3
             port_skew_ns=0.131 lines_percent=98.2 branches_percent=95.8 logic_cells=87697
             die_area_um2=4.9499e+06 utilisation_pct=58.9 drc_violations=7 router_violations=0

Setup and hold pass in both modes at every corner, and so do the clocks, crossings, equivalence, the RTL
match, LVS, routing, antennas, the grid and coverage. The failures and what followed:

* structure: ``htrans[0]`` is never read. The slave serves SEQ and NONSEQ alike, so the input is listed
  under ``[[allow]]`` with that reason.
* drc: seven NW.b1 markers (PWell between NWell regions of different nets under 1.8 um), all at SRAM pin
  edges and corners, where rows stopped 1 um short of the macros. Rows now stop 2 um short.
* electrical: 16 ports met logic with no buffer, and 67 pins of lane 1 were over the 0.5 ns slew limit at the
  slow corner (worst 0.675 ns). The detailed placement stage now runs ``buffer_ports``.
* gatesim: every run passes on the synthesized netlist; on the final netlist each run stops at once with the
  simulator's report that the inactive region did not converge. power and ir depend on that run and stopped
  with it. A search of the final netlist for a loop of combinational cells, and a trace of every clock pin
  back to its port or clock gate, found neither a loop nor a stray clock; the cause is not found yet.
* mutants: 20 of 30 caught over all modules (66.7%, bar 85%); control logic passes at 90%.
* goals: ``bench_soft_symbol_ksps`` is 1080.1 against the locked 1440, which was written for four lanes.
* record: runs/signoff.csv did not exist yet; the next run is made with ``--record``.

Not run: the kit's extra DRC rules (``[decks] extra_rules = false``), which run on one core and do not fit
the run's time at this size, and the density check.
