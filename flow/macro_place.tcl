source flow/open.tcl
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]
set halo $::env(MACRO_HALO)
set gap [expr {ceil($::env(MACRO_GAP) / $row_height) * $row_height}]

# SRAMs by instance name
set buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {gen_lane\\?\[(\d+)\\?\]\.u_cbuf\.} $name -> lane]} {
    dict set buffers $lane $inst
  } elseif {[regexp {^(u_acc_dch|u_acc_cch|u_cov|u_wgt|u_ftab)\.} $name -> unit]} {
    set memory($unit) $inst
  } else {
    error "macro $name belongs to no unit of the floorplan"
  }
}
set lanes [dict size $buffers]
if {$lanes != $::env(LANES)} {
  error "found $lanes chip buffers for LANES = $::env(LANES)"
}
foreach unit {u_acc_dch u_acc_cch u_cov u_wgt u_ftab} {
  if {![info exists memory($unit)]} {
    error "no SRAM for $unit"
  }
}

proc height_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# the height that a macro takes from the stack, in whole rows
proc rows_of {inst} {
  global row_height
  expr {ceil([height_of $inst] / $row_height - 1e-6) * $row_height}
}

proc width_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

# Each SRAM keeps every pin on one long edge: R0 puts them down, MX up. The halo is a hard placement blockage along
# the three closed edges, so that the capture registers can sit against the pins.
proc place_sram {inst x y facing} {
  global block halo site_width row_height core_x0 core_y0 core_x1 core_y1
  set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
  set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
  $inst setOrient [expr {$facing eq "up" ? "MX" : "R0"}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set x1 [expr {$x + [width_of $inst]}]
  set y1 [expr {$y + [height_of $inst]}]
  set top [expr {$y + [rows_of $inst]}]
  set sides [list [list [expr {$x - $halo}] $y $x $y1] [list $x1 $y [expr {$x1 + $halo}] $y1]]
  if {$facing eq "up"} {
    lappend sides [list [expr {$x - $halo}] [expr {$y - $halo}] [expr {$x1 + $halo}] $y]
  } else {
    lappend sides [list [expr {$x - $halo}] $y1 [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
  foreach side $sides {
    lassign $side bx0 by0 bx1 by1
    set bx0 [expr {max($bx0, $core_x0)}]
    set by0 [expr {max($by0, $core_y0)}]
    set bx1 [expr {min($bx1, $core_x1)}]
    set by1 [expr {min($by1, $core_y1)}]
    if {$bx1 > $bx0 && $by1 > $by0} {
      odb::dbBlockage_create $block {*}[lmap value [list $bx0 $by0 $bx1 $by1] {ord::microns_to_dbu $value}]
    }
  }
  return $top
}

# west column: chip buffers in facing pairs round the lane channels
# A pair is a buffer with pins up, the channel of two lanes and a buffer with pins down. An odd last buffer faces
# its own channel. Channels share the free height by their number of lanes, and a gap between groups holds the
# sample writer at the west edge.
set groups {}
for {set lane 0} {$lane < $lanes} {incr lane 2} {
  lappend groups [lrange [list $lane [expr {$lane + 1}]] 0 [expr {$lane + 1 < $lanes ? 1 : 0}]]
}
set stacked [expr {($core_y1 - $core_y0) - ([llength $groups] - 1) * $gap}]
foreach lane [dict keys $buffers] {
  set stacked [expr {$stacked - [rows_of [dict get $buffers $lane]]}]
}
set lane_height [expr {floor($stacked / $lanes / $row_height) * $row_height}]
set west_x [expr {$core_x0 + $::env(WEST_CORRIDOR)}]
set y $core_y0
foreach group $groups {
  set y [place_sram [dict get $buffers [lindex $group 0]] $west_x $y up]
  set y [expr {$y + [llength $group] * $lane_height}]
  if {[llength $group] == 2} {
    set y [place_sram [dict get $buffers [lindex $group 1]] $west_x $y down]
  }
  set y [expr {$y + $gap}]
}

# east column, flush with the east edge
# Channels between facing pins: the accumulators', the covariance and weight ports' (with the sym_ pins at its east
# end), and the register and finger table channel above u_ftab under the AHB pins.
set east_x [expr {$core_x0 + floor(($core_x1 - [width_of $memory(u_ftab)] - $core_x0) / $site_width) * $site_width}]
set shares $::env(EAST_CHANNEL_SHARES)
set free [expr {$core_y1 - $core_y0 - 2 * $gap}]
foreach unit {u_acc_dch u_acc_cch u_cov u_wgt u_ftab} {
  set free [expr {$free - [rows_of $memory($unit)]}]
}
set unit_height [expr {floor($free / [tcl::mathop::+ {*}$shares] / $row_height) * $row_height}]
set y [place_sram $memory(u_acc_dch) $east_x $core_y0 up]
set y [expr {$y + [lindex $shares 0] * $unit_height}]
set y [place_sram $memory(u_acc_cch) $east_x $y down]
set y [place_sram $memory(u_cov) $east_x [expr {$y + $gap}] up]
set y [expr {$y + [lindex $shares 1] * $unit_height}]
set y [place_sram $memory(u_wgt) $east_x $y down]
place_sram $memory(u_ftab) $east_x [expr {$y + $gap}] up

# Rows stop 2.5 um short of the macro edges. The SRAMs' NWell reaches 0.23 um past their edge and a flipped row's
# NWell 0.39 um below the row, so the kit's 1.8 um between them (NW.b1) needs 2.42 um: at 2 um one row 2.18 um
# above u_ftab broke it (signoff-3), and at 1 um seven places did. The halos above keep cells off the closed edges.
cut_rows -halo_width_x 2.5 -halo_width_y 2.5

# legality
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % [ord::microns_to_dbu $site_width] || ([$box yMin] - [$core yMin]) % [ord::microns_to_dbu $row_height]} {
    error "macro [$inst getName] is off the placement grid"
  }
  foreach other $placed {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend placed $inst
  puts [format "macro: %-36s %-2s at %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

save_stage
