source flow/open.tcl
set block [ord::get_db_block]

# antenna port registers beside their ports, then the spare cells for metal-only fixes, placed at their
# clusters; both are legalized with the rest below
source [file join [file dirname [info script]] port_registers.tcl]
move_port_registers $block ant_* 100.0
source [file join [file dirname [info script]] spares.tcl]

# supplies of the cells added since the grid
global_connect

# a buffer at every switching port, then legal placement, electrical repair on the legal wires, and legal
# placement again
buffer_ports -inputs -outputs
source [file join [file dirname [info script]] stack_repeaters.tcl]
stack_repeaters sg13g2_buf_4 $::env(MACRO_HALO) stack_repeater
global_connect
detailed_placement

# reset trees, before repair so that it leaves them alone
source [file join [file dirname [info script]] reset_tree.tcl]
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# every endpoint constrained, now that the chains are stitched
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set loose {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match *:* $name]} continue
  lappend loose $name
}
if {[llength $loose]} {
  puts [join [lrange $loose 0 19] "\n"]
  error "[llength $loose] endpoints are unconstrained"
}

# every cell on both supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  error "$loose supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
write_verilog $::env(STAGE_OUTPUT).v
