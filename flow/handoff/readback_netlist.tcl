source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] kit_lefs.tcl]
source [file join [file dirname [info script]] corner.tcl]
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# every driver with a load must take its parasitics from the file (outputs left open have none)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set sections [regexp -all -inline {Found \d+ (?:partially )?unannotated drivers} $annotation]
if {[llength $sections] != 2} {
  error "no parasitic annotation report"
}
set unloaded 0
set missing {}
set unannotated [string range $annotation 0 [expr {[string first [lindex $sections 1] $annotation] - 1}]]
foreach line [split $unannotated "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : "NULL"}]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
puts "netlist: [llength [get_cells *]] instances, [llength $missing] loaded drivers without parasitics, $unloaded open outputs"
if {[llength $missing]} {
  error "[llength $missing] loaded drivers have no parasitics, as [lrange $missing 0 4]"
}

if {[info exists ::env(PORTS_OUTPUT)]} {
  port_slacks $::env(PORTS_OUTPUT)
} else {
  timing_figures $::env(FIGURES) "netlist $::env(MODE) $corner"
}
