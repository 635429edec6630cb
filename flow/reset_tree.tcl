# Each synchronized reset is rebuilt as a tree of strong buffers from the positions of its loads. Repair made
# chains of small buffers from it (39 on the way to the power iteration's phase register of release 1.0), so the
# trees are marked dont_touch for every later repair and sized here to stay well inside the slew limit.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set fanout 8
set leaf_cell sg13g2_buf_8
set upper_cell sg13g2_buf_16
set max_hop [ord::microns_to_dbu 400.0]
set margin [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 20.0}]]

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# input pins behind a net, through buffers, and the buffers passed
proc fan_out {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $buffers
}

# register clear pins, by the timer
set clear_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set clear_pins [sta::sta_to_db_pin $pin] 1
}

# A reset port clears its synchronizer directly, and each cell that reads the port and drives clear pins (a
# scan-mode select) drives a reset of the rest of the design. The core reset has two: its plain reset, and the
# one that asserts at a clock edge for the finger table's requesters, which repair had strung into a chain of
# 40 small buffers across the die.
set resets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  lassign [fan_out [$bterm getNet]] loads
  set synchronizer {}
  foreach load $loads {
    if {[dict exists $clear_pins $load]} {
      lappend synchronizer [$load getInst]
    }
  }
  if {![llength $synchronizer]} continue
  set roots {}
  foreach load $loads {
    set inst [$load getInst]
    if {[[$inst getMaster] isSequential]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set clears 0
      foreach reached [lindex [fan_out [$output getNet]] 0] {
        incr clears [dict exists $clear_pins $reached]
      }
      if {$clears} {
        lappend roots [list $clears [$output getNet]]
      }
    }
  }
  if {![llength $roots]} {
    error "reset tree: [$bterm getName] clears [llength $synchronizer] registers but has no scan-mode select"
  }
  # the widest tree keeps the port's name
  set index 0
  foreach root [lsort -integer -decreasing -index 0 $roots] {
    lappend resets [expr {$index ? "[$bterm getName]_$index" : [$bterm getName]}] [lindex $root 1]
    incr index
  }
}
if {![llength $resets]} {
  error "reset tree: no port clears a synchronizer"
}

# macro columns, and the channels between their macros
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [expr {[$box xMin] < $middle ? "west" : "east"}]
  dict lappend columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$key eq "west"} {
    set west_edge [expr {max($west_edge, [$box xMax] + $margin)}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin] - $margin)}]
  }
}

proc channel_of {x y} {
  global columns
  dict for {column boxes} $columns {
    set inside 0
    set below 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {($column eq "west" && $x <= $x1) || ($column eq "east" && $x >= $x0)} {
        set inside 1
      }
      if {$y >= $y1} {
        incr below
      }
    }
    if {$inside} {
      return "$column $below"
    }
  }
  return middle
}

proc groups_of {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set count [expr {([llength $points] + $size - 1) / $size}]
  set split [expr {$count / 2 * $size}]
  concat [groups_of [lrange $sorted 0 [expr {$split - 1}]] $size] [groups_of [lrange $sorted $split end] $size]
}

