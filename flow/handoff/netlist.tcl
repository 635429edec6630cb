source [file join [file dirname [info script]] corner.tcl]
read_db $::env(FINAL_ODB)

set fillers [get_lib_cells sg13g2_fill_*]
write_verilog -remove_cells $fillers $::env(NETLIST_OUTPUT)
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(SUPPLY_NETLIST_OUTPUT)
