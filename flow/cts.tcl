source [file join [file dirname [info script]] backend.tcl]
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_macro {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK"}
}

proc capture_clock_pins {macro} {
  set pins {}
  foreach it [$macro getITerms] {
    if {![string match "A_DOUT*" [[$it getMTerm] getName]] || [$it getNet] eq "NULL"} {
      continue
    }
    foreach load [[$it getNet] getITerms] {
      set flop [$load getInst]
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [$flop findITerm CLK] ne "NULL"} {
        lappend pins [$flop findITerm CLK]
      }
    }
  }
  lsort -unique $pins
}

# chains are stitched after the first global placement; a placed design without them gets them here
set scan_out_driver [[[$block findBTerm {scan_out[1]}] getNet] getITerms]
set stitched 0
foreach it $scan_out_driver {
  if {[$it isOutputSignal] && [[$it getInst] findITerm SCD] eq "NULL" && ![string match "*tie*" [[[$it getInst] getMaster] getName]]} {
    set stitched 1
  }
}
if {!$stitched} {
  source [file join [file dirname [info script]] stitch.tcl]
  global_connect
  detailed_placement
}

# The lane regions have done their work in placement. Tree and repair buffers join no group, and a region
# keeps them out, which put leaf buffers hundreds of microns from their registers, so the regions go here.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# unit clock gates beside the clock root, at the south edge of the middle column
set gates {}
foreach inst [$block getInsts] {
  if {[string match "*u_cg*" [$inst getName]] && [$inst findITerm GCLK] ne "NULL"} {
    lappend gates $inst
  }
}
lassign [centre [[$block findBTerm clk_core] getBBox]] root_x root_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {max($root_y, [[$block getCoreArea] yMin])}]
set gate_pitch [expr {16 * [$db getDbuPerMicron]}]
set per_row 4
set index 0
foreach gate [lsort -dictionary $gates] {
  set column [expr {$index % $per_row - $per_row / 2}]
  set row [expr {$index / $per_row}]
  $gate setLocation [expr {$root_x + $column * $gate_pitch}] [expr {$root_y + (6 + 2 * $row) * $row_height}]
  $gate setPlacementStatus PLACED
  incr index
}
puts "cts: [llength $gates] unit clock gates placed beside the root"

# An SRAM whose capture registers share its clock net gets a branch buffer that drives them all, so that the
# tree puts both below one node. A chip buffer is written on the ungated clock and read on its lane's gated one,
# so its registers stay where they are.
set branch_cell [$db findMaster sg13g2_buf_8]
foreach macro [$block getInsts] {
  if {![is_macro $macro]} {
    continue
  }
  set clock_pin [$macro findITerm A_CLK]
  set clock_net [$clock_pin getNet]
  set shared {}
  foreach pin [capture_clock_pins $macro] {
    if {[$pin getNet] eq $clock_net} {
      lappend shared $pin
    }
  }
  if {![llength $shared]} {
    puts "cts: [$macro getName] is captured on another clock net"
    continue
  }
  set name "[string map {. _ \\ {} [ _ ] _ / _} [$macro getName]]_clock_branch"
  set buffer [odb::dbInst_create $block $branch_cell $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm X] connect $net
  foreach pin [concat [list $clock_pin] $shared] {
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation {*}[centre [$clock_pin getBBox]]
  $buffer setPlacementStatus PLACED
  puts "cts: [$macro getName] and [llength $shared] capture registers on branch $name"
}
global_connect
detailed_placement

# Clock nets above the leaf level will be routed on the trunk layers, which the tree is sized for.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The tree is built to 0.2 ns at the slow corner, because sign-off holds clock pins to 150 ps at the typical one.
# The constraints are read again after the tree, which restores the 0.25 ns limit.
set_max_transition 0.2 -clock_path [all_clocks]
clock_tree_synthesis -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 \
  -apply_ndr none \
  {*}[tool_options cts]

# The spare flip-flops are sinks of the tree now, and are kept from every later change like the other spares.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flip-flops kept from change"

# Each root buffer sits in the row along its clock pin's edge, with the track of its input pin that the via stack
# takes straight over the pin, so that the port net is one vertical run on the pin's own layer. It is kept there
# through every later legalization.
set track_pitch [[$db getTech] findLayer Metal4]
set track_pitch [$track_pitch getPitchX]
foreach port {clk_core hclk} {
  set bterm [$block findBTerm $port]
  set loads {}
  foreach it [[$bterm getNet] getITerms] {
    if {[$it isInputSignal]} {
      lappend loads $it
    }
  }
  if {[llength $loads] != 1} {
    error "cts: $port drives [llength $loads] pins, not one root buffer"
  }
  set root [[lindex $loads 0] getInst]
  set input [[lindex $loads 0] getMTerm]
  lassign [centre [$input getBBox]] input_x
  set offset [expr {round(double($input_x) / $track_pitch) * $track_pitch}]
  lassign [centre [$bterm getBBox]] pin_x pin_y
  set core [$block getCoreArea]
  set row_y [expr {$pin_y < ([$core yMin] + [$core yMax]) / 2 ? [$core yMin] : [$core yMax] - $row_height}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $row_y} {
      $root setOrient [$row getOrient]
    }
  }
  $root setLocation [expr {$pin_x - $offset}] $row_y
  $root setPlacementStatus FIRM
  puts [format "cts: root buffer %s over %s at (%.2f, %.2f)" [$root getName] $port \
    [ord::dbu_to_microns [expr {$pin_x - $offset}]] [ord::dbu_to_microns $row_y]]
}
detailed_placement