set tree_nets {}
set tree_insts {}
# a buffer inside a placement region joins its group, or legalizing pushes it out of the region
proc add_buffer {name cell x y loads} {
  global block db tree_nets tree_insts
  set master [$db findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
  lappend tree_insts $inst
  lappend tree_nets $net
  return $inst
}

# A branch longer than the hop limit gets repeaters along the way the router will take: into a channel through
# its mouth, elsewhere across and then up or down. Returns the pin that the parent drives.
proc branch {port x y node} {
  global max_hop upper_cell west_edge east_edge repeaters
  lassign $node to_x to_y pin
  set corner [list $to_x $y]
  set channel [channel_of $to_x $to_y]
  if {$channel ne "middle" && [channel_of $x $y] ne $channel} {
    set corner [list [expr {[lindex $channel 0] eq "west" ? $west_edge : $east_edge}] $to_y]
  }
  set first [expr {abs([lindex $corner 0] - $x) + abs([lindex $corner 1] - $y)}]
  set length [expr {$first + abs($to_x - [lindex $corner 0]) + abs($to_y - [lindex $corner 1])}]
  set count [expr {int(ceil($length / double($max_hop))) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set along [expr {$length * $step / ($count + 1)}]
    if {$along <= $first} {
      lassign [list $x $y {*}$corner $along $first] x0 y0 x1 y1 at span
    } else {
      lassign [list {*}$corner $to_x $to_y [expr {$along - $first}] [expr {$length - $first}]] x0 y0 x1 y1 at span
    }
    set fraction [expr {$span > 0 ? $at / double($span) : 0.0}]
    dict incr repeaters $port
    set name ${port}_tree_repeater_[dict get $repeaters $port]
    set inst [add_buffer $name $upper_cell [expr {round($x0 + ($x1 - $x0) * $fraction)}] \
      [expr {round($y0 + ($y1 - $y0) * $fraction)}] [list $pin]]
    set pin [$inst findITerm A]
  }
  return $pin
}

set repeaters [dict create]
foreach {port root} $resets {
  lassign [fan_out $root] loads old
  foreach inst $old {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne $root} {
        foreach load [$net getITerms] {
          $load disconnect
        }
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }

  # Leaves are grouped per channel, and each level groups the one below it, a channel's own until it has one
  # buffer, which then joins the middle column.
  set pools [dict create]
  foreach load $loads {
    lassign [centre [$load getInst]] x y
    dict lappend pools [channel_of $x $y] [list $x $y $load]
  }
  set level 0
  set counts {}
  while {1} {
    set total [tcl::mathop::+ {*}[lmap {key nodes} $pools {llength $nodes}]]
    if {$level > 0 && $total <= $fanout} break
    incr level
    set cell [expr {$level == 1 ? $leaf_cell : $upper_cell}]
    set next [dict create]
    dict for {key nodes} $pools {
      if {$key ne "middle" && [llength $nodes] == 1 && $level > 1} {
        dict lappend next middle {*}$nodes
        dict unset pools $key
      }
    }
    if {[dict exists $next middle]} {
      dict lappend pools middle {*}[dict get $next middle]
      set next [dict create]
    }
    set index 0
    dict for {key nodes} $pools {
      foreach group [groups_of $nodes $fanout] {
        set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
        if {$key eq "middle"} {
          set x [expr {min(max($x, $west_edge), $east_edge)}]
        }
        set name ${port}_tree_${level}_$index
        if {$level == 1} {
          set inputs [lmap node $group {lindex $node 2}]
        } else {
          set inputs [lmap node $group {branch $port $x $y $node}]
        }
        set inst [add_buffer $name $cell $x $y $inputs]
        dict lappend next $key [list $x $y [$inst findITerm A]]
        incr index
      }
    }
    set pools $next
    lappend counts "$index $cell"
  }

  # the root beside the scan-mode select, driving the top level
  set select ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set select [$iterm getInst]
    }
  }
  lassign [centre $select] x y
  set top [concat {*}[dict values $pools]]
  set inputs [lmap node $top {branch $port $x $y $node}]
  set inst [add_buffer ${port}_tree_root $upper_cell $x $y $inputs]
  [$inst findITerm A] connect $root
  lappend tree_nets $root
  puts "reset tree: $port from [$select getName], [llength $loads] loads, [llength $old] old buffers removed,\
    levels (leaf first) [join $counts {, }], root $upper_cell driving [llength $top],\
    [expr {[dict exists $repeaters $port] ? [dict get $repeaters $port] : 0}] repeaters"
}
global_connect

# later repair keeps its hands off the trees
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
set_dont_touch [get_cells [lmap inst $tree_insts {$inst getName}]]
