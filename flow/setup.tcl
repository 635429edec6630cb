# end-of-life derates
# The slow corner carries OCV (1.05) times the 15-year ageing derate (1.06) on cell delays. A session that holds
# the slow library takes these figures for every corner it times, which is pessimistic only for setup at fast.
if {[llength [get_libs -quiet *slow*]]} {
  set cell_late [expr {1.05 * 1.06}]
} else {
  set cell_late 1.05
}
set_timing_derate -late -cell_delay $cell_late
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# transition limits
set_max_transition 0.5 [current_design]
set_max_transition 0.25 -clock_path [all_clocks]

# clock trunk rule
# Only the layout tool has a routing database, so the rule is made there and left to the tree builder to apply
# above the leaf level. Other layers keep their own width and spacing.
# The rule is built in a lambda, because this file is sourced inside the constraints and must leave no globals.
apply {{} {
  if {[info commands create_ndr] eq "" || [info commands ord::get_db_block] eq ""} return
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block findNonDefaultRule clock_trunk] ne "NULL"} return
  set tech [[ord::get_db] getTech]
  set widths {}
  set spacings {}
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set layer [$tech findLayer $name]
    set scale [expr {$name in {Metal4 Metal5} ? 2 : 1}]
    lappend widths $name [ord::dbu_to_microns [expr {$scale * [$layer getWidth]}]]
    lappend spacings $name [ord::dbu_to_microns [expr {$scale * [$layer getSpacing]}]]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
}}
