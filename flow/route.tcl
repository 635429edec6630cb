set ::clock_tree_built 1
source [file join [file dirname [info script]] backend.tcl]
read_constraints

# Constant inputs take their own tie cells. Placement and the tree hung buffer chains behind the tie cells,
# which the timer of sign-off reads as slow edges (1.48 ns at the reset pins). Each load gets the tie of
# its constant from a cell shared with at most seven others within 20 um, and the chains go. A tree that
# reaches a port stays as it is.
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
  if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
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

# Signals use Metal2 to Metal5, pins reach down to Metal1. Clock nets above the leaf level keep to the trunk
# layers, and TopMetal2 is left to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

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

# via stacks over the trunk pins
# Where a signal has taken the track over a trunk pin, the router reaches the pin with a jog of up to two tracks
# on Metal1 to Metal3, which is trunk wire off the trunk layers. Each trunk pin therefore gets a stack of vias up
# to Metal5 at a crossing of tracks inside it before detailed routing, and the trunk wire starts from its top.
# A stack stops below a layer where the grid or another stack is too close.
set tech [$db getTech]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set stack_vias {{Via1_XY Via1_YY} Via2_YX Via3_XY Via4_YX}
set via_pads [dict create]
foreach names $stack_vias {
  foreach name $names {
    foreach box [[$tech findVia $name] getBoxes] {
      if {[[$box getTechLayer] getType] eq "ROUTING"} {
        dict set via_pads $name [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set track_x [[$block findTrackGrid [$tech findLayer Metal2]] getGridX]
set track_y [[$block findTrackGrid [$tech findLayer Metal3]] getGridY]
lassign [list [lindex $track_x 0] [expr {[lindex $track_x 1] - [lindex $track_x 0]}]] origin_x step_x
lassign [list [lindex $track_y 0] [expr {[lindex $track_y 1] - [lindex $track_y 0]}]] origin_y step_y
set bin [expr {10 * [$db getDbuPerMicron]}]

set obstacles [dict create]
proc add_obstacle {layer box owner} {
  upvar obstacles obstacles bin bin
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend obstacles "$layer $bx $by" [list {*}$box $owner]
    }
  }
}
proc obstacle_near {layer box gap owner} {
  upvar obstacles obstacles bin bin
  lassign $box x0 y0 x1 y1
  for {set bx [expr {($x0 - $gap) / $bin}]} {$bx <= ($x1 + $gap) / $bin} {incr bx} {
    for {set by [expr {($y0 - $gap) / $bin}]} {$by <= ($y1 + $gap) / $bin} {incr by} {
      if {![dict exists $obstacles "$layer $bx $by"]} {
        continue
      }
      foreach other [dict get $obstacles "$layer $bx $by"] {
        lassign $other a0 b0 a1 b1 who
        if {$who ne $owner && $a0 < $x1 + $gap && $a1 > $x0 - $gap && $b0 < $y1 + $gap && $b1 > $y0 - $gap} {
          return 1
        }
      }
    }
  }
  return 0
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in {Metal2 Metal3 Metal4 Metal5}} {
          add_obstacle $layer $shape grid
        }
      }
    }
  }
}

# pad of a via at a point
proc pad_box {name layer x y} {
  upvar via_pads via_pads
  lassign [dict get $via_pads $name $layer] x0 y0 x1 y1
  list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
}

set encoder [odb::dbWireEncoder]
set pins 0
set stacks 0
set full 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [[$net getNonDefaultRule] getName] ne "clock_trunk"} {
    continue
  }
  set shapes {}
  foreach it [$net getITerms] {
    foreach geometry [$it getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list $it [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$rect area]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list $bterm [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$box getDX] * [$box getDY]}]]
      }
    }
  }

  # one crossing of tracks per pin, nearest the middle of the largest shape that holds the first pad
  set chosen [dict create]
  foreach shape [lsort -integer -decreasing -index 6 $shapes] {
    lassign $shape pin layer x0 y0 x1 y1
    if {[dict exists $chosen $pin]} {
      continue
    }
    set level [lsearch $trunk_layers $layer]
    if {$level < 0 || $level >= [llength $stack_vias] - 1} {
      continue
    }
    set best ""
    foreach name [lindex $stack_vias $level] {
      lassign [dict get $via_pads $name $layer] px0 py0 px1 py1
      set first_x [expr {$origin_x + $step_x * int(ceil(double($x0 - $px0 - $origin_x) / $step_x))}]
      set first_y [expr {$origin_y + $step_y * int(ceil(double($y0 - $py0 - $origin_y) / $step_y))}]
      for {set x $first_x} {$x + $px1 <= $x1} {incr x $step_x} {
        for {set y $first_y} {$y + $py1 <= $y1} {incr y $step_y} {
          set distance [expr {abs(2 * $x - $x0 - $x1) + abs(2 * $y - $y0 - $y1)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y $name]
          }
        }
      }
    }
    if {$best ne ""} {
      dict set chosen $pin [list $level {*}[lrange $best 1 end]]
    }
  }
  incr pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]

  dict for {pin place} $chosen {
    lassign $place level x y first
    set vias {}
    for {set index $level} {$index < [llength $stack_vias]} {incr index} {
      set name [expr {$index == $level ? $first : [lindex $stack_vias $index]}]
      set blocked 0
      foreach side [expr {$index == $level ? 1 : {0 1}}] {
        set layer [lindex $trunk_layers [expr {$index + $side}]]
        set gap [[$tech findLayer $layer] getSpacing]
        if {$layer in {Metal4 Metal5}} {
          set gap [expr {2 * $gap}]
        }
        if {[obstacle_near $layer [pad_box $name $layer $x $y] $gap [$net getName]]} {
          set blocked 1
        }
      }
      if {$blocked} {
        break
      }
      lappend vias $name
    }
    if {![llength $vias]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
    } else {
      $encoder append $wire
    }
    set layer [$tech findLayer [lindex $trunk_layers $level]]
    $encoder newPath $layer ROUTED [$trunk_rule getLayerRule $layer]
    $encoder addPoint $x $y
    set index $level
    foreach name $vias {
      $encoder addTechVia [$tech findVia $name]
      incr index
      add_obstacle [lindex $trunk_layers $index] [pad_box $name [lindex $trunk_layers $index] $x $y] [$net getName]
    }
    $encoder end
    incr stacks
    if {$index == [llength $stack_vias]} {
      incr full
    }
  }
}
puts "route: via stacks on $stacks of $pins trunk pins, $full of them up to Metal5"

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc [file join $report_dir route_drc.rpt] {*}[tool_options detailed_route]
check_antennas -report_file [file join $report_dir route_antenna.rpt]

save_stage
