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

# Every port net that ends on its port buffer alone is kept from change, so that no later repair takes the buffer
# out: on the first release 2.0 layout the repair after the clock tree removed two, on inputs with slack to spare.
# The buffers can still be resized. It comes after the electrical repair, which buffers the long port nets of the
# scan chains, whose end buffers stand beside their first and last flip-flops.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set cells [$net getITerms]
  if {[llength $cells] != 1} continue
  set master [[[lindex $cells 0] getInst] getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  $net setDoNotTouch 1
  incr kept
}
puts "detail_place: $kept port nets kept from change"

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
