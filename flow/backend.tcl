define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(STAGE_INPUT)
set flow_dir [file dirname [file normalize [info script]]]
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

# Signals use Metal2 to Metal5, pins reach down to Metal1. Clock nets above the leaf level keep to the trunk
# layers, and TopMetal2 is left to the chip.
proc layer_adjustments {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.3
  set_global_routing_layer_adjustment Metal3 0.2
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
}

proc trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
      lappend nets $net
    }
  }
  return $nets
}

# detailed routes from the global ones, with antenna cells, fill and the via stacks over the given trunk nets' pins
proc route_detail {name trunk} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  source [file join $::flow_dir trunk_stacks.tcl]
  place_trunk_stacks [ord::get_db_block] $trunk
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc [file join $::report_dir ${name}_drc.rpt] {*}[tool_options detailed_route]
}

# Every signal and clock wire is drawn again from new global routes. A full route of this die takes about two
# minutes, while an incremental one after a round of many repairs takes far longer and moves the nets around the
# congested band beside the west column. The repairs are judged on the extracted wires of the route before,
# whose lengths the new routes keep closely.
proc route_again {name} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  layer_adjustments
  global_route -congestion_report_file [file join $::report_dir ${name}_congestion.rpt] {*}[tool_options global_route]
  route_detail $name [trunk_nets $block]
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
