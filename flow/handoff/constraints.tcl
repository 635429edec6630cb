source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] corner.tcl]
read_db $::env(FINAL_ODB)

# the project's constraints as sign-off reads them, one corner a session
# The parasitics come first, because the port budgets take their reference pin from the clock arrivals. Read
# after the constraints, they left the pin chosen on arrivals without wires, 5 ps off sign-off's at typical.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
timing_figures $::env(FIGURES) "flow $::env(MODE) $corner"

write_sdc -digits 6 $::env(SDC_OUTPUT)
