source flow/open.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]

# chip buffers and their pin edges
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {gen_lane\\?\[(\d+)\\?\]\.u_cbuf\.} [$inst getName] -> lane]} {
    dict set buffers $lane $inst
  }
}

# lane cells by name
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane[./]} [$inst getName] -> lane]} {
    dict lappend members $lane $inst
  }
}

# Each lane stays in the half of its channel next to its own buffer's pins. An odd last buffer has the channel
# above it to itself, up to the core's top edge.
proc region_for {lane x0 y0 x1 y1} {
  global block members
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst [dict get $members $lane] {
    $group addInst $inst
  }
  puts [format "region: lane %d, %d cells in %.1f %.1f %.1f %.1f" $lane [llength [dict get $members $lane]] $x0 $y0 $x1 $y1]
}

set x0 [ord::dbu_to_microns [$core xMin]]
for {set lane 0} {$lane < [dict size $buffers]} {incr lane 2} {
  set lower [[dict get $buffers $lane] getBBox]
  set x1 [ord::dbu_to_microns [$lower xMax]]
  set bottom [ord::dbu_to_microns [$lower yMax]]
  if {[dict exists $buffers [expr {$lane + 1}]]} {
    set top [ord::dbu_to_microns [[[dict get $buffers [expr {$lane + 1}]] getBBox] yMin]]
    set middle [expr {($bottom + $top) / 2}]
    region_for $lane $x0 $bottom $x1 $middle
    region_for [expr {$lane + 1}] $x0 $middle $x1 $top
  } else {
    region_for $lane $x0 $bottom $x1 [ord::dbu_to_microns [$core yMax]]
  }
}

# capture registers at the SRAM pins
# Each SRAM read takes most of the derated period, so the register on each data output is placed in the rows
# against the pin edge, as near its pin as the rows allow, and kept there.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set up [expr {[$inst getOrient] eq "MX"}]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]

  # the three rows beside the pin edge, nearest first
  set rows {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set ry [ord::dbu_to_microns [$rbox yMin]]
    set rx0 [ord::dbu_to_microns [$rbox xMin]]
    set rx1 [ord::dbu_to_microns [$rbox xMax]]
    if {$rx1 <= $x0 || $rx0 >= $x1} continue
    if {$up && $ry >= [ord::dbu_to_microns [$box yMax]]} {
      lappend rows [list [expr {$ry - [ord::dbu_to_microns [$box yMax]]}] $ry $rx0 $rx1 [$row getOrient]]
    } elseif {!$up && $ry + $row_height <= [ord::dbu_to_microns [$box yMin]]} {
      lappend rows [list [expr {[ord::dbu_to_microns [$box yMin]] - $ry}] $ry $rx0 $rx1 [$row getOrient]]
    }
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 2]
  if {[llength $rows] < 3} {
    error "[$inst getName] has no three rows beside its pins"
  }

  # registers that read the data outputs, by pin position
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_x [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        lappend captures [list $pin_x [$load getInst]]
      }
    }
  }

  # each register goes into the row where it lands nearest its pin
  set free [lrepeat [llength $rows] -1e9]
  foreach capture [lsort -real -index 0 $captures] {
    lassign $capture pin_x flop
    set width [ord::dbu_to_microns [[$flop getMaster] getWidth]]
    set best ""
    for {set r 0} {$r < [llength $rows]} {incr r} {
      lassign [lindex $rows $r] distance ry rx0 rx1 orient
      set x [expr {max($pin_x - $width / 2, [lindex $free $r], $rx0)}]
      set x [expr {$rx0 + ceil(($x - $rx0) / $site_width - 1e-6) * $site_width}]
      if {$x + $width > $rx1} continue
      set cost [expr {abs($x + $width / 2 - $pin_x) + $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $r $x $ry $orient]
      }
    }
    if {$best eq ""} {
      error "no room for [$flop getName] beside [$inst getName]"
    }
    lassign $best cost r x ry orient
    $flop setOrient $orient
    $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $ry]
    $flop setPlacementStatus FIRM
    lset free $r [expr {$x + $width}]
  }
  puts "capture: [llength $captures] registers beside [$inst getName]"
}

