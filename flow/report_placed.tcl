source flow/open.tcl
set block [ord::get_db_block]
set out $::env(REPORT_DIR)
file mkdir $out

# slow corner, ideal clocks, derates and uncertainty of the constraints
estimate_parasitics -placement
set summary [file join $out placed_summary.txt]
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
report_checks -path_delay max -sort_by_slack -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout input_pin} -digits 3 \
  > [file join $out placed_timing.rpt]
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 3 > [file join $out placed_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out placed_limits.rpt]
report_design_area > [file join $out placed_area.rpt]

# lane results from the last lane, in the north-west channel, to the accumulator at the south-east corner
# This is the longest crossing of the die, so it is read before any other path.
set last_lane [expr {$::env(LANES) - 1}]
set lane_pattern [format {^gen_lane\\?\[%d\\?\]\.u_lane[./]} $last_lane]
set lane_registers {}
set accumulator_registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp $lane_pattern [$inst getName]]} {
    lappend lane_registers [$inst getName]
  } elseif {[string match u_accumulator.* [$inst getName]]} {
    lappend accumulator_registers [$inst getName]
  }
}
if {![llength $lane_registers] || ![llength $accumulator_registers]} {
  error "no registers of lane $last_lane or of the accumulator"
}
set lane_paths [find_timing_paths -path_delay max -from [get_cells $lane_registers] -to [get_cells $accumulator_registers]]
if {![llength $lane_paths]} {
  error "no path from lane $last_lane to the accumulator"
}
set lane_slack [get_property [lindex $lane_paths 0] slack]
report_checks -path_delay max -from [get_cells $lane_registers] -to [get_cells $accumulator_registers] \
  -fields {slew cap fanout} -digits 3 > [file join $out placed_lane_result.rpt]

# failing endpoints by clock
set failing 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
}

# utilization of cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# routing estimate
# a trial global route, kept out of the checkpoint, counts the crowded routing cells
set congestion [file join $out placed_congestion.rpt]
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
set crowded 0
if {[file exists $congestion]} {
  set file [open $congestion]
  set crowded [regexp -all {violation type} [read $file]]
  close $file
}

set text [format "placed slow corner: wns %.3f ns, tns %.2f ns, failing endpoints %d, hold %.3f ns\n" \
  [expr {$worst * 1e9}] [expr {$total * 1e9}] $failing [expr {$hold * 1e9}]]
append text [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%\n" \
  $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
append text [format "lane %d results to the accumulator: slack %.3f ns\n" $last_lane $lane_slack]
append text "trial global route: $crowded crowded routing cells\n"
puts -nonewline $text
set file [open $summary w]
puts -nonewline $file $text
close $file
