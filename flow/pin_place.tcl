source flow/open.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  ord::dbu_to_microns $value
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "no macro matches $pattern"
}

# sides by interface
set sides {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    ant_* { dict lappend sides west $name }
    sym_* { dict lappend sides east $name }
    h* { dict lappend sides north $name }
    clk_core - rst_core_n - scan_* { dict lappend sides south $name }
    default { error "port $name has no side" }
  }
}

# antenna inputs along the west corridor, centred on the gap that holds the sample writer
if {$::env(LANES) >= 3} {
  set centre [expr {([um [[macro_box {gen_lane*1*.u_cbuf.*}] yMax]] + [um [[macro_box {gen_lane*2*.u_cbuf.*}] yMin]]) / 2}]
} else {
  set centre [expr {([um [$core yMin]] + [um [$core yMax]]) / 2}]
}
set reach 150
set_io_pin_constraint -pin_names [dict get $sides west] -region left:[expr {$centre - $reach}]-[expr {$centre + $reach}]

# soft symbols at the east end of the covariance and weight channel
set low [um [[macro_box u_cov.*] yMax]]
set high [um [[macro_box u_wgt.*] yMin]]
set_io_pin_constraint -pin_names [dict get $sides east] -region right:$low-$high

# AHB-Lite over the east column, above the register channel
set east_x [um [[macro_box u_ftab.*] xMin]]
set_io_pin_constraint -pin_names [dict get $sides north] -region top:$east_x-[um [$core xMax]]

# clock, reset and scan under the middle column, clock in its centre
set west_edge [expr {[um [[macro_box {gen_lane*0*.u_cbuf.*}] xMax]] + $::env(MACRO_HALO)}]
set east_edge [expr {$east_x - $::env(MACRO_HALO)}]
set middle [expr {($west_edge + $east_edge) / 2}]
set pitch [um [[[[ord::get_db] getTech] findLayer $::env(IO_PLACER_V)] getPitchX]]
set middle [expr {round($middle / $pitch) * $pitch}]
# The clock pins lie on Metal4, the trunk's vertical layer, at the trunk rule's width, so that the trunk wire leaves
# them straight inward without a jog or a taper.
set trunk_layer [[[ord::get_db] getTech] findLayer Metal4]
set trunk_pin [list [expr {2 * [um [$trunk_layer getWidth]]}] 2.0]
place_pin -pin_name clk_core -layer Metal4 -location [list $middle [expr {[um [$die yMin]] + 1.0}]] -pin_size $trunk_pin
set others [lsearch -all -inline -not -exact [dict get $sides south] clk_core]
set_io_pin_constraint -pin_names $others -region bottom:$west_edge-$east_edge

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 4

# hclk stays where the pin placer put it, moved onto Metal4 like clk_core
set hclk_box [[$block findBTerm hclk] getBBox]
set hclk_x [expr {round([um [expr {([$hclk_box xMin] + [$hclk_box xMax]) / 2}]] / $pitch) * $pitch}]
place_pin -pin_name hclk -layer Metal4 -location [list $hclk_x [expr {[um [$die yMax]] - 1.0}]] -pin_size $trunk_pin

foreach side {west east north south} {
  puts "pins: [llength [dict get $sides $side]] on the $side edge"
}

save_stage
