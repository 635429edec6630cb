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

save_stage
