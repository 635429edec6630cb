set ::clock_tree_built 1
source [file join [file dirname [info script]] backend.tcl]
read_constraints

# Extraction drops the router's patches from the database in memory, so this session never writes it.
# The kit's corner rules for another extractor read wire capacitance about three times the flow's rules on this
# technology LEF, so every corner takes the flow's nominal rules with its own capacitance factor.
source [file join [file dirname [info script]] corner_spef.tcl]
define_process_corner -ext_model_index 0 X
set stage [file rootname [file tail $::env(STAGE_INPUT)]]
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow typ fast} {
  write_corner_spef [file rootname $::env(STAGE_INPUT)].$corner.spef $corner
}
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(STAGE_INPUT)].$corner.spef
}
report_stage ${stage}_extracted