# covariance update
# The covariance update, from the u_cov capture registers through the magnitude registers and the rounding to
# the write data, is kept in the channel of the capture registers. Left to the placer the update logic went to
# the accumulator channel, so each bit of the capture register ran 1.6 ns round the east SRAM stack before its
# first gate. The region is a band along the SRAM's pin edge, as tall as the group needs at the placement density.
set cov ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_cov.* [$inst getName]]} {
    set cov $inst
  }
}
if {$cov eq ""} {
  error "no u_cov SRAM"
}
set captures {}
foreach iterm [$cov getITerms] {
  if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
  foreach load [[$iterm getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
      lappend captures [$load getInst]
    }
  }
}
set magnitude [lmap inst [$block getInsts] {
  if {![string match {u_covariance.magnitude*} [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set inst
}]
if {![llength $magnitude]} {
  error "no u_covariance.magnitude registers"
}

# logic behind a set of input pins, back to the registers that start it
proc fan_in {pins} {
  set logic [dict create]
  set starts [dict create]
  while {[llength $pins]} {
    set net [[lindex $pins end] getNet]
    set pins [lrange $pins 0 end-1]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        dict set starts $inst 1
      } elseif {![dict exists $logic $inst]} {
        dict set logic $inst 1
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins $iterm
          }
        }
      }
    }
  }
  list $logic $starts
}

proc inputs_of {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# The write data of u_cov comes from registers that each reach exactly one of its data pins, where the select of
# the word reaches them all. The group holds the update logic up to the magnitude registers, the write data
# registers and the rounding logic before them, and the SRAM's input select.
set writers {}
set reach [dict create]
set logic [dict create]
set starts [dict create]
foreach iterm [$cov getITerms] {
  if {![string match A_DIN* [[$iterm getMTerm] getName]]} continue
  lassign [fan_in [list $iterm]] pin_logic pin_starts
  set logic [dict merge $logic $pin_logic]
  foreach inst [dict keys $pin_starts] {
    dict incr reach $inst
  }
}
dict for {inst count} $reach {
  if {$count == 1 && ![[$inst getMaster] isBlock]} {
    lappend writers $inst
  }
}
foreach ends [list $magnitude $writers] {
  lassign [fan_in [inputs_of $ends]] end_logic end_starts
  set logic [dict merge $logic $end_logic]
  set starts [dict merge $starts $end_starts]
}

# Start registers that serve only this logic join it (the delayed outer products, the last stage of the update
# delay and the round settings), so data from the accumulator channel crosses the stack between two registers.
set group_cells $logic
foreach inst [concat $magnitude $writers $captures] {
  dict set group_cells $inst 1
}
foreach inst [dict keys $starts] {
  if {[[$inst getMaster] isBlock] || [dict exists $group_cells $inst]} continue
  set own 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![dict exists $group_cells [$load getInst]] && ![dict exists $starts [$load getInst]]} {
        set own 0
      }
    }
  }
  if {$own} {
    dict set group_cells $inst 1
  }
}

# band height from the group's area at the placement density, in whole rows, within the channel
set area 0.0
foreach inst [dict keys $group_cells] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set box [$cov getBBox]
set x0 [ord::dbu_to_microns [$box xMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set height [expr {ceil($area / ($x1 - $x0) / $::env(PLACE_DENSITY) / $row_height) * $row_height}]
set up [expr {[$cov getOrient] eq "MX"}]
if {$up} {
  set y0 [ord::dbu_to_microns [$box yMax]]
  set limit [ord::dbu_to_microns [$core yMax]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] >= [$box yMax] && [[$inst getBBox] xMax] > [$box xMin]} {
      set limit [expr {min($limit, [ord::dbu_to_microns [[$inst getBBox] yMin]] - $::env(MACRO_HALO))}]
    }
  }
  set y1 [expr {min($y0 + $height, $limit)}]
} else {
  set y1 [ord::dbu_to_microns [$box yMin]]
  set limit [ord::dbu_to_microns [$core yMin]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] <= [$box yMin] && [[$inst getBBox] xMax] > [$box xMin]} {
      set limit [expr {max($limit, [ord::dbu_to_microns [[$inst getBBox] yMax]] + $::env(MACRO_HALO))}]
    }
  }
  set y0 [expr {max($y1 - $height, $limit)}]
}
set region [odb::dbRegion_create $block covariance_update]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
set group [odb::dbGroup_create $region covariance_update]
foreach inst [dict keys $group_cells] {
  $group addInst $inst
}
puts [format "region: covariance update, %d cells (%d logic, %d magnitude, %d write data, %d capture, %d more\
  registers), %.0f um2 in %.1f %.1f %.1f %.1f" [dict size $group_cells] [dict size $logic] [llength $magnitude] \
  [llength $writers] [llength $captures] [expr {[dict size $group_cells] - [dict size $logic] - [llength $magnitude] \
  - [llength $writers] - [llength $captures]}] $area $x0 $y0 $x1 $y1]

save_stage
