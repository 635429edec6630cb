set ::clock_tree_built 1
source [file join [file dirname [info script]] backend.tcl]
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].$corner.spef
}
report_stage eco_in

# One round on extracted wires: repair, place the changed cells and route the design again. A routed design
# with margin passes unchanged. Hold keeps 0.1 ns here, because sign-off times the fast corner on minimum
# RC, which these parasitics of the nominal rules do not show (0.022 ns here read -0.034 ns there).
# Setup keeps 0.3 ns: inside the round the changed nets are timed on global-route estimates, and on final-3 the
# sym_ready path that this round had passed with its slew buffers read -0.132 ns after routing and extraction
# here and -0.290 ns in sign-off.
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

# The layout tool reads slow data edges up to 1.7 times faster than the timer of sign-off (0.457 ns here
# against 0.768 ns there on one pin), so the round repairs them against 0.3 ns.
set_max_transition 0.3 [current_design]
set slow_edges [sta::max_slew_violation_count]
puts "eco: $slow_edges pins over 0.3 ns"
if {$setup < 0.3e-9 || $hold < 0.1e-9 || $slow_edges > 0} {
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
  remove_fillers
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  global_route -start_incremental
  source [file join [file dirname [info script]] clock_balance.tcl]
  clock_balance sg13g2_buf_4
  # A balance buffer that takes every load of a leaf net leaves that net driving only the buffer, so it joins
  # the trunk and needs its rule.
  # Their wires were drawn for a leaf net, at the default width on any layer, so they are routed again.
  source [file join [file dirname [info script]] trunk_rule.tcl]
  retrunk [ord::get_db_block]
  set_clock_uncertainty -hold 0.1 $sram_clock_pins
  repair_design
  repair_timing -setup -setup_margin 0.3 {*}[tool_options repair_setup]
  repair_timing -hold -hold_margin 0.1 {*}[tool_options repair_hold]
  source [file join [file dirname [info script]] stack_repeaters.tcl]
  stack_repeaters sg13g2_buf_4 $::env(MACRO_HALO) eco_stack_repeater
  global_connect
  repair_design
  set_clock_uncertainty -hold 0.05 $sram_clock_pins
  detailed_placement
  global_connect
  global_route -end_incremental

  route_again eco
  check_antennas -report_file [file join $report_dir eco_antenna.rpt]
}

read_constraints
save_stage
write_sdc $::env(STAGE_OUTPUT).sdc
