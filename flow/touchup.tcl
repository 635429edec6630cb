set ::clock_tree_built 1
source [file join [file dirname [info script]] backend.tcl]
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].$corner.spef
}

# Three passes, each on the extraction of the one before, because new routes can read over the target where the
# old ones did not. The first two route the whole design again. The last routes only what it changes, so that
# the wires it judged stay as they were.
set passes [dict create 13_eco touchup 14_touchup retouch 15_retouch finish]
set pass [dict get $passes [file rootname [file tail $::env(STAGE_INPUT)]]]
report_stage ${pass}_in

# A round on the extracted wires, against a target derived in the specification (section Release 2.0,
# Transition target of the touch-up). The driver of each net that reads over 0.4 ns gets the next size up, for
# up to three sizes. A design with no such net and with setup margin passes unchanged.
set limit 0.4
set_max_transition $limit [current_design]
proc slow_drivers {skip} {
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
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {$cell in $skip} continue
    if {[get_property $pin direction] eq "input"} {
      dict lappend drivers $cell $name
    } else {
      dict set drivers $cell {}
    }
  }
  return $drivers
}
set repeated {}
set drivers [slow_drivers $repeated]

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

# centre of a pin in microns
proc pin_centre {name} {
  set block [ord::get_db_block]
  lassign [split $name /] inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "touch-up: no instance $inst_name"
  }
  set box [[$inst findITerm $pin_name] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Setup is repaired here too, on the extracted wires. The ECO round repairs it on global-route estimates, and its
# rerouting round the congested band beside the west column took the first layout of the mended RTL from
# +0.381 ns to -0.390 ns, which nothing after it repaired.
set setup [sta::worst_slack_cmd max]
puts [format "touch-up: %s pass, %d drivers of nets over %s ns, setup %.3f ns" $pass [dict size $drivers] $limit \
  [expr {$setup * 1e9}]]
if {[dict size $drivers] || $setup < 0.1e-9} {
  remove_fillers
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  global_route -start_incremental
  # A driver at its largest size, or of a cell with one size such as a hold delay cell, cannot reach the target
  # by sizing: on the first release 2.0 layout one sg13g2_buf_16 still drove 0.51 ns over 1,039 um of a detour.
  # Its slow loads get a repeater halfway from the driver, and the net is judged no more, because its old
  # extracted wire no longer holds.
  for {set round 1} {$round <= 4 && [dict size $drivers]} {incr round} {
    dict for {name loads} $drivers {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set bigger [next_size $master]
      # the reset trees are dont_touch against repair, which strung them into chains, not against this step
      set inst [sta::sta_to_db_inst $cell]
      set kept [$inst isDoNotTouch]
      if {$bigger ne ""} {
        $inst setDoNotTouch 0
        replace_cell $cell $bigger
        $inst setDoNotTouch $kept
        puts "touch-up: $name from $master to $bigger"
        continue
      }
      set output [get_pins -of_objects $cell -filter "direction == output"]
      # Only the driver's own pin read over the target (an sg13g2_and2_2 on the four-lane die), so the repeater
      # takes every load of its net.
      if {![llength $loads]} {
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
          lappend loads [get_full_name $load]
        }
      }
      if {![llength $loads]} {
        error "touch-up: $name ($master) has no larger size and drives no load"
      }
      lassign [pin_centre [get_full_name $output]] x y
      set sum_x 0.0
      set sum_y 0.0
      foreach load $loads {
        lassign [pin_centre $load] load_x load_y
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
      }
      set at [list [expr {($x + $sum_x / [llength $loads]) / 2}] [expr {($y + $sum_y / [llength $loads]) / 2}]]
      set stem ${pass}_repeater_[llength $repeated]
      set net [sta::sta_to_db_net [get_nets -of_objects $output]]
      set objects [list $inst $net]
      foreach load $loads {
        lappend objects [sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]]
      }
      set marks [lmap object $objects {$object isDoNotTouch}]
      foreach object $objects {
        $object setDoNotTouch 0
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] -location $at \
        -buffer_name $stem -net_name ${stem}_net
      foreach object $objects mark $marks {
        $object setDoNotTouch $mark
      }
      set new_net [get_nets -of_objects [get_pins [lindex $loads 0]]]
      set repeater [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
      [sta::sta_to_db_inst $repeater] setDoNotTouch $kept
      [sta::sta_to_db_net $new_net] setDoNotTouch $kept
      lappend repeated $name
      puts [format "touch-up: %s (%s) has no larger size; repeater %s at (%.1f, %.1f) for %d loads" \
        $name $master $stem {*}$at [llength $loads]]
    }
    set drivers [slow_drivers $repeated]
    puts "touch-up: round $round leaves [dict size $drivers] drivers of nets over $limit ns"
  }
  if {$setup < 0.1e-9} {
    repair_timing -setup -setup_margin 0.1 {*}[tool_options repair_setup]
  }
  if {[dict size $drivers] && $pass eq "finish"} {
    error "touch-up: [dict size $drivers] drivers still over $limit ns: [dict keys $drivers]"
  } elseif {[dict size $drivers]} {
    puts "touch-up: [dict size $drivers] drivers still over $limit ns, for the next pass: [dict keys $drivers]"
  }

  # A tree buffer that grew moves every sink below it: one on the lane 2 chip buffer's branch put that SRAM
  # 0.17 ns ahead of its capture registers. The balance of the ECO round is done again on the resized tree.
  source [file join [file dirname [info script]] clock_balance.tcl]
  clock_balance sg13g2_buf_4
  # The last pass's balance comes after every hold repair: on fifth-3.0 its delay buffer on the two earliest port
  # registers left their input paths at +0.102 ns in the sign-off, against +0.142 ns on the frozen RTL's layout.
  # That pass, whose routes stay, repairs hold again, to 0.12 ns, since the two timers part by a few hundredths on
  # single paths either way (+0.104 ns in the sign-off where that pass's input read +0.070 ns on fifth-3.0).
  if {$pass eq "finish"} {
    set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
    set_clock_uncertainty -hold 0.1 $sram_clock_pins
    repair_timing -hold -hold_margin 0.12 {*}[tool_options repair_hold]
    set_clock_uncertainty -hold 0.05 $sram_clock_pins
  }
  source [file join [file dirname [info script]] trunk_rule.tcl]
  set new_trunk [retrunk [ord::get_db_block]]
  detailed_placement
  global_connect
  global_route -end_incremental
  if {$pass eq "finish"} {
    route_detail $pass $new_trunk
  } else {
    route_again $pass
  }

  # the detailed wires can still break the antenna rule where they left the global routes
  for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
      -output_drc [file join $report_dir ${pass}_drc.rpt] {*}[tool_options detailed_route]
  }
  check_antennas -report_file [file join $report_dir ${pass}_antenna.rpt]
}

# the router's tapers on the trunk drawn again at the rule's width, once the last routing is done
if {$pass eq "finish"} {
  source [file join [file dirname [info script]] trunk_clearance.tcl]
  remove_grid_pad_clearance [ord::get_db_block]
  source [file join [file dirname [info script]] trunk_tapers.tcl]
  widen_trunk_tapers [ord::get_db_block] $report_dir
}

read_constraints
save_stage
write_sdc $::env(STAGE_OUTPUT).sdc
