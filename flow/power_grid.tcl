source flow/open.tcl
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails under the rows rise straight to the TopMetal1 straps, which are also the block's supply pins.
# Metal5 straps stay over the SRAMs: over the rows they left the rails beside them no room for their via stacks,
# and the channels between the SRAMs need Metal5 for the lane feeds.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(GRID_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(GRID_TM1_WIDTH) -pitch $::env(GRID_TM1_PITCH) \
  -offset [expr {$::env(GRID_TM1_PITCH) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Each SRAM brings its supplies up on Metal4 stripes across its full height, so Metal5 straps over the macro cross
# them and meet the TopMetal1 straps above.
foreach master $::env(MACRO_NAMES) {
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo 0
  add_pdn_stripe -grid $master -layer Metal5 -width $::env(SRAM_M5_WIDTH) -pitch $::env(SRAM_M5_PITCH) \
    -offset [expr {$::env(SRAM_M5_PITCH) / 4}] -starts_with POWER
  add_pdn_connect -grid $master -layers {Metal4 Metal5}
  add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen

# every macro supply pin on the grid
set loose 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "grid: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr loose
    }
  }
}
if {$loose} {
  error "$loose macro supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
