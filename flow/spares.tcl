# Spare cells for metal-only fixes (the specification, section Spare cells)
#
# Clusters of SPARE_MIX go on a checkerboard lattice of SPARE_PITCH over the standard-cell rows, one more at the
# middle of each unit in SPARE_UNITS, and more wherever a row site is still further than SPARE_PITCH from
# every cluster (beside the SRAMs, whose lattice points fall inside them). On a checkerboard of pitch p every
# point lies within p of a lattice point in Manhattan distance, so the bar SPARE_DISTANCE keeps the rest for
# the spread of a cluster and legalization. Every input is tied low through the cluster's own tie cells, every
# output is left open, and the cells are dont_touch, but for the flip-flops, which the tree builder must be free
# to clock (the clock tree stage marks them once the tree is built). A flip-flop is clocked from the start: by
# hclk in the clusters of SPARE_HCLK_UNITS, by clk_core elsewhere. It is on no scan chain.
# Sourced after global placement, before the first legalization, which places the spares with the rest.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set mix $::env(SPARE_MIX)
lassign $::env(SPARE_TIE) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]
set tie_fanout 8
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach {cell count} $mix {
  if {[$db findMaster $cell] eq "NULL"} {
    error "spares: no cell $cell"
  }
}

# rows, as boxes
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# hard placement blockages (the SRAMs' halos): a row site that reaches into one takes no cell
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# the free stretches of each row between the hard blockages
set stretches {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set cuts {}
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$y1 > $by0 && $y0 < $by1 && $bx1 > $x0 && $bx0 < $x1} {
      lappend cuts [list [expr {max($bx0, $x0)}] [expr {min($bx1, $x1)}]]
    }
  }
  set start $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cx0 cx1
    if {$cx0 > $start} {
      lappend stretches [list $start $y0 $cx0 $y1]
    }
    set start [expr {max($start, $cx1)}]
  }
  if {$start < $x1} {
    lappend stretches [list $start $y0 $x1 $y1]
  }
}

# The free row point nearest to a point, on a stretch at least span long. A cluster in the corridor between an
# SRAM and the west edge is pushed 100 um or more along it by legalization, because the antenna port registers
# fill that corridor, so clusters keep to stretches of SPARE_SPAN.
proc nearest_row_point {x y {span 0}} {
  global stretches
  set best {}
  set best_distance inf
  foreach stretch $stretches {
    lassign $stretch x0 y0 x1 y1
    if {$x1 - $x0 < $span} continue
    set px [expr {min(max($x, $x0), $x1 - 1)}]
    set py [expr {($y0 + $y1) / 2}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $py]
    }
  }
  return $best
}
set span [expr {round($::env(SPARE_SPAN) * $dbu)}]

# cluster centres: the lattice, clamped into the core, each moved to its nearest row point; a point deep inside
# an SRAM is left to the covering step below
set core [$block getCoreArea]
set centres {}
set origins {}
for {set j 0} {[$core yMin] + ($j - 1) * $pitch < [$core yMax]} {incr j} {
  for {set i 0} {[$core xMin] + ($i - 1) * $pitch < [$core xMax]} {incr i} {
    if {($i + $j) % 2} continue
    set x [expr {min([$core xMin] + $i * $pitch, [$core xMax] - 1)}]
    set y [expr {min([$core yMin] + $j * $pitch, [$core yMax] - 1)}]
    set point [nearest_row_point $x $y]
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > $pitch / 2} continue
    set point [nearest_row_point {*}$point $span]
    lappend centres $point
    lappend origins lattice
  }
}
set lattice [llength $centres]

# one cluster at the middle (the median cell) of each unit
foreach unit $::env(SPARE_UNITS) {
  set xs {}
  set ys {}
  set length [string length $unit]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string equal -length $length $unit $name] && [string index $name $length] in {. /} && \
        ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] < 10} {
    error "spares: unit $unit has [llength $xs] placed cells"
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  lappend centres [nearest_row_point $x $y $span]
  lappend origins $unit
}

