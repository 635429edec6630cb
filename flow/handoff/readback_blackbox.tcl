source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] kit_lefs.tcl]
read_lef $::env(BLOCK_LEF)
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL" || ![$master isBlock]} {
  error "the block LEF holds no block $::env(DESIGN_NAME)"
}
puts "lef: $::env(DESIGN_NAME) [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um,\
  [llength [$master getMTerms]] pins"

source [file join [file dirname [info script]] corner.tcl]
read_liberty $::env(BLOCK_LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)
read_sdc $::env(SDC)

# The views carry the derates on every arc, so the block instance takes none from the session.
foreach side {early late} {
  set_timing_derate -cell_delay -$side 1.0 [get_cells *]
}
port_slacks $::env(PORTS_OUTPUT)
