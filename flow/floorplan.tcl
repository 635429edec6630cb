source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# area of cells and macros
# Every flop is counted at the area of its scan twin, since the swap follows right after this step.
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]
set cell_area 0.0
set cell_area_synthesized 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area_synthesized [expr {$cell_area_synthesized + $area}]
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline
# The outline is fixed at RTL freeze and is a design input (the specification's section Floorplan and clock
# tree gives its derivation: the frozen netlist's cells at their scan twins' area and the macros at the
# starting utilization, 3:2 landscape, whole sites and rows, margins on the routing grid). This stage only
# reports the utilization that the netlist it reads reaches in it.
set die_box $::env(DIE_AREA)
set core_box $::env(CORE_AREA)
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign $die_box die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_box -core_area $core_box

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 (%.0f as synthesized), macros %.0f um2" $cell_area $cell_area_synthesized $macro_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height $utilization]

save_stage
