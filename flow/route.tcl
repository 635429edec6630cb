set ::clock_tree_built 1
source [file join [file dirname [info script]] backend.tcl]
read_constraints

# Constant inputs take their own tie cells. Placement and the tree hung buffer chains behind the tie cells,
# which the timer of sign-off reads as slow edges (1.48 ns at the reset pins). Each load gets the tie of
# its constant from a cell shared with at most seven others within 20 um, and the chains go. A tree that
# reaches a port stays as it is, and so do the spare cells' ties.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set tie_master [dict create 1 [$db findMaster sg13g2_tiehi] 0 [$db findMaster sg13g2_tielo]]
set tie_pin [dict create 1 L_HI 0 L_LO]
set old_ties {}
set chain_cells {}
set groups [dict create]
set moved 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} {
    continue
  }
  set value [expr {$master eq "sg13g2_tiehi"}]
  set cells {}
  set loads {}
  set port 0
  set todo [list [list [[$inst findITerm [dict get $tie_pin $value]] getNet] $value]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net level
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      set port 1
    }
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} {
        continue
      }
      set cell [$it getInst]
      set name [[$cell getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
        lappend cells $cell
        lappend todo [list [[$cell findITerm X] getNet] $level]
      } elseif {[string match sg13g2_inv_* $name]} {
        lappend cells $cell
        lappend todo [list [[$cell findITerm Y] getNet] [expr {!$level}]]
      } else {
        lappend loads [list $it $level]
      }
    }
  }
  if {$port || ![llength $cells]} {
    continue
  }
  lappend old_ties $inst
  lappend chain_cells {*}$cells
  foreach load $loads {
    lassign $load it level
    lassign [lmap value [list [[$it getBBox] xMin] [[$it getBBox] yMin]] {expr {$value / (20 * $dbu)}}] gx gy
    dict lappend groups [list $level $gx $gy] $it
    incr moved
  }
}
set ties 0
dict for {key pins} $groups {
  set level [lindex $key 0]
  for {set start 0} {$start < [llength $pins]} {incr start 8} {
    set group [lrange $pins $start [expr {$start + 7}]]
    set tie [odb::dbInst_create $block [dict get $tie_master $level] "constant_tie_$ties"]
    set net [odb::dbNet_create $block "constant_tie_${ties}_net"]
    [$tie findITerm [dict get $tie_pin $level]] connect $net
    foreach it $group {
      $it disconnect
      $it connect $net
    }
    set box [[lindex $group 0] getBBox]
    $tie setLocation [$box xMin] [$box yMin]
    $tie setPlacementStatus PLACED
    incr ties
  }
}
foreach cell [concat [lsort -unique $chain_cells] $old_ties] {
  set nets {}
  foreach it [$cell getITerms] {
    if {[$it getNet] ne "NULL" && [$it isOutputSignal]} {
      lappend nets [$it getNet]
    }
  }
  odb::dbInst_destroy $cell
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "route: $moved constant inputs on $ties tie cells, [llength [lsort -unique $chain_cells]] cells behind tie cells removed"
global_connect
detailed_placement

layer_adjustments
global_route -congestion_report_file [file join $report_dir route_congestion.rpt] {*}[tool_options global_route]
estimate_parasitics -global_routing
report_stage global_route

# repair on global routes
global_route -start_incremental
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.15 $sram_clock_pins
repair_design
repair_timing -setup -setup_margin 0.03 {*}[tool_options repair_setup]
repair_timing -hold -hold_margin 0.05 {*}[tool_options repair_hold]
source [file join [file dirname [info script]] stack_repeaters.tcl]
stack_repeaters sg13g2_buf_4 $::env(MACRO_HALO) route_stack_repeater
global_connect
repair_design
set_clock_uncertainty -hold 0.05 $sram_clock_pins
detailed_placement
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement
global_connect

# Plain fill cells only: the decap cells break Metal1 spacing (M1.b) next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# trunk wire kept clear of the grid's via pads, then via stacks over the trunk pins
source [file join [file dirname [info script]] trunk_clearance.tcl]
add_grid_pad_clearance $block
source [file join [file dirname [info script]] trunk_stacks.tcl]
place_trunk_stacks $block [trunk_nets $block]


detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc [file join $report_dir route_drc.rpt] {*}[tool_options detailed_route]
check_antennas -report_file [file join $report_dir route_antenna.rpt]

save_stage