# more clusters where a row site is still further than the pitch from every cluster (and a row, for the centres'
# snap to row middles), farthest first
# Row sites are sampled every 4.8 um along every row, but where the row reaches into a hard placement blockage; a sample only looks at
# clusters in the bins around it.
proc bin_of {x y} {
  global pitch
  list [expr {$x / $pitch}] [expr {$y / $pitch}]
}
set bins [dict create]
foreach centre $centres {
  dict lappend bins [bin_of {*}$centre] $centre
}
proc distance_to_clusters {x y} {
  global bins
  lassign [bin_of $x $y] bx by
  set best inf
  for {set dx -1} {$dx <= 1} {incr dx} {
    for {set dy -1} {$dy <= 1} {incr dy} {
      set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
      if {![dict exists $bins $key]} continue
      foreach centre [dict get $bins $key] {
        lassign $centre cx cy
        set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
      }
    }
  }
  return $best
}
set step [expr {10 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set samples {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set y [expr {($y0 + $y1) / 2}]
  set spans {}
  foreach box $blockages {
    lassign $box bx0 by0 bx1 by1
    if {$y1 > $by0 && $y0 < $by1} {
      lappend spans [list $bx0 $bx1]
    }
  }
  for {set x $x0} {$x < $x1} {incr x $step} {
    set free 1
    foreach blocked $spans {
      if {$x >= [lindex $blocked 0] && $x < [lindex $blocked 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend samples [list $x $y [distance_to_clusters $x $y]]
    }
  }
}
set added 0
while {1} {
  set worst 0
  set worst_point {}
  foreach sample $samples {
    if {[lindex $sample 2] > $worst} {
      set worst [lindex $sample 2]
      set worst_point [lrange $sample 0 1]
    }
  }
  if {$worst <= $pitch + $row_height} break
  # a cover cluster keeps to a long stretch too, where one lies near enough to help
  set point [nearest_row_point {*}$worst_point $span]
  if {abs([lindex $point 0] - [lindex $worst_point 0]) + abs([lindex $point 1] - [lindex $worst_point 1]) < $pitch / 2} {
    set worst_point $point
  }
  lappend centres $worst_point
  lappend origins fill
  dict lappend bins [bin_of {*}$worst_point] $worst_point
  lassign $worst_point wx wy
  set samples [lmap sample $samples {
    lassign $sample x y distance
    list $x $y [expr {min($distance, abs($x - $wx) + abs($y - $wy))}]
  }]
  incr added
  if {$added > 200} {
    error "spares: more than 200 clusters added to cover the rows"
  }
}
puts [format "spares: %d clusters (%d on the lattice, %d at units, %d to cover the rest); farthest row sample %.1f um" \
  [llength $centres] $lattice [llength $::env(SPARE_UNITS)] $added [expr {double($worst) / $dbu}]]

# the placement region, if any, that holds a point: a cluster inside a region joins its group, which the
# legalizer would otherwise push the cluster out of
proc region_group_at {x y} {
  global block
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

# the clusters' cells, tied and placed about the centre
set clock_nets [dict create clk_core [[$block findBTerm clk_core] getNet] hclk [[$block findBTerm hclk] getNet]]
set index 0
set area 0
set counts [dict create]
set list_file [open $::env(STAGE_OUTPUT).spares w]
puts $list_file "# generated by flow/spares.tcl: cluster, origin, centre x y (um), cell, master"
foreach centre $centres origin $origins {
  lassign $centre cx cy
  set stem [format spare_%03d $index]
  set clock clk_core
  if {$origin in $::env(SPARE_HCLK_UNITS)} {
    set clock hclk
  }
  set cells {}
  foreach {cell count} $mix {
    regsub {^sg13g2_} $cell {} short
    for {set k 0} {$k < $count} {incr k} {
      lappend cells [odb::dbInst_create $block [$db findMaster $cell] ${stem}_${short}_$k]
    }
  }
  set inputs {}
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    dict incr counts [$master getName]
    foreach it [$inst getITerms] {
      if {[$it getSigType] in {POWER GROUND} || ![$it isInputSignal]} continue
      if {[[$it getMTerm] getSigType] eq "CLOCK" || [[$it getMTerm] getName] eq "CLK"} {
        $it connect [dict get $clock_nets $clock]
      } else {
        lappend inputs $it
      }
    }
    puts $list_file [format "%s %s %.2f %.2f %s %s" $stem $origin [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
      [$inst getName] [$master getName]]
  }
  set protect {}
  set ties {}
  foreach inst $cells {
    if {[$inst findITerm CLK] eq "NULL"} {
      lappend protect $inst
    }
  }
  for {set start 0; set k 0} {$start < [llength $inputs]} {incr start $tie_fanout; incr k} {
    set tie [odb::dbInst_create $block $tie_master ${stem}_tie_$k]
    set net [odb::dbNet_create $block ${stem}_tie_${k}_net]
    [$tie findITerm $tie_pin] connect $net
    foreach it [lrange $inputs $start [expr {$start + $tie_fanout - 1}]] {
      $it connect $net
    }
    lappend ties $tie
    lappend protect $tie
    $net setDoNotTouch 1
    set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight]}]
    dict incr counts $tie_cell
    puts $list_file [format "%s %s %.2f %.2f %s %s" $stem $origin [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
      [$tie getName] $tie_cell]
  }
  # four rows of cells, each centred on the cluster's centre
  set lines [lrepeat 4 {}]
  set widths [lrepeat 4 0]
  set line 0
  foreach inst [concat $cells $ties] {
    lset lines $line [concat [lindex $lines $line] [list $inst]]
    lset widths $line [expr {[lindex $widths $line] + [[$inst getMaster] getWidth]}]
    set line [expr {($line + 1) % 4}]
  }
  for {set line 0} {$line < 4} {incr line} {
    set x [expr {$cx - [lindex $widths $line] / 2}]
    set y [expr {min(max($cy - $row_height / 2 + ($line - 1) * $row_height, [$core yMin]), [$core yMax] - $row_height)}]
    foreach inst [lindex $lines $line] {
      $inst setLocation [expr {max($x, [$core xMin])}] $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }

  set group [region_group_at $cx $cy]
  if {$group ne ""} {
    foreach inst [concat $cells $protect] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
    }
  }
  foreach inst $protect {
    $inst setDoNotTouch 1
  }
  incr index
}
close $list_file
dict for {cell count} $counts {
  puts "spares: $count $cell"
}
puts [format "spares: %d cells, %.1f um2" [tcl::mathop::+ {*}[dict values $counts]] [expr {double($area) / $dbu / $dbu}]]