# trunk rule above the leaf level
source [file join [file dirname [info script]] trunk_rule.tcl]
assign_trunk_rule $block

# the tree evened out again with the trunk rule in place
run_hook clock_tree_built

# stronger drivers on the branches that clock spares alone
source [file join [file dirname [info script]] spare_branches.tcl]
strengthen_spare_branches $block

# The tree clocks each SRAM early, for its read path. Delay cells on the SRAM clock pin bring it to within
# 0.08 ns ahead of its latest capture register, inside the 0.15 ns that the read path allows.
estimate_parasitics -placement
proc arrival {pin} {
  get_property $pin arrival_max_rise
}
foreach macro [$block getInsts] {
  if {![is_macro $macro]} {
    continue
  }
  set name [$macro getName]
  set clock_pin [get_pins $name/A_CLK]
  set captures {}
  foreach pin [capture_clock_pins $macro] {
    lappend captures [arrival [get_pins [[$pin getInst] getName]/CLK]]
  }
  set early [tcl::mathfunc::min {*}$captures]
  set late [tcl::mathfunc::max {*}$captures]
  set before [arrival $clock_pin]
  set index 0
  while {[arrival $clock_pin] < $late - 0.08 && $index < 12} {
    set stem "[string map {. _ \\ {} [ _ ] _ / _} $name]_clock_delay_$index"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $clock_pin -location [lmap value [centre [[$macro findITerm A_CLK] getBBox]] {ord::dbu_to_microns $value}] \
      -buffer_name $stem -net_name ${stem}_net
    estimate_parasitics -placement
    incr index
  }
  puts [format "cts: %s clock %.3f ns, now %.3f ns after %d delay cells, captures %.3f to %.3f ns" \
    $name $before [arrival $clock_pin] $index $early $late]
}

assign_trunk_rule $block

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage cts_built

# Hold into the SRAMs is repaired with 0.1 ns more margin, because their inputs need up to 1.05 ns of hold at
# the slow corner and the placed estimate reads them short. The extra uncertainty lives only in this session.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.15 $sram_clock_pins
repair_design
repair_timing -setup -setup_margin 0.05 {*}[tool_options repair_setup]
repair_timing -hold -hold_margin 0.05 {*}[tool_options repair_hold]
source [file join [file dirname [info script]] stack_repeaters.tcl]
stack_repeaters sg13g2_buf_4 $::env(MACRO_HALO) cts_stack_repeater
global_connect
repair_design
detailed_placement
check_placement
global_connect

read_constraints
set_clock_uncertainty -hold 0.05 $sram_clock_pins
estimate_parasitics -placement
report_stage cts
save_stage
