define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(STAGE_INPUT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Parasitics go through SPEF, where a name with the hierarchy divider reads back as a path into a module and a
# net named like an instance as a pin of it. Either way the net loses its parasitics, so such names change
# before every checkpoint. Repair names its new cells after their module with the divider.
proc flat_names {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string first / [$inst getName]] >= 0} {
      $inst rename [string map {/ .} [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[string first / [$net getName]] >= 0} {
      $net rename [string map {/ .} [$net getName]]
    }
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
}

proc save_stage {} {
  flat_names
  file mkdir [file dirname $::env(STAGE_OUTPUT)]
  write_db $::env(STAGE_OUTPUT).odb
  write_def $::env(STAGE_OUTPUT).def
  write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $::env(STAGE_OUTPUT).v
}

# The scan enable and mode select stay free during repair, so that shift paths get hold repair next to the
# functional ones. Sign-off holds them by case analysis in each mode.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports {scan_en scan_mode}]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(SET_RC_TCL)
}

proc report_stage {stage} {
  set file [file join $::report_dir $stage.rpt]
  report_worst_slack -max -digits 3 > $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -min -digits 3 >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 3 >> $file
  report_clock_skew -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $file
  report_design_area >> $file
  puts "$stage: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, tns [sta::format_time [sta::total_negative_slack_cmd max] 3] ns, hold [sta::format_time [sta::worst_slack_cmd min] 3] ns"
}

# options and steps that only one layout tool knows come from its own hook file
proc tool_options {step} {
  if {[info exists ::tool_options] && [dict exists $::tool_options $step]} {
    return [dict get $::tool_options $step]
  }
  return {}
}

proc run_hook {name args} {
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name {*}$args
  }
}

if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
