set ::clock_tree_built 1
source [file join [file dirname [info script]] backend.tcl]
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].$corner.spef
}
report_stage touchup_in

# A last round on the ECO round's extracted wires. Sign-off reads the slowest edges of the routed design up to
# 1.15 times slower than this tool (0.574 ns there for 0.508 ns here at the end of one net after the ECO round
# of signoff-4), so the driver of each net whose edge this tool reads over 0.4 ns gets the next size up, and
# only what that moves is placed and routed again. A design with no such net passes unchanged.
set limit 0.4
set_max_transition $limit [current_design]
proc slow_drivers {} {
  with_output_to_variable report {report_check_types -max_slew -violators -digits 3}
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "touch-up: cannot find pin $name"
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "touch-up: net [get_full_name $net] has no single driver"
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  return $drivers
}
set drivers [slow_drivers]

# the next drive strength of the same function
proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells ${stem}*] {
    set name [get_property $cell name]
    set rest [string range $name [string length $stem] end]
    if {[string is integer -strict $rest] && $rest > $size && ($best eq "" || $rest < [lindex $best 0])} {
      set best [list $rest $name]
    }
  }
  return [lindex $best 1]
}

puts "touch-up: [dict size $drivers] drivers of nets over $limit ns"
if {[dict size $drivers]} {
  remove_fillers
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  global_route -start_incremental
  # One size up left a long net at 0.558 ns in sign-off, so the wires stay as they are while the drivers still
  # over the limit grow again, for up to three sizes.
  for {set round 1} {$round <= 3 && [dict size $drivers]} {incr round} {
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set bigger [next_size $master]
      if {$bigger eq ""} {
        puts "touch-up: $name ($master) has no larger size"
        continue
      }
      replace_cell $cell $bigger
      puts "touch-up: $name from $master to $bigger"
    }
    set drivers [slow_drivers]
    puts "touch-up: round $round leaves [dict size $drivers] drivers of nets over $limit ns"
  }

  # A tree buffer that grew moves every sink below it: one on the lane 2 chip buffer's branch put that SRAM
  # 0.17 ns ahead of its capture registers. The balance of the ECO round is done again on the resized tree.
  source [file join [file dirname [info script]] clock_balance.tcl]
  clock_balance sg13g2_buf_4
  source [file join [file dirname [info script]] trunk_rule.tcl]
  set new_trunk [retrunk [ord::get_db_block]]
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_placement
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  source [file join [file dirname [info script]] trunk_stacks.tcl]
  place_trunk_stacks [ord::get_db_block] $new_trunk
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc [file join $report_dir touchup_drc.rpt] {*}[tool_options detailed_route]
  check_antennas -report_file [file join $report_dir touchup_antenna.rpt]
}

read_constraints
save_stage
write_sdc $::env(STAGE_OUTPUT).sdc
