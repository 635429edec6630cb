source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] corner.tcl]
read_db $::env(FINAL_ODB)

# the project's constraints as sign-off reads them, one corner a session
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
timing_figures $::env(FIGURES) "flow $::env(MODE) $corner"

write_sdc -digits 6 $::env(SDC_OUTPUT)
