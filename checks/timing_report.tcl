source [file join [file dirname [info script]] load_routed.tcl]
set mode $::env(MODE)

set endpoints [llength [all_registers -data_pins]]
if {$endpoints == 0} {
  error "no register data pins: the design was not read"
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1e-3 || abs($hold) > 1e-3} {
  error "setup or hold slack unbounded: no constrained path"
}
set tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]

set report [file join $::env(CHECK_DIR) timing_${mode}_$corner.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set line [format "timing %s %s: setup %.3f ns, tns %.3f ns, hold %.3f ns, hold tns %.3f ns" $mode $corner \
  [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] [expr {$hold_tns * 1e9}]]
puts $line
set summary [open [file join $::env(CHECK_DIR) timing_summary.txt] a]
puts $summary $line
close $summary
if {$setup < 0 || $hold < 0} {
  puts "FAIL: $mode at $corner misses timing"
  exit 1
}
